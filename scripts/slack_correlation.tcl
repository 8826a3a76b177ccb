# ===========================================================================
# slack_correlation.tcl  Flow slack against sign-off parasitics
# ===========================================================================
# Times one layout at one corner in one of three ways, so that the flow's
# final slack can be set beside sign-off's: the layout tool's extraction
# with one or both corners loaded, or a SPEF file given.

foreach name {CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_WIRE_RC CHECK_RCX CHECK_HOW CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {$::env(CHECK_HOW) eq "both"} {
  define_corners ss ff
  foreach liberty $::env(CHECK_SS_LIBS) {
    read_liberty -corner ss $liberty
  }
  foreach liberty $::env(CHECK_FF_LIBS) {
    read_liberty -corner ff $liberty
  }
} else {
  foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
  }
}
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(CHECK_WIRE_RC)

switch -- $::env(CHECK_HOW) {
  spef {
    set channel [open $::env(CHECK_SPEF)]
    while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {}
    close $channel
    sta::set_path_divider $divider
    read_spef $::env(CHECK_SPEF)
    sta::set_path_divider /
  }
  rcx {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RCX)
  }
  default { extract_parasitics -for_timing -ext_model_file $::env(CHECK_RCX) }
}

set corner_option [expr {$::env(CHECK_HOW) eq "both" ? [list -corner $::env(CHECK_CORNER)] : {}}]
foreach {delay label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay {*}$corner_option -group_path_count 5 -endpoint_path_count 1]
  foreach end $ends {
    puts [format "%s %s %s %s slack %.1f" $::env(CHECK_HOW) $::env(CHECK_CORNER) $label \
      [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
}
