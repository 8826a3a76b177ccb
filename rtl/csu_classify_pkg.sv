// ===========================================================================
// csu_classify_pkg.sv  Face classifier pipeline depth
// ===========================================================================

package csu_classify_pkg;

  // Registers from the classifier input to its face and clip outputs
  localparam int CSU_CLASSIFY_DEPTH = 3;

endpackage
