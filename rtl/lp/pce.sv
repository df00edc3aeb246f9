// ==========================================================================
// pce.sv : top of the power-recovered slice and its derivatives
// ==========================================================================

module pce
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Slot stages 1 to 13 are T1 to T7, R8, R9, C10, P11, P12 and A13.
  localparam int STAGES = 13;

  logic                                      released;
  logic [3:0]                                reset_leaf;
  logic                                      reset_west;
  logic                                      reset_middle;
  logic                                      reset_band;
  logic                                      reset_east;

  logic [127:0]                              key;
  logic                                      lookup_start;
  logic                                      config_start;
  config_slot_t                              config_next;
  logic [63:0]                               table_read_data;
  logic                                      source_ports_write;
  logic                                      destination_ports_write;
  logic                                      protocols_write;
  logic                                      bank;
  logic                                      update_mask;
  logic                                      replace_mask;
  logic [63:0]                               source_ports_read_data;
  logic [63:0]                               destination_ports_read_data;
  logic [63:0]                               protocols_read_data;
  logic [PORT_CODE_WIDTH-1:0]                source_port_code;
  logic [PORT_CODE_WIDTH-1:0]                destination_port_code;
  logic [PROTOCOL_WIDTH-1:0]                 protocol_code;

  logic [STAGES:1]                           lookup_valid;
  logic [STAGES:1]                           config_valid;
  config_slot_t                              config_slot [1:STAGES];
  logic [7:2]                                trie_load;
  logic [63:0]                               trie_data   [2:7];
  logic [9:8]                                rule_read;
  flow_codes_t                               flow_codes  [1:7];
  rule_key_t                                 rule_key    [8:9];
  tree_slot_t                                tree_slot   [10:12];
  result_slot_t                              result_next;
  result_slot_t                              result_slot;

  logic [TRIE_LEVELS-1:0]                    trie_config_valid;
  config_slot_t [TRIE_LEVELS-1:0]            trie_config;
  logic [TRIE_LEVELS-1:0][TRIE_ROW_BITS-1:0] source_trie_read_data;
  logic [TRIE_LEVELS-1:0][TRIE_ROW_BITS-1:0] destination_trie_read_data;
  logic [ADDRESS_CODE_WIDTH-1:0]             source_code;
  logic [ADDRESS_CODE_WIDTH-1:0]             destination_code;

  logic [CANDIDATES-1:0][RULE_WIDTH-1:0]     rules;
  logic [RULE_WIDTH-1:0]                     rule_read_data;
  logic [CANDIDATES-1:0]                     match;
  logic [CANDIDATES-1:0][PRIORITY_WIDTH-1:0] rule_priority;
  logic [CANDIDATES-1:0][ACTION_WIDTH-1:0]   action;
  logic                                      winner_hit;
  logic [4:0]                                winner_candidate;
  logic [ACTION_WIDTH-1:0]                   winner_action;
  logic                                      c10_clk;
  logic                                      frag_rule;
  logic                                      frag_rule_write;
  logic                                      fragment_blocked;
  logic                                      control_read;
  logic [CANDIDATES-1:0]                     match_allowed;
  logic [CANDIDATES-1:0]                     gated_match;
  logic [63:0]                               c10_read_data;
  rule_key_t                                 east_key;
  logic                                      east_fragment_blocked;
  logic                                      east_read_load;
  logic [63:0]                               east_read_data;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------

  pce_reset_tree u_reset_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .released (released),
    .reset    (reset_leaf)
  );

  assign reset_west   = reset_leaf[0];
  assign reset_middle = reset_leaf[1];
  assign reset_band   = reset_leaf[2];
  assign reset_east   = reset_leaf[3];

  // --------------------------------------------------------------------------
  // K0 key register, decode and control register
  // --------------------------------------------------------------------------

  pce_ingress u_ingress (
    .clk                         (clk),
    .scan_en                     (scan_en),
    .rst_n                       (rst_n),
    .reset                       (reset_west),
    .released                    (released),
    .key_valid                   (key_valid),
    .key_data                    (key_data),
    .source_ports_read_data      (source_ports_read_data),
    .destination_ports_read_data (destination_ports_read_data),
    .protocols_read_data         (protocols_read_data),
    .key                         (key),
    .lookup_start                (lookup_start),
    .config_start                (config_start),
    .config_next                 (config_next),
    .table_read_data             (table_read_data),
    .source_ports_write          (source_ports_write),
    .destination_ports_write     (destination_ports_write),
    .protocols_write             (protocols_write),
    .bank                        (bank),
    .update_mask                 (update_mask),
    .replace_mask                (replace_mask)
  );

  // --------------------------------------------------------------------------
  // T1 port and protocol translators
  // --------------------------------------------------------------------------

  pce_port_xlate u_source_ports (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (source_ports_write),
    .index        (config_next.index[4:0]),
    .write_data   (config_next.data[PORT_RANGE_WIDTH-1:0]),
    .port         (key[KEY_SOURCE_PORT +: 16]),
    .bank         (bank),
    .code         (source_port_code),
    .read_data    (source_ports_read_data)
  );

  pce_port_xlate u_destination_ports (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (destination_ports_write),
    .index        (config_next.index[4:0]),
    .write_data   (config_next.data[PORT_RANGE_WIDTH-1:0]),
    .port         (key[KEY_DESTINATION_PORT +: 16]),
    .bank         (bank),
    .code         (destination_port_code),
    .read_data    (destination_ports_read_data)
  );

  pce_proto_xlate u_protocols (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (protocols_write),
    .index        (config_next.index[2:0]),
    .write_data   (config_next.data[PROTOCOL_ENTRY_WIDTH-1:0]),
    .protocol     (key[KEY_PROTOCOL +: 8]),
    .bank         (bank),
    .code         (protocol_code),
    .read_data    (protocols_read_data)
  );

  // --------------------------------------------------------------------------
  // T1 to T7 slots with the flow codes
  // --------------------------------------------------------------------------

  pce_slot #(
    .LOOKUP_WIDTH (FLOW_CODES_WIDTH)
  ) u_slot_t1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_west),
    .lookup_valid_in (lookup_start),
    .lookup_in       ({key[KEY_FRAGMENT], update_mask, replace_mask, protocol_code, destination_port_code, source_port_code}),
    .config_valid_in (config_start),
    .config_in       (config_next),
    .read_load       (!config_next.write),
    .read_data       (table_read_data),
    .lookup_valid    (lookup_valid[1]),
    .lookup_out      (flow_codes[1]),
    .config_valid    (config_valid[1]),
    .config_out      (config_slot[1])
  );

  for (genvar stage = 2; stage <= 7; stage++) begin : g_trie_stage
    pce_slot #(
      .LOOKUP_WIDTH (FLOW_CODES_WIDTH)
    ) u_slot (
      .clk             (clk),
      .scan_en         (scan_en),
      .reset           (stage <= 3 ? reset_west : reset_middle),
      .lookup_valid_in (lookup_valid[stage-1]),
      .lookup_in       (flow_codes[stage-1]),
      .config_valid_in (config_valid[stage-1]),
      .config_in       (config_slot[stage-1]),
      .read_load       (trie_load[stage]),
      .read_data       (trie_data[stage]),
      .lookup_valid    (lookup_valid[stage]),
      .lookup_out      (flow_codes[stage]),
      .config_valid    (config_valid[stage]),
      .config_out      (config_slot[stage])
    );
  end

  // --------------------------------------------------------------------------
  // T1 to T7 address translators
  // --------------------------------------------------------------------------

  assign trie_config_valid = {config_valid[4], config_valid[2], config_start};
  assign trie_config       = {config_slot[4], config_slot[2], config_next};

  pce_trie #(
    .FIRST_TABLE (TABLE_SOURCE_TRIE)
  ) u_source_trie (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset_west),
    .bank               (bank),
    .lookup_start       (lookup_start),
    .address            (key[KEY_SOURCE_ADDRESS +: 32]),
    .lookup_valid       (lookup_valid[6:1]),
    .level_config_valid (trie_config_valid),
    .level_config       (trie_config),
    .level_read_data    (source_trie_read_data),
    .code               (source_code)
  );

  pce_trie #(
    .FIRST_TABLE (TABLE_DESTINATION_TRIE)
  ) u_destination_trie (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset_middle),
    .bank               (bank),
    .lookup_start       (lookup_start),
    .address            (key[KEY_DESTINATION_ADDRESS +: 32]),
    .lookup_valid       (lookup_valid[6:1]),
    .level_config_valid (trie_config_valid),
    .level_config       (trie_config),
    .level_read_data    (destination_trie_read_data),
    .code               (destination_code)
  );

  // Trie reads return to the slot one stage after the level's access.
  for (genvar level = 0; level < TRIE_LEVELS; level++) begin : g_trie_read
    localparam int ACCESS_STAGE = 2 * level + 1;

    logic source_read;
    logic destination_read;

    assign source_read      = config_slot[ACCESS_STAGE].table_number == TABLE_SOURCE_TRIE + 4'(level);
    assign destination_read = config_slot[ACCESS_STAGE].table_number == TABLE_DESTINATION_TRIE + 4'(level);

    assign trie_load[ACCESS_STAGE + 1] = config_valid[ACCESS_STAGE] & !config_slot[ACCESS_STAGE].write & (source_read | destination_read);

    // The row's half goes into the configuration field, and its 32-bit part
    // is taken at the output as for every other table.
    if (TRIE_ROW_BITS > 64) begin : g_wide_read
      logic [TRIE_ROW_BITS-1:0] row;

      assign row                         = destination_read ? destination_trie_read_data[level] : source_trie_read_data[level];
      assign trie_data[ACCESS_STAGE + 1] = config_slot[ACCESS_STAGE].half[1] ? row[64 +: 64] : row[63:0];
    end else begin : g_narrow_read
      assign trie_data[ACCESS_STAGE + 1] = destination_read ? destination_trie_read_data[level] : source_trie_read_data[level];
    end

    assign trie_load[ACCESS_STAGE + 2] = 1'b0;
    assign trie_data[ACCESS_STAGE + 2] = '0;
  end

  // --------------------------------------------------------------------------
  // R8 and R9 rule array
  // --------------------------------------------------------------------------

  pce_slot #(
    .LOOKUP_WIDTH (RULE_KEY_WIDTH)
  ) u_slot_r8 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_middle),
    .lookup_valid_in (lookup_valid[7]),
    .lookup_in       ({flow_codes[7], destination_code, source_code}),
    .config_valid_in (config_valid[7]),
    .config_in       (config_slot[7]),
    .read_load       (1'b0),
    .read_data       ('0),
    .lookup_valid    (lookup_valid[8]),
    .lookup_out      (rule_key[8]),
    .config_valid    (config_valid[8]),
    .config_out      (config_slot[8])
  );

  pce_slot #(
    .LOOKUP_WIDTH (RULE_KEY_WIDTH)
  ) u_slot_r9 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_band),
    .lookup_valid_in (lookup_valid[8]),
    .lookup_in       (rule_key[8]),
    .config_valid_in (config_valid[8]),
    .config_in       (config_slot[8]),
    .read_load       (1'b0),
    .read_data       ('0),
    .lookup_valid    (lookup_valid[9]),
    .lookup_out      (rule_key[9]),
    .config_valid    (config_valid[9]),
    .config_out      (config_slot[9])
  );

  for (genvar stage = 8; stage <= 9; stage++) begin : g_rule_read
    assign rule_read[stage] = config_valid[stage] & !config_slot[stage].write & (config_slot[stage].table_number == TABLE_RULES);
  end

  pce_rule_array u_rule_array (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_band),
    .lookup_valid_t7 (lookup_valid[7]),
    .bucket          (destination_code[11:6]),
    .config_valid_t7 (config_valid[7]),
    .config_t7       (config_slot[7]),
    .lookup_valid_r8 (lookup_valid[8]),
    .rule_read_r8    (rule_read[8]),
    .sram_r8         (config_slot[8].index[4:2]),
    .candidate_r9    (config_slot[9].index[4:0]),
    .rules           (rules),
    .read_data       (rule_read_data)
  );

  // --------------------------------------------------------------------------
  // C10 comparators
  // --------------------------------------------------------------------------

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_match
    pce_rule_match u_rule_match (
      .rule          (rules[candidate]),
      .key           (candidate < BAND_CANDIDATES ? rule_key[9] : east_key),
      .match         (match[candidate]),
      .rule_priority (rule_priority[candidate]),
      .action        (action[candidate])
    );
  end

  // --------------------------------------------------------------------------
  // C10 fragment rule
  // --------------------------------------------------------------------------

  // The bit is a one-flop table on the C10 leaf. A control packet writes it or
  // reads it back as its slot passes from R9 to C10, so lookups keep key order.
  assign frag_rule_write = config_valid[9] & config_slot[9].write & (config_slot[9].table_number == TABLE_CONTROL);
  assign control_read    = config_valid[9] & !config_slot[9].write & (config_slot[9].table_number == TABLE_CONTROL);

  always_ff @(posedge c10_clk) begin
    if (reset_band) begin
      frag_rule <= 1'b0;
    end else if (frag_rule_write) begin
      frag_rule <= config_slot[9].data[CONTROL_FRAG_RULE];
    end
  end

  assign fragment_blocked = frag_rule & rule_key[9].flow.fragment;

  // A port field is the bare marker only when its bits below the top are zero.
  // An all-zero field never matches, so the top bit need not be tested. The
  // late match meets the early rest in one two-input gate.
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_fragment
    logic port_given;

    assign port_given               = (rules[candidate][RULE_SOURCE_PORT +: 7] != '0) | (rules[candidate][RULE_DESTINATION_PORT +: 7] != '0);
    assign match_allowed[candidate] = !((candidate < BAND_CANDIDATES ? fragment_blocked : east_fragment_blocked) & port_given);
    assign gated_match[candidate]   = match[candidate] & match_allowed[candidate];
  end

  always_comb begin
    c10_read_data = rule_read_data;
    if (control_read) begin
      c10_read_data                    = config_slot[9].data;
      c10_read_data[CONTROL_FRAG_RULE] = frag_rule;
    end
  end

  // --------------------------------------------------------------------------
  // R9 to P11 candidates beside the seventh rule SRAM
  // --------------------------------------------------------------------------

  // With 28 candidates, candidates 24 to 27 are compared beside the seventh
  // rule SRAM's read pins, east of the band. Their comparators take the key
  // codewords, masks and fragment flag from a second R9 register there, and
  // control bit 3 from the C10 flop itself, so that a lookup just behind the
  // control write that sets it sees one value on all candidates. Their first
  // tree level registers at C10 with the band's (pce_priority), and its two
  // contenders cross west into P11. A rule read of these candidates carries
  // its select east at R9, has its quarter selected and registered at C10
  // beside the SRAM, and is loaded into the configuration field at P11, so
  // that it still leaves at O14 in key order.
  if (CANDIDATES > BAND_CANDIDATES) begin : g_east
    localparam logic [2:0] EAST_SRAM = 3'(BAND_CANDIDATES / RULES_PER_SRAM);

    logic       key_clk;
    logic       read_r9;
    logic [1:0] quarter_r9;
    logic       read_clk;

    pce_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (lookup_valid[8]),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      east_key <= rule_key[8];
    end

    always_ff @(posedge clk) begin
      if (reset_band) begin
        read_r9 <= 1'b0;
      end else begin
        read_r9 <= rule_read[8] && config_slot[8].index[4:2] == EAST_SRAM;
      end
      quarter_r9 <= config_slot[8].index[1:0];
    end

    pce_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_r9),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      east_read_data <= rules[BAND_CANDIDATES + 32'(quarter_r9)];
    end

    assign east_read_load        = config_valid[10] & !config_slot[10].write & (config_slot[10].table_number == TABLE_RULES)
                                 & (config_slot[10].index[4:2] == EAST_SRAM);
    assign east_fragment_blocked = frag_rule & east_key.flow.fragment;
  end else begin : g_band_only
    assign east_key              = '0;
    assign east_fragment_blocked = 1'b0;
    assign east_read_load        = 1'b0;
    assign east_read_data        = '0;
  end

  // --------------------------------------------------------------------------
  // C10 to P12 priority tree
  // --------------------------------------------------------------------------

  pce_priority u_priority (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset_band),
    .slot_valid_r9    (lookup_valid[9] | config_valid[9]),
    .lookup_valid_c10 (lookup_valid[10]),
    .lookup_valid_p11 (lookup_valid[11]),
    .match            (gated_match),
    .rule_priority    (rule_priority),
    .action           (action),
    .hit              (winner_hit),
    .candidate        (winner_candidate),
    .action_index     (winner_action),
    .c10_clk          (c10_clk)
  );


  pce_slot #(
    .LOOKUP_WIDTH (TREE_SLOT_WIDTH)
  ) u_slot_c10 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_band),
    .lookup_valid_in (lookup_valid[9]),
    .lookup_in       ({rule_key[9].flow.fragment, rule_key[9].destination_code[11:6]}),
    .config_valid_in (config_valid[9]),
    .config_in       (config_slot[9]),
    .read_load       (rule_read[9] | control_read),
    .read_data       (c10_read_data),
    .lookup_valid    (lookup_valid[10]),
    .lookup_out      (tree_slot[10]),
    .config_valid    (config_valid[10]),
    .config_out      (config_slot[10])
  );

  for (genvar stage = 11; stage <= 12; stage++) begin : g_tree_stage
    pce_slot #(
      .LOOKUP_WIDTH (TREE_SLOT_WIDTH)
    ) u_slot (
      .clk             (clk),
      .scan_en         (scan_en),
      .reset           (reset_band),
      .lookup_valid_in (lookup_valid[stage-1]),
      .lookup_in       (tree_slot[stage-1]),
      .config_valid_in (config_valid[stage-1]),
      .config_in       (config_slot[stage-1]),
      .read_load       (stage == 11 ? east_read_load : 1'b0),
      .read_data       (stage == 11 ? east_read_data : '0),
      .lookup_valid    (lookup_valid[stage]),
      .lookup_out      (tree_slot[stage]),
      .config_valid    (config_valid[stage]),
      .config_out      (config_slot[stage])
    );
  end

  // --------------------------------------------------------------------------
  // A13 and O14 action SRAM and result
  // --------------------------------------------------------------------------

  assign result_next.fragment   = tree_slot[12].fragment;
  assign result_next.hit        = winner_hit;
  assign result_next.rule_index = {tree_slot[12].bucket & {6{winner_hit}}, winner_candidate};

  pce_slot #(
    .LOOKUP_WIDTH (RESULT_SLOT_WIDTH)
  ) u_slot_a13 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_east),
    .lookup_valid_in (lookup_valid[12]),
    .lookup_in       (result_next),
    .config_valid_in (config_valid[12]),
    .config_in       (config_slot[12]),
    .read_load       (1'b0),
    .read_data       ('0),
    .lookup_valid    (lookup_valid[13]),
    .lookup_out      (result_slot),
    .config_valid    (config_valid[13]),
    .config_out      (config_slot[13])
  );

  pce_action u_action (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset_east),
    .lookup_valid_p12 (lookup_valid[12]),
    .action_index     (winner_action),
    .config_valid_p12 (config_valid[12]),
    .config_p12       (config_slot[12]),
    .lookup_valid_a13 (lookup_valid[13]),
    .lookup_a13       (result_slot),
    .config_read_a13  (config_valid[13] & !config_slot[13].write),
    .config_table_a13 (config_slot[13].table_number),
    .config_half_a13  (config_slot[13].half[0]),
    .config_data_a13  (config_slot[13].data),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched by location after placement, which drives these outputs.
  assign scan_out = '0;

endmodule
