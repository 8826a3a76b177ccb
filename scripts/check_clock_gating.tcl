# ===========================================================================
# check_clock_gating.tcl  Share of flops behind a clock gate
# ===========================================================================

source [file join [file dirname [info script]] netlist_walk.tcl]

foreach name {CHECK_LEFS CHECK_DEF CHECK_MIN_GATED_PCT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set total 0
set gated 0
set clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  lassign [clock_path $inst] root gates
  incr total
  dict incr clocks "$root total"
  if {[llength $gates]} {
    incr gated
    dict incr clocks "$root gated"
  }
}
if {$total == 0} {
  puts "FAIL: the layout has no flops"
  exit 1
}

foreach key [lsort [dict keys $clocks "* total"]] {
  set root [lindex $key 0]
  set behind [expr {[dict exists $clocks "$root gated"] ? [dict get $clocks "$root gated"] : 0}]
  puts [format "%-10s %7d flops %7d gated" $root [dict get $clocks $key] $behind]
}
set share [expr {100.0 * $gated / $total}]
if {$share < $::env(CHECK_MIN_GATED_PCT)} {
  puts [format "FAIL: %.1f%% of %d flops are behind a clock gate, under %s%%" $share $total $::env(CHECK_MIN_GATED_PCT)]
  exit 1
}
puts [format "PASS: %.1f%% of %d flops are behind a clock gate" $share $total]
