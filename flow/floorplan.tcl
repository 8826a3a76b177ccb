# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps, grid and scan swap
# ============================================================================

source flow/lib.tcl

load_lefs
load_libraries ss
read_verilog $flow_dir/synth/csu.v
link_design $::env(DESIGN_TOP)
load_constraints

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

source flow/units.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# The frozen outline wins; until the RTL is frozen the outline follows the
# netlist's cell area at the utilisation target, macros counted.
if {[file exists flow/outline.tcl]} {
    source flow/outline.tcl
} else {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_height [snap [expr {sqrt($core_target * $::env(CORE_ASPECT_RATIO))}] 2.16]
    set core_width  [snap [expr {$core_height / $::env(CORE_ASPECT_RATIO)}] 0.432]
    set margin $::env(CORE_MARGIN)
    set die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
    set core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
    puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height]
}

set channel [open $stage_dir/outline.tcl w]
puts $channel "set die_area  {$die_area}"
puts $channel "set core_area {$core_area}"
close $channel

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(TRACKS_SCRIPT)

lassign $core_area core_lx core_ly core_ux core_uy

# ----------------------------------------------------------------------------
# Macros, pins, taps and grid
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

# Rows stop two rows short of the macro grid's halo above and below each
# macro, so the last rail still meets a core strap.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   [expr {$::env(MACRO_HALO) + 0.54}] \
    -row_min_width  $::env(MIN_ROW_WIDTH)

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl
global_connect

report_stage
save_stage
