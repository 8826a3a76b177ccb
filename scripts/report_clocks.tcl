# ===========================================================================
# report_clocks.tcl  Clock arrival by sink class against the budgets
# ===========================================================================

source [file join [file dirname [info script]] netlist_walk.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# A summary fault and the worst few of its items
proc fault_list {summary items} {
  fault $summary
  foreach item [lrange $items 0 9] {
    fault "  $item"
  }
  if {[llength $items] > 10} {
    fault "  and [expr {[llength $items] - 10}] more"
  }
}

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC CHECK_RCX CHECK_WIRE_RC CHECK_OUT CHECK_CORNER
              CHECK_SKEW_PS CHECK_PORT_PS CHECK_SRAM_LEAD_PS CHECK_SRAM_SHORT CHECK_SRAM_TAP
              CHECK_GATE_LEAD_PS CHECK_SRAM_SS_RATIO CHECK_CLOCK_SINKS CHECK_PORT_GROUPS
              CHECK_UNGATED_PORTS CHECK_SCAN_PORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  puts "FAIL: corner $corner is neither ss nor ff"
  exit 1
}
set skew_bar  $::env(CHECK_SKEW_PS)
set port_bar  $::env(CHECK_PORT_PS)
set lead_bar  $::env(CHECK_SRAM_LEAD_PS)

# ---------------------------------------------------------------------------
# Layout, constraints and wires
# ---------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The platform's layer and via resistances are set ahead of extraction, as
# in the flow's final stage. Without them the extractor guesses resistance
# from the LEF's sizes, and the clock of the routed block read 8 ps later at
# SS than the flow's SPEF. The extracted wires reach the timer only through
# a SPEF file.
source $::env(CHECK_WIRE_RC)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX)
  set spef [file join $::env(CHECK_OUT) clocks.spef]
  write_spef $spef
  read_spef $spef
  set wires extracted
  set wire_text "wires extracted from the routed layout ([file tail $::env(CHECK_RCX)], model 0,\
                 resistances of [file tail $::env(CHECK_WIRE_RC)])"
} else {
  estimate_parasitics -placement
  set wires estimated
  set wire_text "wires estimated from the placement"
}

set kinds [lsort -unique [lmap liberty $::env(CHECK_LIBS) {
  lindex [regexp -inline {_(SS|TT|FF)_} [file tail $liberty]] 1
}]]
set kinds [lsearch -all -inline -not $kinds ""]
puts "clocks at $corner: [llength $::env(CHECK_LIBS)] Liberty files ([join $kinds ,]), $wire_text,\
      constraints [file tail $::env(CHECK_SDC)] with their derates"
puts "Arrivals are midway between early and late on the rising edge, counted from the clock port pin,\
      unless named otherwise."
if {$kinds ne [string toupper $corner]} {
  fault "the Liberty files of corner $corner are of [join $kinds ,]"
}

# ---------------------------------------------------------------------------
# Sinks of each clock tree
# ---------------------------------------------------------------------------

# Per sink pin: clock, class, sta pin, instance, the gates from the port
# down, and early, late and mid arrival. Names are the timer's, without the
# escapes that the database keeps.
set sinks {}
proc cell_of {pin_name} {
  return [join [lrange [split $pin_name /] 0 end-1] /]
}

proc add_sink {clock class name pin inst gates inverted} {
  if {$inverted} {
    fault "$clock reaches $name inverted; the check times the rising edge"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    fault "$clock reaches $name but the timer gives it no arrival ($early, $late)"
    return
  }
  dict set ::sinks $name [dict create clock $clock class $class pin $pin inst $inst gates $gates \
    early $early late $late mid [expr {($early + $late) / 2.0}]]
}

