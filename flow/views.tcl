# ============================================================================
# views.tcl  Abstract LEF and Liberty view of one corner
# ============================================================================
# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output. The constraints are the functional ones without the port
# drivers, which the integrating level supplies.

source flow/lib.tcl

set corner $::env(VIEW_CORNER)
load_stage final $corner
set_layer_parasitics
set ::clock_tree_built 1
source $stage_dir/csu_views.sdc
read_spef $flow_dir/final/csu.spef

write_timing_model -library_name csu_$corner $stage_dir/csu_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $stage_dir/csu.lef
}
