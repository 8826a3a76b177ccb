# ============================================================================
# synth.tcl  gatesyn synthesis of the csu block at SS
# ============================================================================
# Settings come from the environment (tools.mk): SYNTH_TOP, SYNTH_SOURCES,
# SYNTH_PARAMETERS, SYNTH_LIBERTY, SYNTH_DONT_USE, SYNTH_SDC, SYNTH_THREADS,
# SYNTH_EFFORT and SYNTH_OUTPUT (folder).

set output $::env(SYNTH_OUTPUT)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps). The
# macros' views are in ns and come last.
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $::env(SYNTH_TOP)]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers keep their source names and are never merged or inverted, so
# the scan swap, the equivalence proof and the sign-off's register check
# can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, and the cells are then grouped
# back into their modules, so the netlist names carry the unit of each cell.
set_keep_hierarchy -all -across
set_flatten_separator .

link_design $::env(SYNTH_TOP)

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $output/stages

write_netlist -flat -paths $output/csu.v
write_register_record -flat $output/registers.tsv

report_results                     > $output/results.rpt
report_cell_usage                  > $output/cells_by_module.rpt
report_cell_usage -flat            > $output/cells.rpt
report_design_area                 > $output/area.rpt
report_checks -path_count 20       > $output/paths.rpt
report_wns                         > $output/wns.rpt
report_tns                         > $output/tns.rpt
