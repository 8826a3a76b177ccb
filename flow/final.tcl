# ============================================================================
# final.tcl  Fill, netlist, parasitics and constraints of the routed block
# ============================================================================

source flow/lib.tcl

load_stage patch
set_layer_parasitics
set ::clock_tree_built 1
source $::env(SDC_FILE)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and DEF are written ahead of extraction.
save_stage
write_verilog $stage_dir/csu.v
write_sdc $stage_dir/csu.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/csu.spef
read_spef $stage_dir/csu.spef

report_stage [list drc_markers [drc_count $flow_dir/patch/drc.rpt]]
