// ==========================================================================
// pce_port_xlate.sv : port range table and first-match code
// ==========================================================================

module pce_port_xlate
  import pce_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       write_enable,
  input  logic [4:0]                 index,
  input  port_range_t               write_data,
  input  logic [15:0]                port,
  input  logic                       bank,
  output logic [PORT_CODE_WIDTH-1:0] code,
  output logic [63:0]                read_data
);

  port_range_t             ranges [PORT_RANGES];
  logic [PORT_RANGES-1:0]  hit;
  logic [PORT_RANGES-1:0]  first;

  // --------------------------------------------------------------------------
  // Range entries
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < PORT_RANGES; entry++) begin : g_entry
    logic        entry_clk;
    port_range_t stored;

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && index == 5'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign ranges[entry] = stored;
    assign hit[entry]    = stored.valid && port >= stored.low && port <= stored.high;
  end

  // --------------------------------------------------------------------------
  // Lowest matching entry
  // --------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < PORT_RANGES; entry++) begin
      first[entry] = hit[entry] && (hit & ((PORT_RANGES'(1) << entry) - 1'b1)) == '0;
    end
  end

  always_comb begin
    code = '0;
    for (int entry = 0; entry < PORT_RANGES; entry++) begin
      code = code | ({PORT_CODE_WIDTH{first[entry]}} & (bank ? ranges[entry].code_one : ranges[entry].code_zero));
    end
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < PORT_RANGES; entry++) begin
      read_data = read_data | ({64{index == 5'(entry)}} & 64'(ranges[entry]));
    end
  end

endmodule
