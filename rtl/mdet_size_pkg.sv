// ============================================================================
// mdet_size_pkg.sv : block sizing
// ============================================================================

package mdet_size_pkg;

  // Lanes per partition (1 or 2). The top and every partition take this
  // value, so it alone sizes the block.
  localparam int LANES = 1;

endpackage
