# ============================================================================
# pin_order.tcl  Record pins interleaved with the triangle row
# ============================================================================
# check: check-floorplan
# expect: south pin rec_valid at 30.00 um stands where the order puts

source [file join [file dirname [info script]] case_io.tcl]
case_open
place_pin -pin_name rec_valid -layer M5 -location {30.0 0} -pin_size {0.024 0.2}
place_pin -pin_name rec_ready -layer M5 -location {30.5 0} -pin_size {0.024 0.2}
case_close
