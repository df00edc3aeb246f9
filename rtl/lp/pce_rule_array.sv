// ==========================================================================
// pce_rule_array.sv : gated rule SRAMs, staging and rule data registers
// ==========================================================================

module pce_rule_array
  import pce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset,
  input  logic                                 lookup_valid_t7,
  input  logic [5:0]                           bucket,
  input  logic                                 config_valid_t7,
  input  config_slot_t                         config_t7,
  input  logic                                 lookup_valid_r8,
  input  logic                                 rule_read_r8,
  input  logic [2:0]                           sram_r8,
  input  logic [4:0]                           candidate_r9,
  output logic [CANDIDATES-1:0][RULE_WIDTH-1:0] rules,
  output logic [RULE_WIDTH-1:0]                read_data
);

  logic                                     access;
  logic                                     rule_write;
  logic                                     rule_read;
  logic [2:0]                               target_sram;
  logic [1:0]                               target_quarter;
  logic [5:0]                               target_bucket;
  logic                                     same_row;
  logic [RULES_PER_SRAM-1:0]                merged_mask;
  logic                                     row_complete;
  logic [5:0]                               row_address;
  logic [RULES_PER_SRAM-1:0][RULE_WIDTH-1:0] write_bus;
  logic                                     staging_clk;
  logic [2:0]                               staged_sram;
  logic [5:0]                               staged_bucket;
  logic [RULES_PER_SRAM-1:0]                staged_mask;
  logic [RULES_PER_SRAM-1:0][RULE_WIDTH-1:0] staged_quarter;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign access         = config_valid_t7 && config_t7.table_number == TABLE_RULES;
  assign rule_write     = access & config_t7.write;
  assign rule_read      = access & !config_t7.write;
  assign target_sram    = config_t7.index[4:2];
  assign target_quarter = config_t7.index[1:0];
  assign target_bucket  = config_t7.index[10:5];

  // --------------------------------------------------------------------------
  // Row staging
  // --------------------------------------------------------------------------

  assign same_row     = staged_sram == target_sram && staged_bucket == target_bucket;
  assign merged_mask  = (same_row ? staged_mask : '0) | (RULES_PER_SRAM'(1) << target_quarter);
  assign row_complete = rule_write && merged_mask == '1;

  pce_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (rule_write | reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staged_mask <= '0;
    end else begin
      staged_mask <= row_complete ? '0 : merged_mask;
    end
  end

  always_ff @(posedge staging_clk) begin
    staged_sram   <= target_sram;
    staged_bucket <= target_bucket;
  end

  for (genvar quarter = 0; quarter < RULES_PER_SRAM; quarter++) begin : g_quarter
    logic                  quarter_clk;
    logic [RULE_WIDTH-1:0] stored;

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (rule_write && target_quarter == 2'(quarter)),
      .scan_en   (scan_en),
      .gated_clk (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      stored <= config_t7.data;
    end

    assign staged_quarter[quarter] = stored;

    assign write_bus[quarter] = target_quarter == 2'(quarter) ? config_t7.data : staged_quarter[quarter];
  end

  // --------------------------------------------------------------------------
  // Rule SRAMs and rule data registers
  // --------------------------------------------------------------------------

  assign row_address  = access ? target_bucket : bucket;

  for (genvar sram = 0; sram < RULE_SRAMS; sram++) begin : g_sram
    logic                 selected;
    logic                 sram_clk;
    logic [ROW_WIDTH-1:0] sram_data;
    logic                 data_clk;
    logic [ROW_WIDTH-1:0] row;

    assign selected = target_sram == 3'(sram);

    // Any rule access to this SRAM opens its gate, so that the gate's enable
    // stays clear of the row staging compare.
    pce_sram_clock_gate u_sram_gate (
      .clk       (clk),
      .enable    (lookup_valid_t7 | (access & selected)),
      .scan_en   (scan_en),
      .gated_clk (sram_clk)
    );

    pce_sram_64x256 u_sram (
      .clk          (sram_clk),
      .chip_enable  (lookup_valid_t7 | (rule_read & selected) | (row_complete & selected)),
      .write_enable (row_complete & selected),
      .address      (row_address),
      .write_data   (write_bus),
      .read_data    (sram_data)
    );

    pce_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (lookup_valid_r8 | (rule_read_r8 && sram_r8 == 3'(sram))),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      row <= sram_data;
    end

    assign rules[RULES_PER_SRAM * sram +: RULES_PER_SRAM] = row;
  end

  // --------------------------------------------------------------------------
  // Read back of the band's candidates (those beside a seventh SRAM: pce.sv)
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int candidate = 0; candidate < BAND_CANDIDATES; candidate++) begin
      read_data = read_data | ({RULE_WIDTH{candidate_r9 == 5'(candidate)}} & rules[candidate]);
    end
  end

endmodule
