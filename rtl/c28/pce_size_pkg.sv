// ==========================================================================
// pce_size_pkg.sv : candidate count of the 28-candidate derivative
// ==========================================================================

// The derivative reads the power-recovered slice's unit files. Candidates 24
// to 27 sit in the seventh rule SRAM, beside which they are compared.
package pce_size_pkg;

  localparam int CANDIDATES = 28;

endpackage
