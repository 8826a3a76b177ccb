# ===========================================================================
# report_clocks.tcl  Insertion delay and skew of each clock
# ===========================================================================

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC CHECK_RCX} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# extracted wires where the layout is routed, estimates before that
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX)
} else {
  source $::env(CHECK_WIRE_RC)
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Latency and skew
# ---------------------------------------------------------------------------

set faults {}
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    lappend ::faults "$args: $message"
  }
  return $text
}
set skew_report [captured report_clock_skew -setup]
set hold_report [captured report_clock_skew -hold]

# The first figure of a kind after a clock's heading in a report
proc figure_after {report heading pattern} {
  set inside 0
  foreach line [split $report \n] {
    if {[string trim $line] eq $heading} {
      set inside 1
    } elseif {$inside && [regexp $pattern $line -> first second]} {
      return [list $first $second]
    }
  }
  return ""
}

puts [format "%-10s %9s %9s %9s %9s %9s" clock "min ps" "max ps" "spread" "setup" "hold"]
set clocks [get_clocks *]
if {[llength $clocks] == 0} {
  lappend faults "the constraints create no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  set latency [captured report_clock_latency -clocks $name]
  lassign [figure_after $latency "rise -> rise" {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$}] low high
  lassign [figure_after $latency "rise -> rise" {^\s*(-?[\d.]+)() skew$}] spread
  if {$low eq "" || $spread eq ""} {
    lappend faults "clock $name reaches no register, or its latency report can't be read"
    continue
  }
  set setup [lindex [figure_after $skew_report "Clock $name" {^\s*(-?[\d.]+)() setup skew$}] 0]
  set hold [lindex [figure_after $hold_report "Clock $name" {^\s*(-?[\d.]+)() hold skew$}] 0]
  puts [format "%-10s %9.1f %9.1f %9.1f %9s %9s" $name $low $high $spread $setup $hold]
}

foreach text $faults {
  puts "FAIL: $text"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS: latency and skew reported for [llength $clocks] clocks"
