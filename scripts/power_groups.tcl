# ===========================================================================
# power_groups.tcl  Power of the routed layout by group and unit
# ===========================================================================

foreach name {CHECK_LIBS CHECK_SPEF CHECK_ACTIVITY CHECK_PORTS_SDC CHECK_LOAD} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
if {![info exists ::env(CHECK_DEF)] && ![info exists ::env(CHECK_DB)]} {
  puts "FAIL: neither CHECK_DEF nor CHECK_DB is given"
  exit 1
}
set layout       [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : $::env(CHECK_DB)}]
set lefs         [expr {[info exists ::env(CHECK_DEF)] && [info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set minimum      [expr {[info exists ::env(CHECK_MIN_ANNOTATED_PCT)] ? $::env(CHECK_MIN_ANNOTATED_PCT) : 95}]
set hold_pattern [expr {[info exists ::env(CHECK_HOLD_PATTERN)] ? $::env(CHECK_HOLD_PATTERN) : "hold*"}]
set tap_pattern  [expr {[info exists ::env(CHECK_SRAM_TAP)] ? $::env(CHECK_SRAM_TAP) : "clkbuf_sram_*"}]

foreach file [concat $lefs $::env(CHECK_LIBS) [list $layout $::env(CHECK_SPEF) $::env(CHECK_ACTIVITY) $::env(CHECK_PORTS_SDC)]] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL: $::env(CHECK_LOAD): no input $file"
    exit 1
  }
}
if {[file extension $::env(CHECK_ACTIVITY)] ne ".tcl"} {
  puts "FAIL: $::env(CHECK_LOAD): the activity $::env(CHECK_ACTIVITY) is not the sign-off's Tcl form"
  exit 1
}

# ---------------------------------------------------------------------------
# Layout, parasitics and activity
# ---------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}

set channel [open $::env(CHECK_SPEF)]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {}
close $channel
if {![info exists divider]} {
  puts "FAIL: $::env(CHECK_LOAD): no *DIVIDER line in $::env(CHECK_SPEF)"
  exit 1
}
sta::set_path_divider $divider
read_spef $::env(CHECK_SPEF)
sta::set_path_divider /

# The port loads and drivers are written in ns and pF, while the first
# library read sets ps and fF; without these units every port load would be
# a thousand times too small.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CHECK_PORTS_SDC)

# The activity file fills an array in namespace so, which must exist first.
namespace eval ::so {}
source $::env(CHECK_ACTIVITY)

set scene [sta::cmd_scene]
lassign [lrange [sta::design_power $scene] 0 3] design_internal design_switching design_leakage design_total

# ---------------------------------------------------------------------------
# Rows and units
# ---------------------------------------------------------------------------

set rows {
  {clock network}  {tree buffers and inverters}
  {clock network}  {clock gates (ICG)}
  {clock network}  {SRAM clock taps}
  {clock network}  {flop clock pins}
  {hold buffers}   {hold buffers}
  {flops}          {flops, less clock pins}
  {logic}          {triangle buffer control}
  {logic}          {classifiers}
  {logic}          {dispatcher}
  {logic}          {lane}
  {logic}          {plane caches}
  {logic}          {emitter}
  {logic}          {register port}
  {logic}          {core control}
  {logic}          {resets}
  {logic}          {top level}
  {logic}          {port inputs}
  {logic}          {other units}
  {SRAMs}          {triangle buffer macros}
  {SRAMs}          {plane-cache macros}
  {SRAMs}          {other macros}
}
foreach {section row} $rows {
  set power($row) {0 0 0 0}
  set cells($row) 0
}

set units {
  {triangle buffer control} {^u_tri_buffer\.}
  {classifiers}             {^g_face\[\d+\]\.u_classify\.}
  {dispatcher}              {^u_dispatch\.}
  {lane}                    {^g_lane\[\d+\]\.u_lane\.}
  {plane caches}            {^g_face\[\d+\]\.u_cache\.}
  {emitter}                 {^u_emitter\.}
  {register port}           {^u_regs\.}
  {core control}            {^u_core_ctrl\.}
  {resets}                  {^u_rst(_reg)?_sync\.}
  {top level}               {^_\d+_$}
}

proc plain_name {db_inst} {
  string map {\\ {}} [$db_inst getName]
}

proc unit_of_name {name} {
  foreach {unit pattern} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[string first . $name] >= 0} {
    return "other units"
  }
  return ""
}

