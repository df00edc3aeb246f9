// ==========================================================================
// pce_action.sv : action SRAM and result register
// ==========================================================================

module pce_action
  import pce_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,
  input  logic                    lookup_valid_p12,
  input  logic [ACTION_WIDTH-1:0] action_index,
  input  logic                    config_valid_p12,
  input  config_slot_t            config_p12,
  input  logic                    lookup_valid_a13,
  input  result_slot_t            lookup_a13,
  input  logic                    config_read_a13,
  input  logic [3:0]              config_table_a13,
  input  logic                    config_half_a13,
  input  logic [63:0]             config_data_a13,
  output logic                    res_valid,
  output logic [63:0]             res_data
);

  logic        access;
  logic [63:0] action_data;
  logic [63:0] read_data;
  logic [31:0] read_half;
  logic        result_valid;
  logic [63:0] result;
  logic        result_clk;

  // --------------------------------------------------------------------------
  // A13 action SRAM
  // --------------------------------------------------------------------------

  assign access = config_valid_p12 && config_p12.table_number == TABLE_ACTIONS;

  pce_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (lookup_valid_p12 | access),
    .write_enable (access & config_p12.write),
    .address      (access ? config_p12.index[7:0] : action_index),
    .write_data   (config_p12.data),
    .read_data    (action_data)
  );

  // --------------------------------------------------------------------------
  // O14 result register
  // --------------------------------------------------------------------------

  assign result_valid = lookup_valid_a13 | config_read_a13;

  assign read_data = config_table_a13 == TABLE_ACTIONS ? action_data : config_data_a13;
  assign read_half = config_half_a13 ? read_data[63:32] : read_data[31:0];

  always_comb begin
    if (lookup_valid_a13) begin
      result = {lookup_a13.hit, lookup_a13.fragment, lookup_a13.rule_index, action_data[RESULT_ACTION_WIDTH-1:0]};
    end else begin
      result = {1'b0, 1'b0, 6'd0, 5'(READ_CANDIDATE), 19'd0, read_half};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  // The result register keeps the last result through a reset, so its clock
  // is held while the reset acts on a packet still in the pipeline.
  pce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_valid & ~reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= result;
  end

endmodule
