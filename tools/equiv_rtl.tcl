# ============================================================================
# equiv_rtl.tcl  gatesyn reference and proof netlist of one release
# ============================================================================
# Settings come from the environment (equiv_rtl.mk): EQUIV_RTL_TOP,
# EQUIV_RTL_SOURCES, EQUIV_RTL_PARAMETERS, EQUIV_RTL_MACROS,
# EQUIV_RTL_LIBERTY, EQUIV_RTL_THREADS and EQUIV_RTL_OUT (folder).

set output $::env(EQUIV_RTL_OUT)
set_thread_count $::env(EQUIV_RTL_THREADS)

foreach liberty $::env(EQUIV_RTL_LIBERTY) {
    read_liberty $liberty
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $::env(EQUIV_RTL_TOP)]
foreach parameter $::env(EQUIV_RTL_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach macro $::env(EQUIV_RTL_MACROS) {
    lappend rtl_options -blackbox $macro
}
read_rtl {*}$rtl_options {*}$::env(EQUIV_RTL_SOURCES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $::env(EQUIV_RTL_TOP)
remove_ports scan_out

set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------

write_reference -findings $output/findings.txt $output/ref.v

# The netlist exists for the proof alone, so it is built for area at low
# effort, without constraints.
synthesize -effort low -stages $output/stages
write_netlist -flat $output/net.v