# The walk goes from the port through buffers, inverters and clock gates;
# each load pin that ends it is a sink.
proc walk_tree {clock port_net} {
  set stack [list [list $port_net {} 0]]
  set seen {}
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net gates inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        fault "$clock reaches the output port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [sta::db_to_sta_pin $iterm]
      set name [get_full_name $pin]
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        add_sink $clock gate $name $pin $inst $gates $inverted
        foreach next [output_nets $inst] {
          lappend stack [list $next [concat $gates [list [cell_of $name]]] $inverted]
        }
      } elseif {[is_through $master]} {
        set flip [expr {[regexp {INV} [$master getName]] ? !$inverted : $inverted}]
        foreach next [output_nets $inst] {
          lappend stack [list $next $gates $flip]
        }
      } elseif {[$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        add_sink $clock sram $name $pin $inst $gates $inverted
      } elseif {[is_flop $master] && [get_property $pin is_register_clock]} {
        add_sink $clock register $name $pin $inst $gates $inverted
      } else {
        fault "$clock reaches $name ([$master getName]), which is no register, clock gate or SRAM clock pin"
      }
    }
  }
}

set clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set sources [$clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    fault "clock $name has no single port as its source"
    continue
  }
  set port($name) [lindex $sources 0]
  set bterm [$block findBTerm [get_full_name $port($name)]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "clock $name reaches no register: its port [get_full_name $port($name)] drives no net"
    continue
  }
  lappend clocks $name
  walk_tree $name [$bterm getNet]
}
if {![llength [all_clocks]]} {
  fault "the constraints create no clock"
}

proc sinks_of {clock class} {
  set found {}
  dict for {name sink} $::sinks {
    if {[dict get $sink clock] eq $clock && [dict get $sink class] eq $class} {
      lappend found $name
    }
  }
  return $found
}

proc field {names key} {
  lmap name $names { dict get $::sinks $name $key }
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Every register that the timer clocks must lie on a walked tree.
set register_of {}
dict for {name sink} $sinks {
  if {[dict get $sink class] eq "register"} {
    dict set register_of [cell_of $name] $name
  }
}
set stray {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_property $pin instance]]
  set inst [$block findInst $cell]
  if {$inst ne "NULL" && [is_flop [$inst getMaster]] && ![dict exists $register_of $cell]
      && [llength [get_property $pin clocks]]} {
    lappend stray [get_full_name $pin]
  }
}
if {[llength $stray]} {
  fault_list "[llength $stray] clocked registers lie on no clock tree from a port" $stray
}

# The sinks behind each gate, through any further gates
set behind {}
dict for {name sink} $sinks {
  foreach gate [dict get $sink gates] {
    dict lappend behind $gate $name
  }
}

# An SRAM gate is the nearest gate above an SRAM clock pin.
dict for {name sink} $sinks {
  if {[dict get $sink class] ne "sram"} {
    continue
  }
  set gates [dict get $sink gates]
  if {![llength $gates]} {
    fault "[dict get $sink clock] reaches the SRAM clock pin $name through no clock gate"
    continue
  }
  set gate "[lindex $gates end]/CLK"
  if {[dict exists $sinks $gate]} {
    dict set sinks $gate class sram_gate
  }
}

# ---------------------------------------------------------------------------
# Arrival by class
# ---------------------------------------------------------------------------

set labels {register register gate "clock gate" sram_gate "SRAM gate" sram "SRAM clock pin"}
foreach item $::env(CHECK_CLOCK_SINKS) {
  lassign [split $item :] clock classes
  set expected($clock) [split $classes ,]
  foreach class $expected($clock) {
    if {$class ni {register gate sram_gate sram}} {
      fault "CHECK_CLOCK_SINKS names the class $class, which is none of register, gate, sram_gate, sram"
    }
  }
}

# Register data pins of each clock, the ends of its register paths
foreach clock $clocks {
  set data_pins($clock) {}
  foreach name [sinks_of $clock register] {
    foreach iterm [[dict get $sinks $name inst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_register_clock]} {
          lappend data_pins($clock) $pin
        }
      }
    }
  }
}

# A timed register path of the clock, same clock at both ends
proc register_path {end clock} {
  expr {[$end is_check] && ![$end is_path_delay] && [$end target_clk] ne "NULL"
        && [get_name [$end target_clk]] eq $clock}
}

