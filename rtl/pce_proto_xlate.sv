// ==========================================================================
// pce_proto_xlate.sv : protocol table and exact-match code
// ==========================================================================

module pce_proto_xlate
  import pce_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      write_enable,
  input  logic [2:0]                index,
  input  protocol_entry_t           write_data,
  input  logic [7:0]                protocol,
  input  logic                      bank,
  output logic [PROTOCOL_WIDTH-1:0] code,
  output logic [63:0]               read_data
);

  protocol_entry_t             entries [PROTOCOL_ENTRIES];
  logic [PROTOCOL_ENTRIES-1:0] hit;
  logic [PROTOCOL_ENTRIES-1:0] first;

  // --------------------------------------------------------------------------
  // Protocol entries
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < PROTOCOL_ENTRIES; entry++) begin : g_entry
    logic            entry_clk;
    protocol_entry_t stored;

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && index == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[entry] = stored;
    assign hit[entry]     = stored.valid && stored.protocol == protocol;
  end

  // --------------------------------------------------------------------------
  // Lowest matching entry
  // --------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < PROTOCOL_ENTRIES; entry++) begin
      first[entry] = hit[entry] && (hit & ((PROTOCOL_ENTRIES'(1) << entry) - 1'b1)) == '0;
    end
  end

  always_comb begin
    code = '0;
    for (int entry = 0; entry < PROTOCOL_ENTRIES; entry++) begin
      code = code | ({PROTOCOL_WIDTH{first[entry]}} & (bank ? entries[entry].code_one : entries[entry].code_zero));
    end
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < PROTOCOL_ENTRIES; entry++) begin
      read_data = read_data | ({64{index == 3'(entry)}} & 64'(entries[entry]));
    end
  end

endmodule
