# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================
# Reads the routed block, extracts its wires and repairs the setup and hold
# misses that are left on them: cells are resized or buffered, moved cells
# are legalised, and only the touched nets are routed again. A round that
# costs slack is undone. This script uses the layout tool's routed-repair
# command, so it stands with the tools rather than in flow/.

source flow/lib.tcl

load_stage route
set_layer_parasitics
set ::clock_tree_built 1
load_constraints $::env(ECO_PORT_MARGIN)
set_dont_use_cells

set eco_drc $stage_dir/drc.rpt
file delete -force $eco_drc

# Port buffers stay as they are (flow/lib.tcl, repair_setup).
set port_buffers [port_buffers]
set_dont_touch $port_buffers
repair_routed_timing {*}$::env(ECO_OPTIONS) \
    -rounds       $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -hold_args    $::env(LAYOUT_HOLD_ARGS) \
    -extract_args [list -exact -ext_model_file $::env(RCX_RULES)] \
    -route_args   [list -output_drc $eco_drc]
unset_dont_touch $port_buffers

# Delay cells that the extracted wires do not need come out again
# (flow/hold_recovery.tcl), their nets routed anew by the layout tool, and
# a second repair mends the few ends that the rerouted wires leave short.
extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
source flow/hold_recovery.tcl
for {set pass 1} {$pass <= $::env(HOLD_RECOVERY_PASSES)} {incr pass} {
    set removed [hold_recovery_candidates hold* $::env(ECO_HOLD_MARGIN) $::env(HOLD_RECOVERY_GUARD)]
    if {[llength $removed] == 0} break
    follow_edits
    remove_buffers {*}$removed
    set result [follow_edits -detailed \
        -route_args   [list -output_drc $eco_drc] \
        -extract_args [list -exact -ext_model_file $::env(RCX_RULES)]]
    puts "hold recovery pass $pass: [llength $removed] delay cells out, $result"
}

set port_buffers [port_buffers]
set_dont_touch $port_buffers
repair_routed_timing {*}$::env(ECO_OPTIONS) \
    -rounds       $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -hold_args    $::env(LAYOUT_HOLD_ARGS) \
    -extract_args [list -exact -ext_model_file $::env(RCX_RULES)] \
    -route_args   [list -output_drc $eco_drc]
unset_dont_touch $port_buffers

# LVT cells with slack go back to RVT on the repaired block's extracted
# wires (flow/vt_recovery.tcl). The swaps keep outlines and pins, so nothing
# is routed again.
extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
source flow/vt_recovery.tcl
recover_vt $::env(VT_RECOVERY_THRESHOLD) $::env(VT_RECOVERY_BATCH) \
    $::env(VT_RECOVERY_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# Named edits that the whole sign-off asked for, each with its reason
source $::env(ECO_EDITS)

# Reports go by the budgets themselves
load_constraints

check_antennas -report_file $stage_dir/antenna.rpt
check_placement

extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
set markers [drc_count $eco_drc]
report_stage [list drc_markers $markers]
save_stage

if {$markers > 0} {
    error "eco: $markers router markers left, see $eco_drc"
}
