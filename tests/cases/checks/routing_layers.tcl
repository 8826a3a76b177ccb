# ============================================================================
# routing_layers.tcl  Signal routing allowed up to M8
# ============================================================================
# check: check-floorplan
# expect: signal routing ends on M8, not on M7
# settings: CHECK_MAX_LAYER=M8

source [file join [file dirname [info script]] case_io.tcl]
case_open
case_close
