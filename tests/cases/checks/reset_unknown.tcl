# ============================================================================
# reset_unknown.tcl  The acknowledge taken from an unreset, ungated flop
# ============================================================================
# check: check-reset-x
# expect: RESET-X FAIL

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set pin [[$block findInst u_regs.u_ack_and] findITerm B]
$pin disconnect
$pin connect [$block findNet data_15_0_qn]
case_close
