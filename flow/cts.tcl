# ============================================================================
# cts.tcl  Clock trees and repair at SS and FF
# ============================================================================

source flow/lib.tcl

load_stage place
set_layer_parasitics
load_constraints
set_dont_use_cells

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each SRAM clock gate is moved beside its macro's clock pin and given a
# stronger size, so that the gate drives no long wire into the 25 fF pin.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set macro_clock_pins {}
foreach inst [macro_instances fake*] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins $iterm [$iterm getNet]
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {![regexp {^ICGx\d+_ASAP7_75t_([RL])$} [[$gate getMaster] getName] -> vt]} continue
            $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$vt]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set box [$inst getBBox]
            if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
                set gate_x [expr {$pin_x - round(4.0 * $unit)}]
            } else {
                set gate_x [expr {$pin_x + round(1.0 * $unit)}]
            }
            $gate setLocation $gate_x [expr {$pin_y - round(0.5 * $unit)}]
        }
    }
}
detailed_placement

# The SRAM clock pins come off their gates while the tree is built, so the
# builder makes no tree of their own for them. Hung back on afterwards, they
# are clocked from the register tree through their clock gates.
foreach {iterm net} $macro_clock_pins {
    $iterm disconnect
}

clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW)

foreach {iterm net} $macro_clock_pins {
    $iterm connect $net
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins reconnected"

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# The port budgets follow the built tree's mean arrival.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
with_output_to_variable skew {report_clock_skew -digits 1}
set channel [open $stage_dir/clocks.rpt w]
puts $channel $skew
close $channel

report_stage
save_stage