puts ""
puts [format "%-8s %-15s %6s %8s %8s %8s  %-6s %-10s %s" clock class sinks "min ps" "mean ps" "max ps" \
  corner wires reference]
set measured {}
foreach clock $clocks {
  if {![info exists expected($clock)]} {
    fault "CHECK_CLOCK_SINKS names no sink classes for clock $clock"
    continue
  }
  if {![llength [sinks_of $clock register]] || ![llength $data_pins($clock)]} {
    fault "clock $clock reaches no register"
    continue
  }

  # The port's driving cell adds its delay ahead of the pin. It is read at
  # the start of the capture clock paths, early for setup and late for hold,
  # and taken off every arrival of the clock.
  set driver_early ""
  set driver_late ""
  foreach end [find_timing_paths -to $data_pins($clock) -path_delay min_max -group_path_count 20 \
                 -endpoint_path_count 1] {
    if {![register_path $end $clock]} {
      continue
    }
    set start [[$end target_clk_path] start_path]
    if {[get_full_name [$start pin]] ne [get_full_name $port($clock)]} {
      continue
    }
    if {[$end min_max] eq "max"} {
      set driver_early [ps [$start arrival]]
    } else {
      set driver_late [ps [$start arrival]]
    }
  }
  if {$driver_early eq "" || $driver_late eq ""} {
    fault "clock $clock: no timed register path starts its capture clock at the port, so the port driver's delay is unknown"
    continue
  }
  set driver($clock) [expr {($driver_early + $driver_late) / 2.0}]
  dict for {name sink} $sinks {
    if {[dict get $sink clock] eq $clock} {
      dict set sinks $name early [expr {[dict get $sink early] - $driver_early}]
      dict set sinks $name late [expr {[dict get $sink late] - $driver_late}]
      dict set sinks $name mid [expr {[dict get $sink mid] - $driver($clock)}]
    }
  }

  foreach {class label} $labels {
    set names [sinks_of $clock $class]
    if {![llength $names]} {
      if {$class in $expected($clock)} {
        fault "clock $clock has no $label sinks, where they are expected (CHECK_CLOCK_SINKS)"
      }
      puts [format "%-8s %-15s %6d %8s %8s %8s  %-6s %-10s %s" $clock $label 0 - - - $corner $wires \
        [expr {$class in $expected($clock) ? "expected" : "none expected"}]]
      continue
    }
    if {$class ni $expected($clock)} {
      fault "clock $clock has [llength $names] $label sinks, where none are expected (CHECK_CLOCK_SINKS)"
    }
    set times [field $names mid]
    puts [format "%-8s %-15s %6d %8.1f %8.1f %8.1f  %-6s %-10s %s" $clock $label [llength $names] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] $corner $wires "clock pin"]
  }
  set registers [sinks_of $clock register]
  set mean($clock) [mean [field $registers mid]]
  set early_mean($clock) [mean [field $registers early]]
  lappend measured $clock
}
foreach clock $measured {
  puts [format "%-8s mean arrival at the %d registers at %s: %.2f ps from the clock pin, %.2f ps with the port's driving cell (%.2f ps)" \
    $clock [llength [sinks_of $clock register]] $corner $mean($clock) [expr {$mean($clock) + $driver($clock)}] $driver($clock)]
}
foreach clock [lsort [array names expected]] {
  if {$clock ni $measured && [lsearch -glob $faults "clock $clock reaches no register*"] < 0} {
    fault "clock $clock reaches no register from a port of its own, so none of its bars is judged"
  }
}

# ---------------------------------------------------------------------------
# Register to register skew
# ---------------------------------------------------------------------------

