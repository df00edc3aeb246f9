// ==========================================================================
// pce_rule_match.sv : one candidate's field compare and masking
// ==========================================================================

module pce_rule_match
  import pce_pkg::*;
(
  input  logic [RULE_WIDTH-1:0]     rule,
  input  rule_key_t                 key,
  output logic                      match,
  output logic [PRIORITY_WIDTH-1:0] rule_priority,
  output logic [ACTION_WIDTH-1:0]   action
);

  logic source_match;
  logic destination_match;
  logic source_port_match;
  logic destination_port_match;
  logic protocol_match;
  logic update_allowed;
  logic replace_allowed;

  // Narrower fields are compared left-aligned in the 13-bit form, where their zero tails always agree.
  function automatic logic marker_match(input logic [12:0] field, input logic [11:0] code);
    logic [12:0] above_marker;
    above_marker = ~(field ^ (field - 13'd1));
    return field != '0 && ((field ^ {code, 1'b0}) & above_marker) == '0;
  endfunction

  // --------------------------------------------------------------------------
  // Field compare
  // --------------------------------------------------------------------------

  assign source_match           = marker_match(rule[RULE_SOURCE +: 13], key.source_code);
  assign destination_match      = marker_match(rule[RULE_DESTINATION +: 13], key.destination_code);
  assign source_port_match      = marker_match({rule[RULE_SOURCE_PORT +: 8], 5'd0}, {key.flow.source_port_code, 5'd0});
  assign destination_port_match = marker_match({rule[RULE_DESTINATION_PORT +: 8], 5'd0}, {key.flow.destination_port_code, 5'd0});
  assign protocol_match         = marker_match({rule[RULE_PROTOCOL +: 5], 8'd0}, {key.flow.protocol_code, 8'd0});

  // --------------------------------------------------------------------------
  // Update and replace masking
  // --------------------------------------------------------------------------

  assign update_allowed  = !rule[RULE_UPDATE] || key.flow.update_mask;
  assign replace_allowed = !rule[RULE_REPLACE] || key.flow.replace_mask;

  assign match = source_match & destination_match & source_port_match & destination_port_match
               & protocol_match & update_allowed & replace_allowed;

  assign rule_priority = rule[RULE_PRIORITY +: PRIORITY_WIDTH];
  assign action        = rule[RULE_ACTION +: ACTION_WIDTH];

endmodule
