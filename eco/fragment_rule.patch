# ==========================================================================
# fragment_rule.patch : fragment-rule bit and match gates at C10
# ==========================================================================

--- a/rtl/pce.sv
+++ b/rtl/pce.sv
@@ -73,6 +73,18 @@
   logic                                      winner_hit;
   logic [4:0]                                winner_candidate;
   logic [ACTION_WIDTH-1:0]                   winner_action;
+  logic                                      c10_clk;
+  logic                                      frag_rule;
+  logic                                      frag_rule_write;
+  logic                                      fragment_blocked;
+  // Kept as named nets so that the layout change can find the new logic.
+  (* keep *)
+  logic                                      control_read;
+  (* keep *)
+  logic [CANDIDATES-1:0]                     match_allowed;
+  (* keep *)
+  logic [CANDIDATES-1:0]                     gated_match;
+  logic [63:0]                               c10_read_data;
 
   // --------------------------------------------------------------------------
   // Reset tree
@@ -328,6 +340,44 @@
   end
 
   // --------------------------------------------------------------------------
+  // C10 fragment rule
+  // --------------------------------------------------------------------------
+
+  // The bit is a one-flop table on the C10 leaf. A control packet writes it or
+  // reads it back as its slot passes from R9 to C10, so lookups keep key order.
+  assign frag_rule_write = config_valid[9] & config_slot[9].write & (config_slot[9].table_number == TABLE_CONTROL);
+  assign control_read    = config_valid[9] & !config_slot[9].write & (config_slot[9].table_number == TABLE_CONTROL);
+
+  always_ff @(posedge c10_clk) begin
+    if (reset_band) begin
+      frag_rule <= 1'b0;
+    end else if (frag_rule_write) begin
+      frag_rule <= config_slot[9].data[CONTROL_FRAG_RULE];
+    end
+  end
+
+  assign fragment_blocked = frag_rule & rule_key[9].flow.fragment;
+
+  // A port field is the bare marker only when its bits below the top are zero.
+  // An all-zero field never matches, so the top bit need not be tested. The
+  // late match meets the early rest in one two-input gate.
+  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_fragment
+    logic port_given;
+
+    assign port_given               = (rules[candidate][RULE_SOURCE_PORT +: 7] != '0) | (rules[candidate][RULE_DESTINATION_PORT +: 7] != '0);
+    assign match_allowed[candidate] = !(fragment_blocked & port_given);
+    assign gated_match[candidate]   = match[candidate] & match_allowed[candidate];
+  end
+
+  always_comb begin
+    c10_read_data = rule_read_data;
+    if (control_read) begin
+      c10_read_data                    = config_slot[9].data;
+      c10_read_data[CONTROL_FRAG_RULE] = frag_rule;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // C10 to P12 priority tree
   // --------------------------------------------------------------------------
 
@@ -338,12 +388,13 @@
     .slot_valid_r9    (lookup_valid[9] | config_valid[9]),
     .lookup_valid_c10 (lookup_valid[10]),
     .lookup_valid_p11 (lookup_valid[11]),
-    .match            (match),
+    .match            (gated_match),
     .rule_priority    (rule_priority),
     .action           (action),
     .hit              (winner_hit),
     .candidate        (winner_candidate),
-    .action_index     (winner_action)
+    .action_index     (winner_action),
+    .c10_clk          (c10_clk)
   );
 
 
@@ -357,8 +408,8 @@
     .lookup_in       ({rule_key[9].flow.fragment, rule_key[9].destination_code[11:6]}),
     .config_valid_in (config_valid[9]),
     .config_in       (config_slot[9]),
-    .read_load       (rule_read[9]),
-    .read_data       (rule_read_data),
+    .read_load       (rule_read[9] | control_read),
+    .read_data       (c10_read_data),
     .lookup_valid    (lookup_valid[10]),
     .lookup_out      (tree_slot[10]),
     .config_valid    (config_valid[10]),
--- a/rtl/pce_pkg.sv
+++ b/rtl/pce_pkg.sv
@@ -63,6 +63,7 @@
   localparam int CONTROL_BANK         = 0;
   localparam int CONTROL_UPDATE_MASK  = 1;
   localparam int CONTROL_REPLACE_MASK = 2;
+  localparam int CONTROL_FRAG_RULE    = 3;
 
   // --------------------------------------------------------------------------
   // Trie entry
--- a/rtl/pce_priority.sv
+++ b/rtl/pce_priority.sv
@@ -16,7 +16,8 @@
   input  logic [CANDIDATES-1:0][ACTION_WIDTH-1:0]   action,
   output logic                                     hit,
   output logic [4:0]                               candidate,
-  output logic [ACTION_WIDTH-1:0]                  action_index
+  output logic [ACTION_WIDTH-1:0]                  action_index,
+  output logic                                     c10_clk
 );
 
   typedef struct packed {
@@ -49,7 +50,6 @@
   contender_t held1  [LEVEL1];
   contender_t held3  [LEVEL3];
 
-  logic       c10_clk;
   logic       p11_clk;
   logic       p12_clk;
 