# The worst path into each register data pin from a register of the same
# clock, setup at SS and hold at FF. Its skew is the launch register's clock
# arrival less the capture register's, each midway between early and late,
# so the derates cancel and need no CRPR. The scan input is timed in func
# too but carries no functional data, so its paths are shown apart.
puts ""
foreach clock $measured {
  set delay [expr {$corner eq "ss" ? "max" : "min"}]
  set registers [sinks_of $clock register]
  set ends [find_timing_paths -from [field $registers pin] -to $data_pins($clock) -path_delay $delay \
              -group_path_count [llength $data_pins($clock)] -endpoint_path_count 1]
  set paths(data) {}
  set paths(scan) {}
  foreach end $ends {
    if {![register_path $end $clock] || [$end startpoint_clock] eq "NULL"
        || [get_name [$end startpoint_clock]] ne $clock} {
      continue
    }
    set launch [get_full_name [get_property [get_property $end startpoint] instance]]
    set endpoint [get_property $end endpoint]
    set capture [get_full_name [get_property $endpoint instance]]
    if {![dict exists $register_of $launch] || ![dict exists $register_of $capture]} {
      continue
    }
    set launch [dict get $register_of $launch]
    set capture [dict get $register_of $capture]
    set skew [expr {[dict get $sinks $launch mid] - [dict get $sinks $capture mid]}]
    set timer [ps [$end clk_skew]]
    if {$delay eq "min"} {
      set skew [expr {-$skew}]
      set timer [expr {-$timer}]
    }
    set kind [expr {[get_property $endpoint name] in {SI SE} ? "scan" : "data"}]
    lappend paths($kind) [list $skew $launch [get_full_name $endpoint] $timer]
  }
  if {![llength $paths(data)]} {
    fault "clock $clock has no timed register to register path"
    continue
  }
  if {$delay eq "max"} {
    set side "setup skew (launch later than capture)"
    set judged "bar $skew_bar ps (specification 8.1)"
  } else {
    set side "hold skew (capture later than launch)"
    set judged "informative, no bar at hold"
  }
  foreach kind {data scan} {
    if {![llength $paths($kind)]} {
      continue
    }
    set paths($kind) [lsort -real -decreasing -index 0 $paths($kind)]
    lassign [lindex $paths($kind) 0] skew launch endpoint timer
    set over [llength [lmap path $paths($kind) { expr {[lindex $path 0] > $skew_bar ? 1 : [continue]} }]]
    set under [llength [lmap path $paths($kind) { expr {[lindex $path 0] < -$skew_bar ? 1 : [continue]} }]]
    puts [format "%-8s %s on %d register paths into %s pins at %s: worst %+.1f ps, %s to %s (the timer's skew of that path, with derates, CRPR and clock uncertainty, %+.1f ps); %d paths above +%s ps, %d below -%s ps; %s" \
      $clock $side [llength $paths($kind)] [expr {$kind eq "data" ? "data" : "scan input"}] $corner \
      $skew $launch $endpoint $timer $over $skew_bar $under $skew_bar \
      [expr {$kind eq "data" ? $judged : "informative, scan shift runs at 10 ns"}]]
    if {$delay eq "max" && $kind eq "data" && $over} {
      set items {}
      foreach path $paths(data) {
        lassign $path skew launch endpoint timer
        if {$skew > $skew_bar} {
          lappend items [format "%s to %s: %+.1f ps" $launch $endpoint $skew]
        }
      }
      fault_list "clock $clock register skew: $over of [llength $paths(data)] register paths have a launch clock more than $skew_bar ps later than the capture clock at $corner, worst [format %+.1f [lindex $paths(data) 0 0]] ps" $items
    }
  }
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The registers at the far end of each port's paths, grouped by port name
proc port_registers {patterns} {
  set groups {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      fault "no port matches $pattern"
      continue
    }
    foreach port $ports {
      set group [regsub {\[\d+\]$} [get_full_name $port] ""]
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_full_name [get_property $pin instance]]
        if {[dict exists $::register_of $inst]} {
          dict set groups $group [dict get $::register_of $inst] 1
        }
      }
    }
  }
  return $groups
}

puts ""
puts [format "%-8s %-12s %9s %8s %8s %8s  %s" clock ports registers "min ps" "mean ps" "max ps" \
  "offset from the clock's mean register arrival"]
