// ==========================================================================
// pce_trie.sv : address translator with gated level SRAMs
// ==========================================================================

module pce_trie
  import pce_pkg::*;
#(
  parameter logic [3:0] FIRST_TABLE = TABLE_SOURCE_TRIE
) (
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      reset,
  input  logic                                      bank,
  input  logic                                      lookup_start,
  input  logic [31:0]                               address,
  input  logic [6:1]                                lookup_valid,
  input  logic [TRIE_LEVELS-1:0]                    level_config_valid,
  input  config_slot_t [TRIE_LEVELS-1:0]            level_config,
  output logic [TRIE_LEVELS-1:0][TRIE_ROW_BITS-1:0] level_read_data,
  output logic [ADDRESS_CODE_WIDTH-1:0]             code
);

  logic [31:0]                   entry_address [TRIE_LEVELS-1];
  logic [ADDRESS_CODE_WIDTH-1:0] code_after    [TRIE_LEVELS-1];
  logic                          walk_after    [TRIE_LEVELS-1];
  logic [7:0]                    child_index   [TRIE_LEVELS-1];

  for (genvar level = 0; level < TRIE_LEVELS; level++) begin : g_level
    logic                          read_clk;
    logic                          entry_clk;
    logic                          entry_data_clk;
    logic                          sram_clk;
    logic                          read_enable;
    logic                          walk_read;
    logic                          walk_state;
    logic [7:0]                    walk_index;
    logic                          access;
    logic [31:0]                   read_address;
    logic                          row_write;
    logic [TRIE_ROW_BITS-1:0]      row_write_data;
    logic [TRIE_ROW_BITS-1:0]      row_data;
    logic [63:0]                   sram_data;
    logic [1:0]                    kind;
    logic [ENTRY_FIELDS-1:0]       fields;
    logic [31:0]                   fields_address;
    logic [ADDRESS_CODE_WIDTH-1:0] code_before;
    logic                          walk_before;
    logic [23:0]                   shifted;
    logic                          guard_match;
    logic [ADDRESS_CODE_WIDTH-1:0] leaf_code;
    logic [ADDRESS_CODE_WIDTH-1:0] level_code;

    // ------------------------------------------------------------------------
    // Read stage and walk state
    // ------------------------------------------------------------------------

    pce_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_enable),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    pce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (lookup_valid[2 * level + 1]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (level == 0) begin : g_root
      assign read_enable = lookup_start;
      assign walk_read   = lookup_start;
      assign walk_index  = {bank, address[31:25]};
      assign walk_state     = 1'b1;
      assign code_before    = '0;
      assign walk_before    = 1'b1;
      assign entry_data_clk = entry_clk;

      always_ff @(posedge read_clk) begin
        read_address <= address;
      end
    end else begin : g_child
      logic                          address_clk;
      logic [ADDRESS_CODE_WIDTH-1:0] read_code;
      logic                          read_walk;
      logic [ADDRESS_CODE_WIDTH-1:0] held_code;
      logic                          held_walk;

      assign read_enable = lookup_valid[2 * level];
      assign walk_read   = lookup_valid[2 * level] & walk_after[level-1];
      assign walk_index  = child_index[level-1];

      // Once the walk has left, only the code and the walk bit go on. The
      // address and the entry of this level are then not loaded, since
      // nothing reads them.
      pce_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (walk_read),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
      );

      pce_clock_gate u_entry_data_gate (
        .clk       (clk),
        .enable    (lookup_valid[2 * level + 1] & read_walk),
        .scan_en   (scan_en),
        .gated_clk (entry_data_clk)
      );

      always_ff @(posedge address_clk) begin
        read_address <= entry_address[level-1];
      end

      always_ff @(posedge read_clk) begin
        read_code <= code_after[level-1];
        read_walk <= walk_after[level-1];
      end

      always_ff @(posedge entry_clk) begin
        held_code <= read_code;
        held_walk <= read_walk;
      end

      assign walk_state  = read_walk;
      assign code_before = held_code;
      assign walk_before = held_walk;
    end

    // ------------------------------------------------------------------------
    // Level SRAM
    // ------------------------------------------------------------------------

    assign access = level_config_valid[level] && level_config[level].table_number == FIRST_TABLE + 4'(level);

    // A level that the walk has left is not clocked. The walk bit and the
    // valid both come from flops, so the gate's enable is shallow.
    pce_sram_clock_gate u_sram_gate (
      .clk       (clk),
      .enable    (walk_read | access),
      .scan_en   (scan_en),
      .gated_clk (sram_clk)
    );

    `PCE_TRIE_SRAM u_sram (
      .clk          (sram_clk),
      .chip_enable  (walk_read | access),
      .write_enable (row_write),
      .address      (access ? level_config[level].index[7:0] : walk_index),
      .write_data   (row_write_data),
      .read_data    (row_data)
    );

    assign sram_data              = row_data[63:0];
    assign level_read_data[level] = row_data;

    // A wide row is staged, compared and decoded in its own logic, which
    // gives the entry stage the fields and the codes that a 64-bit entry
    // would.
    if (TRIE_ROW_BITS > 64) begin : g_wide_row
      pce_trie_row #(
        .DESCENDS (level < TRIE_LEVELS - 1)
      ) u_row (
        .clk            (clk),
        .scan_en        (scan_en),
        .reset          (reset),
        .access         (access),
        .level_config   (level_config[level]),
        .row_write      (row_write),
        .row_write_data (row_write_data),
        .entry_data_clk (entry_data_clk),
        .read_address   (read_address),
        .row_data       (row_data),
        .guard_match    (guard_match),
        .code_before    (code_before),
        .fields         (fields),
        .leaf_code      (leaf_code)
      );
    end else begin : g_narrow_row
      assign row_write      = access & level_config[level].write;
      assign row_write_data = level_config[level].data;
    end

    // ------------------------------------------------------------------------
    // Entry stage
    // ------------------------------------------------------------------------

    always_ff @(posedge entry_data_clk) begin
      kind           <= sram_data[ENTRY_KIND +: 2];
      fields_address <= read_address;
    end

    if (TRIE_ROW_BITS == 64) begin : g_narrow_fields
      always_ff @(posedge entry_data_clk) begin
        fields <= sram_data[ENTRY_FIELDS-1:0];
      end
    end

    // ------------------------------------------------------------------------
    // Entry decode
    // ------------------------------------------------------------------------

    assign shifted = 24'(fields_address >> fields[ENTRY_SHIFT +: 5]);

    if (TRIE_ROW_BITS == 64) begin : g_narrow_leaf
      logic [23:0] length_mask;
      logic [4:0]  tail_length;
      logic [23:0] outer_mask;
      logic        tail_match;
      logic        outer_match;

      always_comb begin
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
          length_mask[bit_index] = fields[ENTRY_LENGTH +: 5] > 5'(bit_index);
        end
      end

      assign tail_length = fields[ENTRY_LENGTH +: 5] > 5'd24 ? 5'd24 : fields[ENTRY_LENGTH +: 5];

      always_comb begin
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
          outer_mask[bit_index] = length_mask[bit_index] && 6'(bit_index) + 6'(fields[ENTRY_OUTER +: 4]) >= 6'(tail_length);
        end
      end

      assign tail_match  = ((shifted[23:0] ^ fields[ENTRY_TAIL +: 24]) & length_mask) == '0;
      assign outer_match = ((shifted[23:0] ^ fields[ENTRY_TAIL +: 24]) & outer_mask) == '0;

      always_comb begin
        leaf_code = code_before;
        if (tail_match) begin
          leaf_code = fields[ENTRY_HIT_CODE +: 12];
        end else if (outer_match) begin
          leaf_code = fields[ENTRY_MISS_CODE +: 12];
        end
      end
    end

    always_comb begin
      level_code = code_before;
      if (walk_before && kind == KIND_NODE) begin
        level_code = fields[ENTRY_CODE +: 12];
      end else if (walk_before && kind == KIND_LEAF) begin
        level_code = leaf_code;
      end
    end

    if (level < TRIE_LEVELS - 1) begin : g_descend
      logic [7:0]  stride_mask;
      logic        walk_next;

      always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          stride_mask[bit_index] = fields[ENTRY_STRIDE +: 4] > 4'(bit_index);
        end
      end

      // The guard is compared on the SRAM's read data in the entry stage, and
      // the walk bit is registered beside the entry, so that the next level's
      // clock gate takes it from a flop.
      if (TRIE_ROW_BITS == 64) begin : g_narrow_guard
        logic [22:0] guarded;
        logic [22:0] guard_mask;

        assign guarded = 23'(read_address >> sram_data[ENTRY_GUARD_SHIFT +: 5]);

        always_comb begin
          for (int bit_index = 0; bit_index < 23; bit_index++) begin
            guard_mask[bit_index] = sram_data[ENTRY_GUARD_LENGTH +: 5] > 5'(bit_index);
          end
        end

        assign guard_match = ((guarded ^ sram_data[ENTRY_GUARD +: 23]) & guard_mask) == '0;
      end

      always_ff @(posedge entry_clk) begin
        walk_next <= walk_state && sram_data[ENTRY_KIND +: 2] == KIND_NODE && guard_match;
      end

      assign entry_address[level] = fields_address;
      assign code_after[level]    = level_code;
      assign walk_after[level]    = walk_next;
      assign child_index[level]   = fields[ENTRY_BASE +: 8] + (shifted[7:0] & stride_mask);
    end else begin : g_last
      logic code_clk;

      pce_clock_gate u_code_gate (
        .clk       (clk),
        .enable    (lookup_valid[2 * level + 2]),
        .scan_en   (scan_en),
        .gated_clk (code_clk)
      );

      always_ff @(posedge code_clk) begin
        code <= level_code;
      end
    end
  end

endmodule
