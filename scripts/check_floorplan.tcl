# ===========================================================================
# check_floorplan.tcl  Floorplan and scan targets of the placed design
# ===========================================================================

source [file join [file dirname [info script]] netlist_walk.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
  return $::env($name)
}

foreach lef [setting CHECK_LEFS] {
  read_lef $lef
}
read_def [setting CHECK_DEF]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo    [expr {round([setting CHECK_HALO_UM] * $dbu)}]
set channel [expr {round([setting CHECK_CHANNEL_UM] * $dbu)}]
set chains  [setting CHECK_CHAINS]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set tech [ord::get_db_tech]
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach name {CHECK_MIN_LAYER CHECK_MAX_LAYER} {
  set layer [setting $name]
  if {[lsearch -exact $allowed $layer] < 0} {
    fault "routing layer $layer ($name) lies outside M1 to M7"
  }
}
if {[setting CHECK_MAX_LAYER] ne "M7"} {
  fault "signal routing ends on [setting CHECK_MAX_LAYER], not on M7"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0} {
    fault "pin $name is not placed"
    continue
  }
  set side inside
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  }
  set wanted [expr {[regexp {^(tri|rec)_} $name] ? "south" : "west"}]
  if {$side ne $wanted} {
    fault "pin $name lies on the $side side, not on the $wanted side"
  }
}
if {$pins == 0} {
  fault "the design has no signal pins"
}

# ---------------------------------------------------------------------------
# South-edge order
# ---------------------------------------------------------------------------

# West to east: tri_valid, tri_ready, tri_data from bit 0 up, then rec_valid,
# rec_ready, rec_data from bit 0 up, with a gap between the two groups
proc south_rank {name} {
  if {![regexp {^(tri|rec)_(valid|ready|data\[(\d+)\])$} $name -> group field bit]} {
    return {}
  }
  set group [expr {$group eq "tri" ? 0 : 1}]
  switch -- $field {
    valid   { set index 0 }
    ready   { set index 1 }
    default { set index [expr {$bit + 2}] }
  }
  return [list $group $index]
}

set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set rank [south_rank $name]
  if {[regexp {^(tri|rec)_} $name] && $rank eq {}} {
    fault "pin $name has no place in the south-edge order"
    continue
  }
  if {$rank eq {} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] {*}$rank $name]
}

set by_place [lsort -integer -index 0 $south]
set by_order [lsort -command {apply {{a b} {
  expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 2] - [lindex $b 2]}
}}} $south]
set misplaced 0
foreach placed $by_place wanted $by_order {
  if {[lindex $placed 3] ne [lindex $wanted 3]} {
    incr misplaced
    if {$misplaced <= 5} {
      fault "south pin [lindex $placed 3] at [microns [lindex $placed 0]] um stands where the order puts [lindex $wanted 3]"
    }
  }
}
if {$misplaced > 5} {
  fault "[expr {$misplaced - 5}] more south pins out of order"
}

set triangle_east {}
set record_west {}
foreach pin $south {
  lassign $pin x group
  if {$group == 0} {
    if {$triangle_east eq {} || $x > $triangle_east} { set triangle_east $x }
  } elseif {$record_west eq {} || $x < $record_west} {
    set record_west $x
  }
}
if {$triangle_east eq {} || $record_west eq {}} {
  fault "the south edge lacks the triangle or the record pins"
} elseif {$record_west < $triangle_east} {
  fault "record pins start [microns [expr {$triangle_east - $record_west}]] um west of the last triangle pin"
} elseif {$record_west - $triangle_east < round([setting CHECK_PIN_GAP_UM] * $dbu)} {
  fault "record pins start [microns [expr {$record_west - $triangle_east}]] um east of the last triangle pin, less than [setting CHECK_PIN_GAP_UM] um"
}

# ---------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ---------------------------------------------------------------------------

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCoreAutoPlaceable] && ![regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
    lappend cells $inst
  }
}
if {[llength $macros] == 0} {
  fault "the design has no macros"
}

# The gap between two boxes along one axis, where they overlap on the other.
proc facing_gap {box other side} {
  switch $side {
    west  { set overlap [expr {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]}]; set gap [expr {[$box xMin] - [$other xMax]}] }
    east  { set overlap [expr {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]}]; set gap [expr {[$other xMin] - [$box xMax]}] }
    south { set overlap [expr {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]}]; set gap [expr {[$box yMin] - [$other yMax]}] }
    north { set overlap [expr {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]}]; set gap [expr {[$other yMin] - [$box yMax]}] }
  }
  return [expr {$overlap && $gap >= 0 ? $gap : -1}]
}