proc port_rows {groups judged} {
  set off {}
  foreach group [lsort [dict keys $groups]] {
    set by_clock {}
    foreach name [dict keys [dict get $groups $group]] {
      dict lappend by_clock [dict get $::sinks $name clock] $name
    }
    dict for {clock names} $by_clock {
      if {![info exists ::mean($clock)]} {
        continue
      }
      set offsets [lmap name $names { expr {[dict get $::sinks $name mid] - $::mean($clock)} }]
      puts [format "%-8s %-12s %9d %+8.1f %+8.1f %+8.1f  %s" $clock $group [llength $names] \
        [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets] \
        [expr {$judged ? "bar $::port_bar ps (specification 8.2)" : "informative, budgets in scan shift only"}]]
      foreach name $names offset $offsets {
        if {$judged && abs($offset) > $::port_bar} {
          dict set off $name [list $offset $group $clock]
        }
      }
    }
  }
  return $off
}

set port_groups [port_registers $::env(CHECK_PORT_GROUPS)]
foreach pattern $::env(CHECK_PORT_GROUPS) {
  set found 0
  foreach group [dict keys $port_groups] {
    if {[string match $pattern $group]} {
      set found 1
    }
  }
  if {!$found} {
    fault "the ports $pattern reach no register"
  }
}
set off [port_rows $port_groups 1]
port_rows [port_registers $::env(CHECK_SCAN_PORTS)] 0
if {[dict size $off]} {
  set items {}
  dict for {name item} $off {
    lassign $item offset group clock
    lappend items [list $offset [format "%s (%s, %s): %+.1f ps from the mean %.1f ps" $name $group $clock $offset $mean($clock)]]
  }
  set items [lsort -real -decreasing -index 0 [lmap item $items { list [expr {abs([lindex $item 0])}] [lindex $item 1] }]]
  fault_list "port registers: [dict size $off] are clocked more than $port_bar ps from their clock's mean arrival at $corner" \
    [lmap item $items {lindex $item 1}]
}

# Registers of the wide ports take their clock from the ungated tree.
set gated {}
dict for {group names} $port_groups {
  if {$group ni $::env(CHECK_UNGATED_PORTS)} {
    continue
  }
  foreach name [dict keys $names] {
    set gates [dict get $sinks $name gates]
    if {[llength $gates]} {
      lappend gated "$name ($group) behind [lindex $gates end]"
    }
  }
}
if {[llength $gated]} {
  fault_list "port registers: [llength $gated] registers of [join $::env(CHECK_UNGATED_PORTS) {, }] take their clock from a clock gate (specification 8.2)" [lsort -unique $gated]
}

# ---------------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------------

