// ==========================================================================
// pce_slot.sv : slot valids and configuration field of one stage
// ==========================================================================

module pce_slot
  import pce_pkg::*;
#(
  parameter int LOOKUP_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,
  input  logic                    lookup_valid_in,
  input  logic [LOOKUP_WIDTH-1:0] lookup_in,
  input  logic                    config_valid_in,
  input  config_slot_t            config_in,
  input  logic                    read_load,
  input  logic [63:0]             read_data,
  output logic                    lookup_valid,
  output logic [LOOKUP_WIDTH-1:0] lookup_out,
  output logic                    config_valid,
  output config_slot_t            config_out
);

  logic         lookup_clk;
  logic         config_clk;
  config_slot_t config_next;

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_valid_in;
      config_valid <= config_valid_in;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup fields
  // --------------------------------------------------------------------------

  pce_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_valid_in),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_out <= lookup_in;
  end

  // --------------------------------------------------------------------------
  // Configuration field
  // --------------------------------------------------------------------------

  always_comb begin
    config_next = config_in;
    if (read_load) begin
      config_next.data = read_data;
    end
  end

  pce_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_valid_in),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_out <= config_next;
  end

endmodule
