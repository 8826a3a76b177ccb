# ============================================================================
# clock_cut.tcl  The core clock pin cut off from its net
# ============================================================================
# check: check-clocks
# expect: clock clk reaches no register

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
[$block findBTerm clk] disconnect
case_close
