# ============================================================================
# route.tcl  Global and detailed routing
# ============================================================================

source flow/lib.tcl

load_stage cts
set_layer_parasitics
set ::clock_tree_built 1
load_constraints
set_dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_setup $::env(SETUP_SLACK_MARGIN)
# Global-route estimates foretell hold no better than the tree's, and the
# ECO stage repairs hold on extracted wires. With ROUTE_HOLD_REPAIR 0 hold is
# left to the ECO stage alone; with 1, misses beyond ROUTE_HOLD_MARGIN are
# mended here as well.
if {$::env(ROUTE_HOLD_REPAIR)} {
  repair_hold $::env(ROUTE_HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

check_antennas -report_file $stage_dir/antenna.rpt
check_placement

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set markers [drc_count $stage_dir/drc.rpt]
report_stage [list drc_markers $markers]
save_stage

# A routed block with router markers is no result for the later stages.
if {$markers > 0} {
    error "route: $markers router markers left, see $stage_dir/drc.rpt"
}
