// ==========================================================================
// pce_size_pkg.sv : candidate count of the power-recovered slice
// ==========================================================================

// The one value that the power-recovered slice and the 28-candidate
// derivative set apart. Both read the same unit files, which take the count
// and all that follows from it through pce_pkg.
package pce_size_pkg;

  localparam int CANDIDATES = 24;

endpackage
