// ==========================================================================
// pce_priority.sv : priority tree with its C10 leaf clock brought out
// ==========================================================================

module pce_priority
  import pce_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     reset,
  input  logic                                     slot_valid_r9,
  input  logic                                     lookup_valid_c10,
  input  logic                                     lookup_valid_p11,
  input  logic [CANDIDATES-1:0]                    match,
  input  logic [CANDIDATES-1:0][PRIORITY_WIDTH-1:0] rule_priority,
  input  logic [CANDIDATES-1:0][ACTION_WIDTH-1:0]   action,
  output logic                                     hit,
  output logic [4:0]                               candidate,
  output logic [ACTION_WIDTH-1:0]                  action_index,
  output logic                                     c10_clk
);

  typedef struct packed {
    logic                      match;
    logic [PRIORITY_WIDTH-1:0] rule_priority;
    logic [ACTION_WIDTH-1:0]   action;
    logic [4:0]                candidate;
  } contender_t;

  localparam int LEVEL1 = (CANDIDATES + 1) / 2;
  localparam int LEVEL2 = (LEVEL1 + 1) / 2;
  localparam int LEVEL3 = (LEVEL2 + 1) / 2;
  localparam int LEVEL4 = (LEVEL3 + 1) / 2;
  localparam int LEVEL5 = (LEVEL4 + 1) / 2;

  // The larger priority wins and a tie goes to the first, which holds the lower candidates.
  function automatic contender_t better(input contender_t first, input contender_t second);
    if (second.match && (!first.match || second.rule_priority > first.rule_priority)) begin
      return second;
    end
    return first;
  endfunction

  contender_t level0 [CANDIDATES];
  contender_t level1 [LEVEL1];
  contender_t level2 [LEVEL2];
  contender_t level3 [LEVEL3];
  contender_t level4 [LEVEL4];
  contender_t level5 [LEVEL5];
  contender_t held1  [LEVEL1];
  contender_t held3  [LEVEL3];

  logic       p11_clk;
  logic       p12_clk;

  for (genvar entry = 0; entry < CANDIDATES; entry++) begin : g_candidate
    assign level0[entry].match         = match[entry];
    assign level0[entry].rule_priority = rule_priority[entry];
    assign level0[entry].action        = action[entry];
    assign level0[entry].candidate     = 5'(entry);
  end

  // --------------------------------------------------------------------------
  // C10 first level beside the match registers
  // --------------------------------------------------------------------------

  // Configuration slots and reset also open this gate so that a later control flop can share the leaf.
  pce_clock_gate u_c10_gate (
    .clk       (clk),
    .enable    (slot_valid_r9 | reset),
    .scan_en   (scan_en),
    .gated_clk (c10_clk)
  );

  for (genvar entry = 0; entry < LEVEL1; entry++) begin : g_level1
    logic                      stored_match;
    logic [PRIORITY_WIDTH-1:0] stored_priority;
    logic [ACTION_WIDTH-1:0]   stored_action;
    logic                      stored_second;

    if (2 * entry + 1 < CANDIDATES) begin : g_pair
      assign level1[entry] = better(level0[2 * entry], level0[2 * entry + 1]);
    end else begin : g_single
      assign level1[entry] = level0[2 * entry];
    end

    always_ff @(posedge c10_clk) begin
      stored_match    <= level1[entry].match;
      stored_priority <= level1[entry].rule_priority;
      stored_action   <= level1[entry].action;
      stored_second   <= level1[entry].candidate[0];
    end

    assign held1[entry].match         = stored_match;
    assign held1[entry].rule_priority = stored_priority;
    assign held1[entry].action        = stored_action;
    assign held1[entry].candidate     = 5'(2 * entry) | 5'(stored_second);
  end

  // --------------------------------------------------------------------------
  // P11 levels two and three
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < LEVEL2; entry++) begin : g_level2
    if (2 * entry + 1 < LEVEL1) begin : g_pair
      assign level2[entry] = better(held1[2 * entry], held1[2 * entry + 1]);
    end else begin : g_single
      assign level2[entry] = held1[2 * entry];
    end
  end

  pce_clock_gate u_p11_gate (
    .clk       (clk),
    .enable    (lookup_valid_c10),
    .scan_en   (scan_en),
    .gated_clk (p11_clk)
  );

  for (genvar entry = 0; entry < LEVEL3; entry++) begin : g_level3
    logic                      stored_match;
    logic [PRIORITY_WIDTH-1:0] stored_priority;
    logic [ACTION_WIDTH-1:0]   stored_action;
    logic [2:0]                stored_offset;

    if (2 * entry + 1 < LEVEL2) begin : g_pair
      assign level3[entry] = better(level2[2 * entry], level2[2 * entry + 1]);
    end else begin : g_single
      assign level3[entry] = level2[2 * entry];
    end

    always_ff @(posedge p11_clk) begin
      stored_match    <= level3[entry].match;
      stored_priority <= level3[entry].rule_priority;
      stored_action   <= level3[entry].action;
      stored_offset   <= level3[entry].candidate[2:0];
    end

    assign held3[entry].match         = stored_match;
    assign held3[entry].rule_priority = stored_priority;
    assign held3[entry].action        = stored_action;
    assign held3[entry].candidate     = 5'(8 * entry) | 5'(stored_offset);
  end

  // --------------------------------------------------------------------------
  // P12 remaining levels and winner register
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < LEVEL4; entry++) begin : g_level4
    if (2 * entry + 1 < LEVEL3) begin : g_pair
      assign level4[entry] = better(held3[2 * entry], held3[2 * entry + 1]);
    end else begin : g_single
      assign level4[entry] = held3[2 * entry];
    end
  end

  for (genvar entry = 0; entry < LEVEL5; entry++) begin : g_level5
    if (2 * entry + 1 < LEVEL4) begin : g_pair
      assign level5[entry] = better(level4[2 * entry], level4[2 * entry + 1]);
    end else begin : g_single
      assign level5[entry] = level4[2 * entry];
    end
  end

  pce_clock_gate u_p12_gate (
    .clk       (clk),
    .enable    (lookup_valid_p11),
    .scan_en   (scan_en),
    .gated_clk (p12_clk)
  );

  // A miss leaves a zero rule index and reads the default action entry.
  always_ff @(posedge p12_clk) begin
    hit          <= level5[0].match;
    candidate    <= level5[0].match ? level5[0].candidate : '0;
    action_index <= level5[0].match ? level5[0].action : '0;
  end

endmodule
