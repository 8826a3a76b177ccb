# ============================================================================
# slvt_share.tcl  Every data flop swapped to its SLVT twin
# ============================================================================
# check: check-vt
# expect: SLVT cells are

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match u_data.* [$inst getName]]} {
    $inst swapMaster $master
  }
}
case_close
