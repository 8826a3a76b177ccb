# ===========================================================================
# hold_correlation.tcl  Hold slack on wire estimates against extraction
# ===========================================================================
# Reads a routed layout, times hold on the placement wire estimates and on
# the extracted wires, and prints how far the estimate reads each endpoint
# from its extracted slack, per corner.

foreach name {CHECK_LEFS CHECK_DB CHECK_SS_LIBS CHECK_FF_LIBS CHECK_SDC CHECK_WIRE_RC CHECK_RCX} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
set window [expr {[info exists ::env(CHECK_WINDOW)] ? $::env(CHECK_WINDOW) : 30}]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
define_corners ss ff
foreach liberty $::env(CHECK_SS_LIBS) {
  read_liberty -corner ss $liberty
}
foreach liberty $::env(CHECK_FF_LIBS) {
  read_liberty -corner ff $liberty
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(CHECK_WIRE_RC)
if {[info exists ::env(CHECK_ESTIMATE_TCL)] && $::env(CHECK_ESTIMATE_TCL) ne ""} {
  source $::env(CHECK_ESTIMATE_TCL)
}

proc endpoint_slacks {corner} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max [expr {$::window + 40}]] {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

estimate_parasitics -placement
foreach corner {ss ff} {
  set estimated($corner) [endpoint_slacks $corner]
}
extract_parasitics -for_timing -ext_model_file $::env(CHECK_RCX)
foreach corner {ss ff} {
  set extracted($corner) [endpoint_slacks $corner]
}

# ---------------------------------------------------------------------------
# Estimate minus extraction, endpoints within the window
# ---------------------------------------------------------------------------

set total 0
foreach corner {ss ff} {
  set differences {}
  dict for {pin slack} $extracted($corner) {
    if {$slack > $window || ![dict exists $estimated($corner) $pin]} continue
    lappend differences [expr {[dict get $estimated($corner) $pin] - $slack}]
  }
  set count [llength $differences]
  incr total $count
  if {$count == 0} {
    puts "corner $corner: no endpoint under $window ps extracted"
    continue
  }
  set sorted [lsort -real $differences]
  set line [format "corner %s: %d endpoints under %s ps extracted; estimate minus extraction (ps):" $corner $count $window]
  foreach share {0.001 0.01 0.05 0.5 0.95 0.99 0.999} {
    set index [expr {min($count - 1, int($share * $count))}]
    append line [format " p%s %.1f" [expr {$share * 100}] [lindex $sorted $index]]
  }
  puts $line
}
if {$total == 0} {
  puts "FAIL: no endpoint under $window ps of hold at any corner"
  exit 1
}
