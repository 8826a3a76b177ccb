# ============================================================================
# views.tcl  Abstract LEF, Liberty view and clock arrivals of one corner
# ============================================================================
# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output.
#
# Two passes a corner, each a session of its own (VIEW_PASS):
#   driver  the views, and the clock arrivals with the specification's driver
#           on every port, clock ports too, as sign-off and the hand-off SDCs
#           count them ("arrival" lines of ports_CORNER.txt);
#   pin     the clock arrivals counted from the clock pins ("pin_arrival"
#           lines, appended). The driver stays on the data ports; on the clock
#           ports it gives way to the slew that it gave in the driver pass.
#           A driving cell adds its own delay into the pin's load to every
#           arrival behind the pin, which the integrating level's tree counts
#           in its own arrival at the pin. The Liberty arcs are tables over
#           the pin's slew and carry no driver either way (runs/09 records
#           both passes' figures and views).

source flow/lib.tcl

set corner $::env(VIEW_CORNER)
set pass   $::env(VIEW_PASS)
if {$pass ni {driver pin}} {
    error "views: VIEW_PASS is '$pass', not driver or pin"
}

# The TT corner gives clock arrivals and port slews only, for the hand-off
# figures, so it reads the platform's typical cells beside the SRAM views.
if {$corner eq "tt"} {
    load_lefs
    foreach liberty [concat $::env(TYPICAL_LIBERTY) $::env(MACRO_LIBERTY)] {
        read_liberty $liberty
    }
    read_db $flow_dir/final/csu.odb
} else {
    load_stage final $corner
}
set_layer_parasitics

# The port drivers and loads are the specification's. The driver is named by
# cell alone, so that it resolves to the one corner loaded.
set ::clock_tree_built 1
if {$pass eq "pin"} {
    # Clock slews of the driver pass
    set clock_slews {}
    set channel [open $stage_dir/ports_$corner.txt]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "slew" && [lindex $line 1] in {clk clk_reg}} {
            dict set clock_slews [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $channel
    if {[dict size $clock_slews] != 2} {
        error "views: $stage_dir/ports_$corner.txt has no slew of clk and clk_reg"
    }
    # The constraints' driving cell reaches the data ports only.
    rename set_driving_cell views_set_driving_cell
    set ::views_clock_drivers 0
    proc set_driving_cell {args} {
        set ports [lindex $args end]
        set clocks [get_ports {clk clk_reg}]
        set data [delete_from_list $ports $clocks]
        incr ::views_clock_drivers [expr {[llength $ports] - [llength $data]}]
        if {[llength $data]} {
            views_set_driving_cell {*}[lrange $args 0 end-1] $data
        }
    }
    source $::env(SDC_FILE)
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    if {$::views_clock_drivers != 2} {
        error "views: the constraints drive $::views_clock_drivers clock ports, not clk and clk_reg"
    }
    dict for {clock slews} $clock_slews {
        lassign $slews slew_min slew_max
        set_input_transition -min $slew_min [get_ports $clock]
        set_input_transition -max $slew_max [get_ports $clock]
    }
} else {
    source $::env(SDC_FILE)
}
read_spef $flow_dir/final/csu.spef

if {$pass eq "pin"} {
    set channel [open $stage_dir/ports_$corner.txt a]
    foreach clock {clk clk_reg} {
        set port [get_ports $clock]
        set slews [list [get_property $port slew_min] [get_property $port slew_max]]
        foreach want [dict get $clock_slews $clock] got $slews {
            if {abs($want - $got) > 0.01} {
                error "views: $clock has a slew of $got at its pin, not the driver pass's $want"
            }
        }
        set mean [mean_clock_arrival $clock]
        set reference [lindex [at_mean_arrival $clock] 3]
        puts $channel [format "pin_arrival %-8s mean %.2f early %.2f late %.2f reference %s" $clock $mean \
            [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
            [get_full_name $reference]]
    }
    close $channel
    exit
}

if {$corner ne "tt"} {
    write_timing_model -library_name csu_$corner $stage_dir/csu_$corner.lib
}
if {$corner eq "ss"} {
    write_abstract_lef $stage_dir/csu.lef
}

# ----------------------------------------------------------------------------
# Clock arrivals and port slews
# ----------------------------------------------------------------------------

# The reference register is chosen again now that the extracted wires are
# read, as sign-off does; the one chosen while the constraints were read
# stood on estimated wires.
set channel [open $stage_dir/ports_$corner.txt w]
puts $channel "corner $corner"
foreach clock {clk clk_reg} {
    set mean [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] 3]
    puts $channel [format "arrival %-8s mean %.2f early %.2f late %.2f reference %s" $clock $mean \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
        [get_full_name $reference]]
}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    puts $channel [format "slew %s %.2f %.2f" [get_full_name $port] \
        [get_property $port slew_min] [get_property $port slew_max]]
}
close $channel
