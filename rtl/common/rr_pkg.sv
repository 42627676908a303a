// ============================================================================
// rr_pkg.sv : core-wide sizing parameter
// ============================================================================

package rr_pkg;

  // Lanes a tile, set from the trial synthesis
  parameter int LANES = 8;

endpackage
