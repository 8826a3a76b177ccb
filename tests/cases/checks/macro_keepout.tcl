# ============================================================================
# macro_keepout.tcl  A flop placed inside a macro's halo
# ============================================================================
# check: check-floorplan
# expect: lies in the keep-out

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set macro [$block findInst u_face0.u_cache_b.u_macro]
set flop [$block findInst u_data.r_3_0]
$flop setLocation [expr {[[$macro getBBox] xMin] - [um 0.6]}] [expr {[[$macro getBBox] yMin] + [um 2.16]}]
case_close
