// ==========================================================================
// pce_size_pkg.sv : candidate count and trie row of the 28-candidate derivative
// ==========================================================================

// The derivative reads the power-recovered slice's unit files. Candidates 24
// to 27 sit in the seventh rule SRAM, beside which they are compared.
`define PCE_TRIE_SRAM pce_sram_256x64

package pce_size_pkg;

  localparam int CANDIDATES    = 28;
  localparam int TRIE_ROW_BITS = 64;

endpackage
