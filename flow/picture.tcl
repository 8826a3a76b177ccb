# ============================================================================
# picture.tcl  Layout picture of a placed or routed stage
# ============================================================================

set stage $::env(PICTURE_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/$stage/csu.def

file mkdir $::env(FLOW_DIR)/pictures
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_DIR)/pictures/csu_$stage.png
