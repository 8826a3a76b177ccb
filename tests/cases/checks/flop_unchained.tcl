# ============================================================================
# flop_unchained.tcl  One flop left off every scan chain
# ============================================================================
# check: check-floorplan
# expect: 1 of 133 flops are on no chain

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flop [odb::dbInst_create $block $master u_data.r_spare]
[$flop findITerm CLK] connect [$block findNet gclk]
[$flop findITerm D] connect [$block findNet tri_valid]
[$flop findITerm SE] connect [$block findNet scan_en]
[$flop findITerm QN] connect [odb::dbNet_create $block spare_qn]
set place [[$block findInst u_data.r_4_0] getLocation]
$flop setLocation [lindex $place 0] [expr {[lindex $place 1] + [um 2.16]}]
$flop setPlacementStatus PLACED
case_close
