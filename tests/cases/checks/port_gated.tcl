# ============================================================================
# port_gated.tcl  The triangle port register clocked behind the core gate
# ============================================================================
# check: check-clocks
# expect: take their clock from a clock gate

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set clock_pin [[$block findInst u_ports.r_tri] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet gclk]
case_close
