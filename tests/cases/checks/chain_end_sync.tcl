# ============================================================================
# chain_end_sync.tcl  Chain 0 restitched to end on a synchroniser first stage
# ============================================================================
# check: check-floorplan
# expect: chain 0 ends on the synchroniser first stage

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set first [$block findInst u_core_reset.sync_stage1]
set second [$block findInst u_core_reset.sync_stage2]
set last [$block findInst u_data.r_0_7]
set out [$block findInst u_scan.u_out_0]

set scan_in [[$first findITerm SI] getNet]
set first_out [[$first findITerm QN] getNet]
set last_out [[$last findITerm QN] getNet]

# scan_in, stage 2, the data flops, stage 1, scan_out
[$second findITerm SI] disconnect
[$second findITerm SI] connect $scan_in
[$first findITerm SI] disconnect
[$first findITerm SI] connect $last_out
[$out findITerm A] disconnect
[$out findITerm A] connect $first_out
case_close
