// ==========================================================================
// pce_ingress.sv : key and configuration data registers, packet decode
// ==========================================================================

module pce_ingress
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         released,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [63:0]  source_ports_read_data,
  input  logic [63:0]  destination_ports_read_data,
  input  logic [63:0]  protocols_read_data,
  output logic [127:0] key,
  output logic         lookup_start,
  output logic         config_start,
  output config_slot_t config_next,
  output logic [63:0]  table_read_data,
  output logic         source_ports_write,
  output logic         destination_ports_write,
  output logic         protocols_write,
  output logic         bank,
  output logic         update_mask,
  output logic         replace_mask
);

  logic        key_clk;
  logic        config_clk;
  logic [63:0] config_data;
  logic        accepted;
  logic [3:0]  table_number;
  logic [11:0] index;
  logic        write;
  logic        reserved_clear;
  logic        in_range;
  logic        table_write;
  logic        control_write;
  logic        control_clk;

  // --------------------------------------------------------------------------
  // Key register
  // --------------------------------------------------------------------------

  pce_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_valid),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= key_data;
  end

  always_ff @(posedge clk) begin
    accepted <= key_valid & rst_n & released;
  end

  // --------------------------------------------------------------------------
  // Configuration data register
  // --------------------------------------------------------------------------

  // The table write buses load only with configuration packets, so that the
  // key bits of lookups do not toggle the data inputs of every table flop.
  // For a configuration packet both registers hold the same bits.
  pce_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (key_valid & key_data[KEY_CONFIG]),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_data <= key_data[CONFIG_DATA +: 64];
  end

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  assign table_number   = key[CONFIG_TABLE +: 4];
  assign index          = key[CONFIG_INDEX +: 12];
  assign write          = key[CONFIG_WRITE];

  // On wide trie rows the lowest reserved bit selects the high half, on the
  // trie tables alone.
  if (TRIE_ROW_BITS > 64) begin : g_wide_rows
    logic trie_table;

    assign trie_table     = table_number >= TABLE_SOURCE_TRIE && table_number < TABLE_SOURCE_TRIE + 4'(2 * TRIE_LEVELS);
    assign reserved_clear = key[CONFIG_RESERVED + 1 +: CONFIG_RESERVED_WIDTH - 1] == '0 && (trie_table || !key[CONFIG_RESERVED]);
  end else begin : g_narrow_rows
    assign reserved_clear = key[CONFIG_RESERVED +: CONFIG_RESERVED_WIDTH] == '0;
  end

  always_comb begin
    case (table_number)
      TABLE_CONTROL:
        in_range = index == 12'd0;
      TABLE_SOURCE_TRIE,
      TABLE_SOURCE_TRIE + 4'd1,
      TABLE_SOURCE_TRIE + 4'd2,
      TABLE_DESTINATION_TRIE,
      TABLE_DESTINATION_TRIE + 4'd1,
      TABLE_DESTINATION_TRIE + 4'd2,
      TABLE_ACTIONS:
        in_range = index[11:8] == 4'd0;
      TABLE_SOURCE_PORTS,
      TABLE_DESTINATION_PORTS:
        in_range = index < 12'(PORT_RANGES);
      TABLE_PROTOCOLS:
        in_range = index < 12'(PROTOCOL_ENTRIES);
      TABLE_RULES:
        in_range = !index[11] && index[4:0] < 5'(CANDIDATES);
      default:
        in_range = 1'b0;
    endcase
  end

  assign lookup_start = accepted & !key[KEY_CONFIG];
  assign config_start = accepted & key[KEY_CONFIG] & reserved_clear;

  // Entries beyond a table travel as table 15, which reads zero and takes no write.
  assign config_next.write        = write;
  assign config_next.table_number = in_range ? table_number : TABLE_NONE;
  assign config_next.index        = index[10:0];
  assign config_next.data         = config_data;
  assign config_next.half         = key[CONFIG_HALF +: READ_SELECT_WIDTH];

  assign table_write             = config_start & write;
  assign control_write           = table_write & (config_next.table_number == TABLE_CONTROL);
  assign source_ports_write      = table_write & (config_next.table_number == TABLE_SOURCE_PORTS);
  assign destination_ports_write = table_write & (config_next.table_number == TABLE_DESTINATION_PORTS);
  assign protocols_write         = table_write & (config_next.table_number == TABLE_PROTOCOLS);

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------

  pce_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_write | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      bank         <= 1'b0;
      update_mask  <= 1'b0;
      replace_mask <= 1'b0;
    end else begin
      bank         <= config_data[CONTROL_BANK];
      update_mask  <= config_data[CONTROL_UPDATE_MASK];
      replace_mask <= config_data[CONTROL_REPLACE_MASK];
    end
  end

  // --------------------------------------------------------------------------
  // Read data of the flop tables
  // --------------------------------------------------------------------------

  always_comb begin
    table_read_data = '0;
    case (config_next.table_number)
      TABLE_CONTROL: begin
        table_read_data[CONTROL_BANK]         = bank;
        table_read_data[CONTROL_UPDATE_MASK]  = update_mask;
        table_read_data[CONTROL_REPLACE_MASK] = replace_mask;
      end
      TABLE_SOURCE_PORTS:
        table_read_data = source_ports_read_data;
      TABLE_DESTINATION_PORTS:
        table_read_data = destination_ports_read_data;
      TABLE_PROTOCOLS:
        table_read_data = protocols_read_data;
      default:
        table_read_data = '0;
    endcase
  end

endmodule
