# ============================================================================
# macro_orientation.tcl  A cache macro turned with its pins to the die edge
# ============================================================================
# check: check-floorplan
# expect: faces its pin edge (west)

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set macro [$block findInst u_face0.u_cache_a.u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
case_close
