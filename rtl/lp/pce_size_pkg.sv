// ==========================================================================
// pce_size_pkg.sv : candidate count and trie row of the power-recovered slice
// ==========================================================================

// The values that the power-recovered slice and its derivatives set apart.
// All read the same unit files, which take them through pce_pkg. The trie
// levels' SRAM wrapper is named here, because a generate branch around it
// would rename the slice's trie macros.
`define PCE_TRIE_SRAM pce_sram_256x64

package pce_size_pkg;

  localparam int CANDIDATES    = 24;
  localparam int TRIE_ROW_BITS = 64;

endpackage