# Cells that repair added at the top carry no unit in their names. Each is
# counted with the unit that most of its inputs come from, looking through
# further such cells and hold buffers; a port input counts as port inputs.
proc driver_unit {db_inst} {
  if {[info exists ::driver_units($db_inst)]} {
    return $::driver_units($db_inst)
  }
  set ::driver_units($db_inst) "top level"
  array set votes {}
  set order {}
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set sources {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources "port inputs"
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set unit [unit_of_name [plain_name $inst]]
      lappend sources [expr {$unit eq "" ? [driver_unit $inst] : $unit}]
    }
    foreach unit $sources {
      if {![info exists votes($unit)]} {
        lappend order $unit
        set votes($unit) 0
      }
      incr votes($unit)
    }
  }
  set best "top level"
  set most 0
  foreach unit $order {
    if {$votes($unit) > $most} {
      set best $unit
      set most $votes($unit)
    }
  }
  set ::driver_units($db_inst) $best
  return $best
}

proc drives_clock {db_inst} {
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Instances by group
# ---------------------------------------------------------------------------

# With CHECK_NET_ROWS (row names joined by ';'), the cells of those rows are
# also reported one by one with the net that each drives, for the causes.
set net_rows  [expr {[info exists ::env(CHECK_NET_ROWS)] ? [split $::env(CHECK_NET_ROWS) ";"] : {}}]
set net_cells {}
foreach row $net_rows {
  if {![info exists power($row)]} {
    puts "FAIL: $::env(CHECK_LOAD): CHECK_NET_ROWS names no row '$row'"
    exit 1
  }
}

set flops {}
foreach inst [all_registers -edge_triggered -cells] {
  set is_flop([get_full_name $inst]) 1
}

array set macros {}
set pins      0
set annotated 0
set leaf      0
set physical  0
set by_driver_cells 0
set by_driver_power 0.0
foreach inst [sta::network_leaf_instances] {
  incr leaf
  set name [get_full_name $inst]
  set cell [$inst liberty_cell]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {$cell eq "NULL"} {
    set signals [lmap iterm [$db_inst getITerms] {
      expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }]
    if {[llength $signals] > 0} {
      puts "FAIL: $::env(CHECK_LOAD): $name ([$master getName]) has signal pins and no Liberty cell"
      exit 1
    }
    incr physical
    continue
  }

  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    }
  }

  set master_name [$master getName]
  set unit [unit_of_name $name]
  if {[$master isBlock]} {
    incr macros($master_name)
    switch -- $unit {
      {triangle buffer control} { set row "triangle buffer macros" }
      {plane caches}            { set row "plane-cache macros" }
      default                   { set row "other macros" }
    }
  } elseif {[string match $hold_pattern $name]} {
    set row "hold buffers"
  } elseif {[string match ICG* $master_name]} {
    set row "clock gates (ICG)"
  } elseif {[string match $tap_pattern $name]} {
    set row "SRAM clock taps"
  } elseif {[info exists is_flop($name)]} {
    set row "flops, less clock pins"
    lappend flops $inst
  } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [drives_clock $db_inst]} {
    set row "tree buffers and inverters"
  } elseif {$unit ne ""} {
    set row $unit
  } else {
    set row [driver_unit $db_inst]
    set by_driver 1
  }

  set figures [sta::instance_power $inst $scene]
  set power($row) [lmap sum $power($row) value $figures {expr {$sum + $value}}]
  if {$row in $net_rows} {
    lappend net_cells [list $row $inst $figures]
  }
  incr cells($row)
  if {[info exists by_driver]} {
    incr by_driver_cells
    set by_driver_power [expr {$by_driver_power + [lindex $figures 3]}]
    unset by_driver
  }
}
if {$pins == 0} {
  puts "FAIL: $::env(CHECK_LOAD): no annotated pin in the layout"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
if {$annotated_pct < $minimum} {
  puts [format "FAIL: %s: %.1f%% of %d pins have activity from %s, at least %s%% needed" \
    $::env(CHECK_LOAD) $annotated_pct $pins $::env(CHECK_ACTIVITY) $minimum]
  exit 1
}

# ---------------------------------------------------------------------------
# Cells of the named rows, one by one
# ---------------------------------------------------------------------------

# One line a cell: its power and, for each output, the net's toggles per clk
# cycle, its total capacitance at the scene and the half perimeter of its pins' box. This
# comes before the clock-pin pass, which changes the activity for good.
if {[llength $net_cells] > 0} {
  set clock_density [lindex [get_property [get_ports clk] activity] 0]
  if {!($clock_density > 0)} {
    puts "FAIL: $::env(CHECK_LOAD): the clk port has no activity"
    exit 1
  }
  set cycle_rate [expr {$clock_density / 2.0}]
  set units_per_um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  # Half the perimeter of the box around the net's pins, in um
  proc net_hpwl {db_net} {
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$db_net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] < 2} {
      return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::units_per_um}]
  }
  set max max
  foreach entry $net_cells {
    lassign $entry row inst figures
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "output" || [$pin net] eq "NULL"} continue
      set net [$pin net]
      set toggles [expr {[lindex [get_property $pin activity] 0] / $cycle_rate}]
      set capacitance [$net capacitance $scene $max]
      set db_net [sta::sta_to_db_net $net]
      set length [net_hpwl $db_net]
      lappend outputs [format "%s\t%.4f\t%.3f\t%.1f\t%d" [get_full_name $net] $toggles \
        [expr {1e15 * $capacitance}] $length [llength [get_pins -of_objects $net]]]
    }
    if {[llength $outputs] == 0} {
      lappend outputs "-\t0\t0\t0\t0"
    }
    foreach output $outputs {
      puts [format "NET %s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%s" $row [get_full_name $inst] \
        [get_full_name [$inst liberty_cell]] {*}$figures $output]
    }
  }
}