# The strip of a given depth in front of one side of a box.
proc strip {box side depth} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch $side {
    west  { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east  { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
}

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set keepouts {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    fault "macro $name is not placed"
    continue
  }

  # pin edge: the side that most signal pins touch
  foreach side {west east south north} {
    set touching($side) 0
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $dbu} { incr touching(west) }
    if {[$box xMax] - [$pin xMax] < $dbu} { incr touching(east) }
    if {[$pin yMin] - [$box yMin] < $dbu} { incr touching(south) }
    if {[$box yMax] - [$pin yMax] < $dbu} { incr touching(north) }
  }
  set edge west
  foreach side {east south north} {
    if {$touching($side) > $touching($edge)} {
      set edge $side
    }
  }

  # room for logic in front of the pin edge, and logic placed there
  switch $edge {
    west  { set room [expr {[$box xMin] - [$core xMin]}] }
    east  { set room [expr {[$core xMax] - [$box xMax]}] }
    south { set room [expr {[$box yMin] - [$core yMin]}] }
    north { set room [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other ne $macro} {
      set gap [facing_gap $box [$other getBBox] $edge]
      if {$gap >= 0 && $gap < $room} {
        set room $gap
      }
    }
  }
  set front [strip $box $edge $channel]
  set logic 0
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $front]} {
      incr logic
      break
    }
  }
  if {$room < $channel} {
    fault "macro $name ([$macro getOrient]) faces its pin edge ($edge) to [microns $room] um of room, less than [microns $channel] um"
  } elseif {!$logic} {
    fault "macro $name ([$macro getOrient]) has no logic in front of its pin edge ($edge)"
  }

  # The halo, and beside the macro every stretch of row shorter than a
  # channel, since such rows get no taps. Rows run east-west, so only the
  # west and east gaps cut them short.
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] "$name halo"
  foreach side {west east} {
    switch $side {
      west  { set gap [expr {[$box xMin] - [$core xMin]}] }
      east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    }
    foreach other $macros {
      if {$other ne $macro} {
        set between [facing_gap $box [$other getBBox] $side]
        if {$between >= 0 && $between < $gap} {
          set gap $between
        }
      }
    }
    if {$gap > 0 && $gap < $channel} {
      lappend keepouts [strip $box $side $gap] "$name $side strip of [microns $gap] um"
    }
  }
}

set crowded 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach {rect label} $keepouts {
    if {[overlaps $box $rect]} {
      if {[incr crowded] <= 5} {
        fault "cell [$inst getName] lies in the keep-out: $label"
      }
      break
    }
  }
}
if {$crowded > 5} {
  fault "[expr {$crowded - 5}] more cells lie in macro keep-outs"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Scan inputs and scan outputs reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_through $master] && $pin in {A D}} {
        lappend todo {*}[output_nets $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

# A synchroniser's first stage takes its data from anything but its own stages.
proc first_stage {inst} {
  if {![string match *sync_stage* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    if {[is_flop [$driver getMaster]]} {
      return [expr {![string match *sync_stage* [$driver getName]]}]
    }
    if {![is_through [$driver getMaster]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set flops {}
foreach inst $cells {
  if {[is_flop [$inst getMaster]]} {
    dict set flops [$inst getName] $inst
  }
}

set on_chain {}
set domains_of {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fault "port scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set last ""
  set length 0
  set domains {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]: [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$last ne "" && [first_stage [$block findInst $last]]} {
        fault "chain $chain ends on the synchroniser first stage $last"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fault "chain $chain reaches $name a second time"
      break
    }
    dict set on_chain $name $chain
    dict set domains [lindex [clock_path $object] 0] 1
    set last $name
    incr length
    set net [lindex [output_nets $object] 0]
  }
  dict set domains_of $chain [dict keys $domains]
  puts [format "chain %2d  %5d flops  clocks %s" $chain $length [join [dict keys $domains] ,]]
}

set missing [lmap name [dict keys $flops] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $missing]} {
  fault "[llength $missing] of [dict size $flops] flops are on no chain, such as [lrange $missing 0 2]"
}

set register_chains {}
dict for {chain domains} $domains_of {
  if {"clk_reg" in $domains} {
    lappend register_chains $chain
    if {[llength $domains] > 1} {
      fault "chain $chain mixes clk_reg flops with [join $domains ,]"
    }
  }
}
if {[llength $register_chains] != 1} {
  fault "the clk_reg flops lie on [llength $register_chains] chains, not on one of their own"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "[llength $macros] macros, [dict size $flops] flops, $pins signal pins"
foreach text $faults {
  puts "FAIL: $text"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS: floorplan and scan targets"
