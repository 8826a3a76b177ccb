# ============================================================================
# pin_gap.tcl  Record row abutting the triangle row
# ============================================================================
# check: check-floorplan
# expect: record pins start 0.11 um east of the last triangle pin

source [file join [file dirname [info script]] case_io.tcl]
case_open
place_pin -pin_name rec_valid -layer M5 -location {36.776 0} -pin_size {0.024 0.2}
case_close
