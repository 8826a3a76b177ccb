# ============================================================================
# patch.tcl  Functional ECO on the routed start database
# ============================================================================
# Loads the start, applies the patch of flow/eco_patch.py with the start
# cells locked, lets the layout tool place the new cells and route the
# changed nets (follow_edits), and repairs every path that misses with the
# routed-repair command. This script uses the layout tool's own commands,
# so it stands with the tools rather than in flow/.

source flow/lib.tcl

load_stage start
set_layer_parasitics
set ::clock_tree_built 1
load_constraints
set_dont_use_cells

set block   [ord::get_db_block]
set eco_drc $stage_dir/drc.rpt
file delete -force $eco_drc
set extract_args [list -exact -ext_model_file $::env(RCX_RULES)]

# Fill comes out, to be placed again in the final stage; the start cells
# are locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
puts "patch: [llength $locked] start cells locked"

follow_edits
source $::env(PATCH_TCL)
source flow/eco_apply.tcl
set added_names [lmap inst $patch_added {$inst getName}]

# The record row moves east of the triangle row; its nets are routed again
# with the patch
source flow/eco_pins.tcl

# Named edits of start cells, placed and routed with the patch and repaired
# with it, each with its reason
if {[info exists ::env(PATCH_EDITS)] && $::env(PATCH_EDITS) ne ""} {
    source $::env(PATCH_EDITS)
}
set result [follow_edits -detailed -route_args [list -output_drc $eco_drc] -extract_args $extract_args]
puts "patch: placed and routed, $result"

# The port budgets are read again on the extracted clock wires, so that
# their reference register is the one that sign-off finds.
load_constraints $::env(ECO_PORT_MARGIN)

# Port buffers and tie cells stay as they are. The repair would otherwise
# give each SRAM data pin held at a constant a tie cell of its own beside
# the locked ones, which the start's timing does not call for.
set port_buffers [port_buffers]
set tie_cells [get_cells -filter "ref_name =~ TIE*"]
set_dont_touch $port_buffers
set_dont_touch $tie_cells
repair_routed_timing {*}$::env(ECO_OPTIONS) \
    -rounds       $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -hold_args    $::env(LAYOUT_HOLD_ARGS) \
    -extract_args $extract_args \
    -route_args   [list -output_drc $eco_drc]
unset_dont_touch $port_buffers
unset_dont_touch $tie_cells

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Record of the patch
set channel [open $stage_dir/patch_cells.txt w]
foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $channel [format "gone     %s" $name]
        continue
    }
    lassign [$inst getLocation] x y
    puts $channel [format "added    %-60s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach entry $patch_removed {
    puts $channel [format "removed  %-60s %s" {*}$entry]
}
foreach entry $patch_stitched {
    puts $channel [format "stitched %-60s ahead of %s" {*}$entry]
}
foreach entry $patch_unstitched {
    puts $channel [format "retired  %-60s chain goes on at %s" {*}$entry]
}
foreach port $pins_changed {
    set box [[$block findBTerm $port] getBBox]
    puts $channel [format "pin      %-60s %8.3f" $port [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
}
close $channel

load_constraints
check_antennas -report_file $stage_dir/antenna.rpt
check_placement

extract_parasitics -for_timing {*}$extract_args
set markers [drc_count $eco_drc]
report_stage [list drc_markers $markers]
save_stage

if {$markers > 0} {
    error "patch: $markers router markers left, see $eco_drc"
}