# ---------------------------------------------------------------------------
# Flop clock pins
# ---------------------------------------------------------------------------

# A flop's internal power is the clock pin's own table plus the data and
# output tables, each weighted by its pin's toggle density. Taking every
# other pin's density to zero, with its duty kept for the state conditions,
# leaves the clock pin's share. The activity is changed for good here, so
# this pass comes last. Each change makes the next read of an activity
# propagate them all again, so all are read before any is set.
set quiet {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pins 0.0
foreach inst $flops {
  set clock_pins [expr {$clock_pins + [lindex [sta::instance_power $inst $scene] 0]}]
}
set flop_row  "flops, less clock pins"
set clock_row "flop clock pins"
lassign $power($flop_row) internal switching leakage total
set power($flop_row)  [list [expr {$internal - $clock_pins}] $switching $leakage [expr {$total - $clock_pins}]]
set power($clock_row) [list $clock_pins 0 0 $clock_pins]
set cells($clock_row) [llength $flops]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "POWER load $::env(CHECK_LOAD)"
puts [format "POWER annotated %d %d %.2f" $annotated $pins $annotated_pct]
puts [format "POWER cells %d leaf %d physical %d by_driver %d %.6e" \
  [expr {$leaf - $physical}] $leaf $physical $by_driver_cells $by_driver_power]
foreach {section row} $rows {
  puts [format "POWER row\t%s\t%s\t%d\t%.6e\t%.6e\t%.6e\t%.6e" $section $row $cells($row) {*}$power($row)]
}
foreach name [lsort [array names macros]] {
  puts "POWER macro $name $macros($name)"
}
puts [format "POWER design\t%.6e\t%.6e\t%.6e\t%.6e" $design_internal $design_switching $design_leakage $design_total]
puts "POWER end"
