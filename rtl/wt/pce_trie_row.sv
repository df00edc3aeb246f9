// ==========================================================================
// pce_trie_row.sv : wide trie row staging, compares and code select
// ==========================================================================

module pce_trie_row
  import pce_pkg::*;
#(
  parameter bit DESCENDS = 1'b1
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          access,
  input  config_slot_t                  level_config,
  output logic                          row_write,
  output logic [TRIE_ROW_BITS-1:0]      row_write_data,
  input  logic                          entry_data_clk,
  input  logic [31:0]                   read_address,
  input  logic [TRIE_ROW_BITS-1:0]      row_data,
  output logic                          guard_match,
  input  logic [ADDRESS_CODE_WIDTH-1:0] code_before,
  output logic [ENTRY_FIELDS-1:0]       fields,
  output logic [ADDRESS_CODE_WIDTH-1:0] leaf_code
);

  logic                          high_half;
  logic                          staging_clk;
  logic [63:0]                   staged;
  logic [1:0][63:0]              halves;
  logic [63:0]                   high;
  logic                          extended;
  logic                          node_row;
  logic [1:0][23:0]              shifted;
  logic [1:0]                    tail_match;
  logic [1:0]                    outer_match;
  logic [11:0]                   short_mask;
  logic                          first_short_match;
  logic                          second_short_match;
  logic [ADDRESS_CODE_WIDTH-1:0] first_code;
  logic [ADDRESS_CODE_WIDTH-1:0] second_code;
  logic [ENTRY_FIELDS-1:0]       low_fields;
  logic [ADDRESS_CODE_WIDTH-1:0] held_first_code;
  logic [ADDRESS_CODE_WIDTH-1:0] held_second_code;
  logic                          held_tail_match;
  logic                          held_outer_match;
  logic                          held_first_match;
  logic                          held_second_match;
  logic [ADDRESS_CODE_WIDTH-1:0] node_code;

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  // A high half waits here for the next low-half write to this table, which
  // writes the whole row and clears the register. Reads leave it alone.
  assign high_half = level_config.half[1];

  pce_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    ((access & level_config.write) | reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset || !high_half) begin
      staged <= '0;
    end else begin
      staged <= level_config.data;
    end
  end

  assign row_write      = access & level_config.write & !high_half;
  assign row_write_data = {staged, level_config.data};

  // --------------------------------------------------------------------------
  // Read stage tail compares
  // --------------------------------------------------------------------------

  // The high half is read only with its enable bit set, so a row whose high
  // half is zero decodes as the 64-bit entry.
  assign halves   = row_data;
  assign high     = halves[1];
  assign extended = high[HIGH_ENABLE];
  assign node_row = halves[0][ENTRY_KIND +: 2] == KIND_NODE;

  for (genvar half = 0; half < 2; half++) begin : g_tail
    logic [23:0] length_mask;
    logic [4:0]  tail_length;
    logic [23:0] outer_mask;

    assign shifted[half] = 24'(read_address >> halves[half][ENTRY_SHIFT +: 5]);

    always_comb begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        length_mask[bit_index] = halves[half][ENTRY_LENGTH +: 5] > 5'(bit_index);
      end
    end

    assign tail_length = halves[half][ENTRY_LENGTH +: 5] > 5'd24 ? 5'd24 : halves[half][ENTRY_LENGTH +: 5];

    always_comb begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        outer_mask[bit_index] = length_mask[bit_index] && 6'(bit_index) + 6'(halves[half][ENTRY_OUTER +: 4]) >= 6'(tail_length);
      end
    end

    assign tail_match[half]  = ((shifted[half] ^ halves[half][ENTRY_TAIL +: 24]) & length_mask) == '0;
    assign outer_match[half] = ((shifted[half] ^ halves[half][ENTRY_TAIL +: 24]) & outer_mask) == '0;
  end

  // Two short tails of up to 12 bits share the second tail's shift and length
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      short_mask[bit_index] = high[ENTRY_LENGTH +: 5] > 5'(bit_index);
    end
  end

  assign first_short_match  = ((shifted[1][11:0] ^ high[ENTRY_TAIL +: 12]) & short_mask) == '0;
  assign second_short_match = ((shifted[1][11:0] ^ high[HIGH_SECOND_SHORT +: 12]) & short_mask) == '0;

  // --------------------------------------------------------------------------
  // Match bits and codes beside the entry
  // --------------------------------------------------------------------------

  assign first_code  = DESCENDS && node_row ? high[HIGH_MISS_CODE +: 12] : high[ENTRY_HIT_CODE +: 12];
  assign second_code = DESCENDS && node_row ? high[HIGH_SECOND_MISS_CODE +: 12] : high[ENTRY_MISS_CODE +: 12];

  always_ff @(posedge entry_data_clk) begin
    low_fields        <= halves[0][ENTRY_FIELDS-1:0];
    held_first_code   <= first_code;
    held_second_code  <= second_code;
    held_tail_match   <= tail_match[0];
    held_outer_match  <= outer_match[0];
    held_first_match  <= extended && (high[HIGH_SHORT_TAILS] ? first_short_match : tail_match[1]);
    held_second_match <= extended && (high[HIGH_SHORT_TAILS] ? second_short_match : outer_match[1]);
  end

  // --------------------------------------------------------------------------
  // Node guards
  // --------------------------------------------------------------------------

  // With the high half enabled, a node that fails its own guard gives the
  // high half's miss code and one that fails the second guard its second
  // miss code. Its own code goes only to the children.
  if (DESCENDS) begin : g_guard
    logic [1:0] guard_clear;
    logic       held_guard_miss;
    logic       held_second_miss;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [22:0] guarded;
      logic [22:0] guard_mask;

      assign guarded = 23'(read_address >> halves[half][ENTRY_GUARD_SHIFT +: 5]);

      always_comb begin
        for (int bit_index = 0; bit_index < 23; bit_index++) begin
          guard_mask[bit_index] = halves[half][ENTRY_GUARD_LENGTH +: 5] > 5'(bit_index);
        end
      end

      assign guard_clear[half] = ((guarded ^ halves[half][ENTRY_GUARD +: 23]) & guard_mask) == '0;
    end

    assign guard_match = guard_clear[0] && (!extended || guard_clear[1]);

    always_ff @(posedge entry_data_clk) begin
      held_guard_miss  <= extended && !guard_clear[0];
      held_second_miss <= extended && guard_clear[0] && !guard_clear[1];
    end

    always_comb begin
      node_code = low_fields[ENTRY_CODE +: 12];
      if (held_guard_miss) begin
        node_code = held_first_code;
      end else if (held_second_miss) begin
        node_code = held_second_code;
      end
    end
  end else begin : g_last
    // A node at the last level ends the walk with its own code.
    assign guard_match = 1'b0;
    assign node_code   = low_fields[ENTRY_CODE +: 12];
  end

  // --------------------------------------------------------------------------
  // Entry stage code select
  // --------------------------------------------------------------------------

  always_comb begin
    leaf_code = code_before;
    if (held_tail_match) begin
      leaf_code = low_fields[ENTRY_HIT_CODE +: 12];
    end else if (held_first_match) begin
      leaf_code = held_first_code;
    end else if (held_second_match) begin
      leaf_code = held_second_code;
    end else if (held_outer_match) begin
      leaf_code = low_fields[ENTRY_MISS_CODE +: 12];
    end
  end

  // The entry stage reads a node's code from the code field
  assign fields = {low_fields[ENTRY_FIELDS-1:ENTRY_CODE + 12], node_code};

endmodule
