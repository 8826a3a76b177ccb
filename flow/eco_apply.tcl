# ============================================================================
# eco_apply.tcl  Apply a functional patch to the loaded database
# ============================================================================
# Takes patch_cells, patch_flops, patch_ends and patch_retired from the file
# that flow/eco_patch.py writes. Fills patch_added, patch_removed,
# patch_stitched and patch_unstitched with what it did.

set block [ord::get_db_block]
set db    [ord::get_db]
set patch_added   {}
set patch_removed {}
set patch_stitched {}
set patch_unstitched {}

# Names with brackets are stored escaped, as the netlist reader does.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc patch_net {entry} {
    lassign $entry kind name
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$kind eq "start"} {
        if {$net eq "NULL"} {
            error "patch: start net $name is missing"
        }
        return $net
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $name]]
    }
    return $net
}

proc patch_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "patch: no master $name"
    }
    return $master
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Cells and registers
# ----------------------------------------------------------------------------

foreach cell $patch_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [patch_master $master] [escaped $name]]
    foreach {pin entry} $pins {
        connect_pin $inst $pin [patch_net $entry]
    }
    lappend patch_added $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop $patch_flops {
    lassign $flop name master gate gate_pin pins
    if {[$block findInst $name] ne "NULL"} {
        error "patch: register $name is in the start already"
    }
    set inst [odb::dbInst_create $block [patch_master $master] [escaped $name]]
    foreach {pin entry} $pins {
        connect_pin $inst $pin [patch_net $entry]
    }
    lappend patch_added $inst
    lappend new_flops [list $inst $gate $gate_pin]
}

set released_nets {}
foreach end $patch_ends {
    lassign $end name pin entry kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: end point $name is missing"
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
        lappend released_nets [$old getName]
    }
    connect_pin $inst $pin [patch_net $entry]
}

# A retired register hands its scan input to the register that shifted from
# it, and its output joins the released nets, so that the sweep takes it
# once the cells that read it are gone
set retired {}
foreach name $patch_retired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: retired register $name is missing"
    }
    set scan_in [[$inst findITerm SI] getNet]
    set output  [[$inst findITerm QN] getNet]
    if {$scan_in eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        error "patch: retired register $name is not inside a scan chain"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
            connect_pin $next SI $scan_in
            lappend patch_unstitched [list $name [$next getName]]
        }
    }
    dict set retired $name 1
    lappend released_nets [$output getName]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A start cell none of whose outputs is read any longer is removed, and so
# on back through the cones that the end points no longer read. Cells that
# were unread in the start already are left alone.
proc output_read {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set added_names {}
foreach inst $patch_added {
    dict set added_names [$inst getName] 1
}
set work $released_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} continue
    set inst [net_driver $net]
    if {$inst eq "" || [dict exists $added_names [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set read 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr read [output_read $iterm]
        }
    }
    if {$read > 0} continue
    if {[regexp {^(ICG|SDFH|DFF)} [$master getName]] && ![dict exists $retired [$inst getName]]} {
        error "patch: [$inst getName] ([$master getName]) would be swept; registers and gates are kept"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs [$iterm getNet]
        } else {
            lappend work [[$iterm getNet] getName]
        }
    }
    lappend patch_removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells it shares nets
# with; the legaliser then finds it a free site nearby.
proc neighbour_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            if {[[$neighbour getMaster] isBlock]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $patch_added {
        set centre [neighbour_centre $inst]
        if {$centre eq {}} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
foreach inst $patch_added {
    if {![$inst isPlaced]} {
        error "patch: [$inst getName] has no placed neighbour"
    }
}

# ----------------------------------------------------------------------------
# Clocks and scan
# ----------------------------------------------------------------------------

# Registers on a clock net through the tree's buffers and inverters, which
# stops at clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach entry $new_flops {
    lassign $entry inst gate gate_pin
    if {$gate eq "port"} {
        set clock_net [[$block findBTerm $gate_pin] getNet]
    } else {
        set gate_inst [$block findInst $gate]
        if {$gate_inst eq "NULL"} {
            error "patch: clock gate $gate of [$inst getName] is not in the start"
        }
        set clock_net [[$gate_inst findITerm $gate_pin] getNet]
    }
    set nearest ""
    foreach sink [clock_sinks $clock_net] {
        if {$sink eq $inst} continue
        if {$nearest eq "" || [distance $sink $inst] < [distance $nearest $inst]} {
            set nearest $sink
        }
    }
    if {$nearest eq ""} {
        error "patch: clock $gate $gate_pin drives no scan register to join"
    }

    # The new register takes the clock net of its nearest neighbour on the
    # same gate or the same ungated clock, and the scan chain place just
    # ahead of it.
    connect_pin $inst CLK [[$nearest findITerm CLK] getNet]
    set scan_in [[$nearest findITerm SI] getNet]
    if {$scan_in eq "NULL"} {
        error "patch: [$nearest getName] is on no scan chain"
    }
    connect_pin $inst SI $scan_in
    connect_pin $inst SE [[$nearest findITerm SE] getNet]
    connect_pin $nearest SI [[$inst findITerm QN] getNet]
    lappend patch_stitched [list [$inst getName] [$nearest getName]]
}

puts "patch: [llength $patch_added] cells added, [llength $patch_removed] removed,\
      [llength $patch_stitched] registers stitched, [llength $patch_unstitched] retired"
