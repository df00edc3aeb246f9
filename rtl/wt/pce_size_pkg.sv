// ==========================================================================
// pce_size_pkg.sv : candidate count and trie row of the wide-trie derivative
// ==========================================================================

// The derivative reads the power-recovered slice's unit files. Each trie
// row is 128 bits, the slice's 64-bit entry below an extension.
`define PCE_TRIE_SRAM pce_sram_256x128

package pce_size_pkg;

  localparam int CANDIDATES    = 24;
  localparam int TRIE_ROW_BITS = 128;

endpackage
