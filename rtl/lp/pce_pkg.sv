// ==========================================================================
// pce_pkg.sv : sizes of the slice and its derivatives, field positions
// ==========================================================================

package pce_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CANDIDATES         = pce_size_pkg::CANDIDATES;
  // Candidates 0 to 23 are compared in the band; those above, beside the
  // seventh rule SRAM.
  localparam int BAND_CANDIDATES    = 24;
  localparam int RULES_PER_SRAM     = 4;
  localparam int RULE_SRAMS         = CANDIDATES / RULES_PER_SRAM;
  localparam int RULE_WIDTH         = 64;
  localparam int ROW_WIDTH          = RULES_PER_SRAM * RULE_WIDTH;
  localparam int PORT_RANGES        = 24;
  localparam int PROTOCOL_ENTRIES   = 8;
  localparam int TRIE_LEVELS        = 3;
  localparam int TRIE_ROW_BITS      = pce_size_pkg::TRIE_ROW_BITS;
  // A read returns a 32-bit part of the entry or of the wide trie row.
  localparam int READ_SELECT_WIDTH  = $clog2(TRIE_ROW_BITS / 32);
  localparam int ADDRESS_CODE_WIDTH = 12;
  localparam int PORT_CODE_WIDTH    = 7;
  localparam int PROTOCOL_WIDTH     = 4;
  localparam int PRIORITY_WIDTH     = 7;
  localparam int ACTION_WIDTH       = 8;

  // --------------------------------------------------------------------------
  // Key and configuration packet
  // --------------------------------------------------------------------------

  localparam int KEY_SOURCE_ADDRESS      = 0;
  localparam int KEY_DESTINATION_ADDRESS = 32;
  localparam int KEY_SOURCE_PORT         = 64;
  localparam int KEY_DESTINATION_PORT    = 80;
  localparam int KEY_PROTOCOL            = 96;
  localparam int KEY_FRAGMENT            = 104;
  localparam int KEY_CONFIG              = 127;

  localparam int CONFIG_DATA             = 0;
  localparam int CONFIG_INDEX            = 64;
  localparam int CONFIG_TABLE            = 76;
  localparam int CONFIG_WRITE            = 80;
  localparam int CONFIG_HALF             = 81;
  localparam int CONFIG_RESERVED         = 82;
  localparam int CONFIG_RESERVED_WIDTH   = 45;

  // --------------------------------------------------------------------------
  // Table numbers
  // --------------------------------------------------------------------------

  localparam logic [3:0] TABLE_CONTROL           = 4'd0;
  localparam logic [3:0] TABLE_SOURCE_TRIE       = 4'd1;
  localparam logic [3:0] TABLE_DESTINATION_TRIE  = 4'd4;
  localparam logic [3:0] TABLE_SOURCE_PORTS      = 4'd7;
  localparam logic [3:0] TABLE_DESTINATION_PORTS = 4'd8;
  localparam logic [3:0] TABLE_PROTOCOLS         = 4'd9;
  localparam logic [3:0] TABLE_RULES             = 4'd10;
  localparam logic [3:0] TABLE_ACTIONS           = 4'd11;
  localparam logic [3:0] TABLE_NONE              = 4'd15;

  // --------------------------------------------------------------------------
  // Control register bits
  // --------------------------------------------------------------------------

  localparam int CONTROL_BANK         = 0;
  localparam int CONTROL_UPDATE_MASK  = 1;
  localparam int CONTROL_REPLACE_MASK = 2;
  localparam int CONTROL_FRAG_RULE    = 3;

  // --------------------------------------------------------------------------
  // Trie entry
  // --------------------------------------------------------------------------

  localparam int ENTRY_CODE         = 0;
  localparam int ENTRY_BASE         = 12;
  localparam int ENTRY_STRIDE       = 20;
  localparam int ENTRY_SHIFT        = 24;
  localparam int ENTRY_GUARD_SHIFT  = 29;
  localparam int ENTRY_GUARD_LENGTH = 34;
  localparam int ENTRY_GUARD        = 39;
  localparam int ENTRY_TAIL         = 0;
  localparam int ENTRY_LENGTH       = 29;
  localparam int ENTRY_HIT_CODE     = 34;
  localparam int ENTRY_MISS_CODE    = 46;
  localparam int ENTRY_OUTER        = 58;
  localparam int ENTRY_FIELDS       = 62;
  localparam int ENTRY_KIND         = 62;

  localparam logic [1:0] KIND_NODE = 2'b01;
  localparam logic [1:0] KIND_LEAF = 2'b10;

  // --------------------------------------------------------------------------
  // High half of a wide trie row
  // --------------------------------------------------------------------------

  // A second guard or tail sits at the low half's positions of its fields,
  // and a leaf's second codes at those of its hit and miss codes.
  localparam int HIGH_MISS_CODE        = 0;
  localparam int HIGH_SECOND_MISS_CODE = 12;
  localparam int HIGH_SECOND_SHORT     = 12;
  localparam int HIGH_SHORT_TAILS      = 62;
  localparam int HIGH_ENABLE           = 63;

  // --------------------------------------------------------------------------
  // Rule entry
  // --------------------------------------------------------------------------

  localparam int RULE_SOURCE           = 0;
  localparam int RULE_DESTINATION      = 13;
  localparam int RULE_SOURCE_PORT      = 26;
  localparam int RULE_DESTINATION_PORT = 34;
  localparam int RULE_PROTOCOL         = 42;
  localparam int RULE_PRIORITY         = 47;
  localparam int RULE_ACTION           = 54;
  localparam int RULE_UPDATE           = 62;
  localparam int RULE_REPLACE          = 63;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  localparam int RESULT_ACTION_WIDTH = 51;
  localparam int READ_CANDIDATE      = 31;

  // --------------------------------------------------------------------------
  // Flop table entries, laid out as on the key bus
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                       valid;
    logic [PORT_CODE_WIDTH-1:0] code_one;
    logic [PORT_CODE_WIDTH-1:0] code_zero;
    logic [15:0]                high;
    logic [15:0]                low;
  } port_range_t;

  typedef struct packed {
    logic                      valid;
    logic [PROTOCOL_WIDTH-1:0] code_one;
    logic [PROTOCOL_WIDTH-1:0] code_zero;
    logic [7:0]                protocol;
  } protocol_entry_t;

  localparam int PORT_RANGE_WIDTH     = 1 + 2 * PORT_CODE_WIDTH + 32;
  localparam int PROTOCOL_ENTRY_WIDTH = 1 + 2 * PROTOCOL_WIDTH + 8;

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [READ_SELECT_WIDTH-1:0] half;
    logic                         write;
    logic [3:0]                   table_number;
    logic [10:0]                  index;
    logic [63:0]                  data;
  } config_slot_t;

  typedef struct packed {
    logic                       fragment;
    logic                       update_mask;
    logic                       replace_mask;
    logic [PROTOCOL_WIDTH-1:0]  protocol_code;
    logic [PORT_CODE_WIDTH-1:0] destination_port_code;
    logic [PORT_CODE_WIDTH-1:0] source_port_code;
  } flow_codes_t;

  typedef struct packed {
    flow_codes_t                   flow;
    logic [ADDRESS_CODE_WIDTH-1:0] destination_code;
    logic [ADDRESS_CODE_WIDTH-1:0] source_code;
  } rule_key_t;

  typedef struct packed {
    logic       fragment;
    logic [5:0] bucket;
  } tree_slot_t;

  typedef struct packed {
    logic        fragment;
    logic        hit;
    logic [10:0] rule_index;
  } result_slot_t;

  localparam int FLOW_CODES_WIDTH  = 3 + PROTOCOL_WIDTH + 2 * PORT_CODE_WIDTH;
  localparam int RULE_KEY_WIDTH    = FLOW_CODES_WIDTH + 2 * ADDRESS_CODE_WIDTH;
  localparam int TREE_SLOT_WIDTH   = 7;
  localparam int RESULT_SLOT_WIDTH = 13;

endpackage
