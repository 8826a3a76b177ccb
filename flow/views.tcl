# ============================================================================
# views.tcl  Abstract LEF, Liberty view and clock arrivals of one corner
# ============================================================================
# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output.

source flow/lib.tcl

set corner $::env(VIEW_CORNER)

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
source $::env(SDC_FILE)
read_spef $flow_dir/final/csu.spef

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
