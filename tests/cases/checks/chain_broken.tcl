# ============================================================================
# chain_broken.tcl  Scan input of one flop of chain 5 tied to a held input
# ============================================================================
# check: check-scan-shift
# expect: FAIL: chain 5:

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set pin [[$block findInst u_data.r_5_2] findITerm SI]
$pin disconnect
$pin connect [$block findNet rec_ready]
case_close
