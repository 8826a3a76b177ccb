# ============================================================================
# pin_side.tcl  A triangle pin moved to the west edge
# ============================================================================
# check: check-floorplan
# expect: pin tri_valid lies on the west side

source [file join [file dirname [info script]] case_io.tcl]
case_open
place_pin -pin_name tri_valid -layer M4 -location {0 40.0} -pin_size {0.2 0.024}
case_close
