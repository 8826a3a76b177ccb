# ============================================================================
# place.tcl  Placement with scan stitching
# ============================================================================

source flow/lib.tcl

load_stage floorplan
set_layer_parasitics
load_constraints
set_dont_use_cells
# Delay cells are for hold repair, which starts behind the tree
set_dont_use $::env(HOLD_CELLS)

# ----------------------------------------------------------------------------
# Placement for the chain order
# ----------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

buffer_ports -inputs -outputs -buffer_cell $::env(SCAN_BUFFER)
estimate_parasitics -placement

# scan_en is left free by load_constraints, so it gets its buffer tree here.
repair_design
detailed_placement

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage
