# ============================================================================
# clock_skew.tcl  Four buffers ahead of one data flop's clock pin
# ============================================================================
# check: check-clocks
# expect: clock clk register skew

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set flop [$block findInst u_data.r_3_3]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_delay_$stage]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
case_close