# The lead is the clock's mean early arrival at the registers less the
# gate's early arrival at its clock pin. The launch lead takes instead the
# earliest register that launches into the macro, and is informative.
puts ""
puts [format "%-8s %-56s %8s %8s  %s" clock "SRAM gate" "lead ps" "launch" "tap"]
foreach clock $measured {
  set short {}
  set leads {}
  foreach name [lsort [sinks_of $clock sram_gate]] {
    set gate [dict get $sinks $name inst]
    set loads [expr {[dict exists $behind [cell_of $name]] ? [dict get $behind [cell_of $name]] : {}}]
    set macros {}
    foreach other $loads {
      if {[dict get $sinks $other class] eq "sram"} {
        lappend macros $other
      }
    }
    if {[llength $loads] != 1} {
      fault "SRAM gate $name drives [llength $loads] sinks ([join [lrange $loads 0 3] {, }]), not the one SRAM clock pin of its own"
    }

    # its tap
    set clock_net [[$gate findITerm CLK] getNet]
    set tap [driver_of $clock_net]
    set tap_name [expr {$tap eq "NULL" ? "none" : [string map {\\ {}} [$tap getName]]}]
    if {$tap eq "NULL" || ![is_through [$tap getMaster]] || ![string match $::env(CHECK_SRAM_TAP) $tap_name]} {
      fault "SRAM gate $name takes its clock from $tap_name, not from a tap $::env(CHECK_SRAM_TAP) (specification 8.3)"
    }

    set lead [expr {$early_mean($clock) - [dict get $sinks $name early]}]
    set launches {}
    set inputs {}
    foreach macro $macros {
      foreach iterm [[dict get $sinks $macro inst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [sta::db_to_sta_pin $iterm]
          if {![get_property $pin is_register_clock]} {
            lappend inputs $pin
          }
        }
      }
    }
    if {[llength $inputs]} {
      foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set inst [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
        if {[dict exists $register_of $inst]} {
          lappend launches [dict get $sinks [dict get $register_of $inst] early]
        }
      }
    }
    set launch "-"
    if {[llength $launches]} {
      set launch [format %.1f [expr {[tcl::mathfunc::min {*}$launches] - [dict get $sinks $name early]}]]
    }
    set excepted [string match $::env(CHECK_SRAM_SHORT) [cell_of $name]]
    set note [expr {$excepted ? "8.3 exception" : ""}]
    if {$corner eq "ff" && $excepted} {
      set slack ""
      if {[llength $inputs]} {
        foreach end [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1] {
          set value [ps [$end slack]]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
      }
      if {$slack eq ""} {
        fault "SRAM gate $name: no timed hold path into its macro"
        set note "8.3 exception, no hold path"
      } else {
        set note [format "8.3 exception, hold at the macro inputs %+.1f ps" $slack]
        if {$slack < 0} {
          fault [format "SRAM gate %s leads by %.1f ps, and hold at its macro inputs misses by %.1f ps (specification 8.3 has hold buffers make up the lead)" $name $lead $slack]
        }
      }
    } elseif {$corner eq "ff" && $lead < $lead_bar} {
      lappend short [format "%s: %.1f ps" $name $lead]
    }
    lappend leads $lead
    puts [format "%-8s %-56s %8.1f %8s  %s%s" $clock $name $lead $launch $tap_name [expr {$note eq "" ? "" : ", $note"}]]
  }
  if {[llength $leads]} {
    set nominal [expr {$corner eq "ff" ? "bar $lead_bar ps at FF" : "informative, about $::env(CHECK_SRAM_SS_RATIO) times the FF lead at SS"}]
    puts [format "%-8s SRAM gates lead the registers' mean early arrival by %.1f to %.1f ps at %s, %s (specification 8.3)" \
      $clock [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $corner $nominal]
  }
  if {[llength $short]} {
    fault_list "clock $clock SRAM gates: [llength $short] lead the registers by less than $lead_bar ps of early arrival at FF" $short
  }
}

# ---------------------------------------------------------------------------
# Clock gates ahead of their registers
# ---------------------------------------------------------------------------

puts ""
foreach clock $measured {
  set leads {}
  set empty {}
  foreach name [sinks_of $clock gate] {
    set gate [cell_of $name]
    set times {}
    if {[dict exists $behind $gate]} {
      foreach other [dict get $behind $gate] {
        if {[dict get $sinks $other class] eq "register"} {
          lappend times [dict get $sinks $other mid]
        }
      }
    }
    if {![llength $times]} {
      lappend empty $name
      continue
    }
    lappend leads [list [expr {[mean $times] - [dict get $sinks $name mid]}] $name]
  }
  if {![llength $leads]} {
    puts "$clock    no clock gate with registers behind it"
    continue
  }
  set leads [lsort -real -index 0 $leads]
  puts [format "%-8s clock gates lead the mean arrival of their registers by %.1f ps (%s) to %.1f ps (%s), mean %.1f ps, over %d gates at %s; informative, about %s ps (specification 8.1)" \
    $clock [lindex $leads 0 0] [lindex $leads 0 1] [lindex $leads end 0] [lindex $leads end 1] \
    [mean [lmap item $leads {lindex $item 0}]] [llength $leads] $corner $::env(CHECK_GATE_LEAD_PS)]
  if {[llength $empty]} {
    puts "$clock    [llength $empty] clock gates have no register behind them: [join [lrange $empty 0 4] {, }]"
  }
}

puts ""
foreach text $faults {
  puts "FAIL: $text"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS: clock sinks of [join $measured {, }] within every bar at $corner"
