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

# Each SRAM has a clock gate of its own, which is moved beside the macro's
# clock pin and given a stronger size, so that it drives no long wire into
# the 25 fF pin. The macros then stay on their gates while the tree is built
# and are balanced as gated sinks of the register tree. Taken off during the
# build instead, the childless gates were padded with delay buffers and the
# SRAMs came 285 ps after their registers (runs/02_first_layout.rst).
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [macro_instances fake*] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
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

clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    {*}$::env(LAYOUT_CTS_ARGS)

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
