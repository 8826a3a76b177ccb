# ============================================================================
# sram_tap.tcl  The macro gates' tap taken out, gates on a register leaf
# ============================================================================
# check: check-clocks
# expect: SRAM gates: 2 lead the registers by less than 60 ps

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set leaf [[[$block findInst u_ports.r_tri] findITerm CLK] getNet]
foreach half {a b} {
  set clock_pin [[$block findInst u_face0.u_cache_$half.u_clock_gate.u_icg] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
}
set tap [$block findInst clkbuf_sram_0]
set tap_net [[$tap findITerm Y] getNet]
odb::dbInst_destroy $tap
odb::dbNet_destroy $tap_net
case_close
