// ===========================================================================
// csu_lane_pkg.sv  Setup lane constants
// ===========================================================================

package csu_lane_pkg;

  localparam int CSU_LANE_LATENCY = 27;

endpackage
