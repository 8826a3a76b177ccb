# ===========================================================================
# hold_buffers.tcl  Hold buffers by endpoint, mode and corner
# ===========================================================================
# Counts the hold buffers of a layout by the endpoint that each chain of them
# protects, then takes them out and reports which hold checks would miss
# without them, per mode and corner, on placement wire estimates.

foreach name {CHECK_LEFS CHECK_DB CHECK_SS_LIBS CHECK_FF_LIBS CHECK_FUNC_SDC CHECK_SHIFT_SDC CHECK_WIRE_RC} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
set mode    [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set margin  [expr {[info exists ::env(CHECK_HOLD_MARGIN)] ? $::env(CHECK_HOLD_MARGIN) : 10}]
set pattern [expr {[info exists ::env(CHECK_HOLD_PATTERN)] ? $::env(CHECK_HOLD_PATTERN) : "hold*"}]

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
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Endpoint classes
# ---------------------------------------------------------------------------

proc is_hold_buffer {inst} {
  string match $::pattern [$inst getName]
}

proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "sram [$master getName]"
  }
  set cell [$master getName]
  if {[string match SDF* $cell]} {
    switch -- $pin {
      SI      { return "scan input" }
      SE      { return "scan enable" }
      default { return "flop data" }
    }
  }
  if {[string match DFF* $cell] || [string match ASYNC* $cell]} {
    return "flop data"
  }
  if {[string match ICG* $cell]} {
    return "clock gate enable"
  }
  return "logic"
}

proc driver_class {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "input port"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return "sram output"
    }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      return "flop output"
    }
    return "logic"
  }
  return "none"
}

# Endpoint classes below one buffer, through further hold buffers
proc endpoint_classes {inst} {
  set classes {}
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {unconnected}
  }
  foreach bterm [$net getBTerms] {
    lappend classes "output port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[is_hold_buffer $sink]} {
      lappend classes {*}[endpoint_classes $sink]
    } else {
      lappend classes [sink_class $iterm]
    }
  }
  return [lsort -unique $classes]
}

set holds {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  puts "hold buffers: none match '$pattern'"
}

# Chain heads: hold buffers whose input is not driven by another one
array set by_endpoint {}
array set by_source {}
array set by_cell {}
foreach inst $holds {
  set classes [endpoint_classes $inst]
  set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed ([join $classes {, }])"}]
  incr by_endpoint($key)
  incr by_cell([[$inst getMaster] getName])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source "hold buffer"
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![is_hold_buffer [$driver getInst]]} {
        set source [driver_class [$iterm getNet]]
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      set source [driver_class [$iterm getNet]]
    }
    if {$source ne "hold buffer"} {
      incr by_source($source)
    }
  }
}

puts [format "hold buffers: %d matching '%s'" [llength $holds] $pattern]
foreach key [lsort [array names by_cell]] {
  puts [format "  cell      %-40s %6d" $key $by_cell($key)]
}
foreach key [lsort [array names by_endpoint]] {
  puts [format "  endpoint  %-40s %6d" $key $by_endpoint($key)]
}
foreach key [lsort [array names by_source]] {
  puts [format "  chain from %-39s %6d" $key $by_source($key)]
}

# ---------------------------------------------------------------------------
# Hold checks without them
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(CHECK_SHIFT_SDC) : $::env(CHECK_FUNC_SDC)}]
set_propagated_clock [all_clocks]
source $::env(CHECK_WIRE_RC)
if {[info exists ::env(CHECK_ESTIMATE_TCL)] && $::env(CHECK_ESTIMATE_TCL) ne ""} {
  source $::env(CHECK_ESTIMATE_TCL)
}

proc miss_table {label} {
  foreach corner {ss ff} {
    array unset classes
    array set classes {}
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $::margin]
    set below_zero 0
    foreach end $ends {
      set pin [$end pin]
      set slack [expr {[$end slack] * 1e12}]
      if {$slack < 0} {
        incr below_zero
      }
      if {[$pin is_top_level_port]} {
        set class "output port"
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        set class [sink_class $iterm]
      }
      incr classes($class)
    }
    puts [format "%s mode %s corner %s: %d endpoints below %s ps, %d below 0" \
      $label $::mode $corner [llength $ends] $::margin $below_zero]
    foreach class [lsort [array names classes]] {
      puts [format "  %-40s %6d" $class $classes($class)]
    }
  }
}

estimate_parasitics -placement
miss_table "with hold buffers"

if {[llength $holds] > 0} {
  remove_buffers {*}[lmap inst $holds {$inst getName}]
  estimate_parasitics -placement
  miss_table "without hold buffers"
}
