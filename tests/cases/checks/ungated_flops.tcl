# ============================================================================
# ungated_flops.tcl  Four chains of data flops taken off their clock gate
# ============================================================================
# check: check-gating
# expect: behind a clock gate, under 90%

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set clock [$block findNet clk]
foreach inst [$block getInsts] {
  if {[regexp {^u_data\.r_([0-3])_} [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $clock
  }
}
case_close
