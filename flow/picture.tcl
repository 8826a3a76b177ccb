# ============================================================================
# picture.tcl  Layout picture of the routed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/patch/csu.def
file mkdir $::env(FLOW_DIR)/pictures
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/pictures/csu_routed.png
