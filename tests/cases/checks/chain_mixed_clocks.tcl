# ============================================================================
# chain_mixed_clocks.tcl  A core-clock flop on the register chain
# ============================================================================
# check: check-floorplan
# expect: chain 15 mixes clk_reg flops

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set flop [$block findInst u_data.r_15_1]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$block findNet gclk]
case_close
