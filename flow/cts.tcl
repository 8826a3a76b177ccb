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
set sram_gates {}
foreach inst [macro_instances fake*] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {![regexp {^ICGx\d+_ASAP7_75t_([RL])$} [[$gate getMaster] getName] -> vt]} continue
            $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$vt]
            lappend sram_gates $gate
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

# The layout tool's own evening out of the trees (tools/tools.mk)
if {$::env(LAYOUT_TREE_TCL) ne ""} {
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(LAYOUT_TREE_TCL)
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of the register tree
# ----------------------------------------------------------------------------

# The SRAMs ask 50 ps of hold at every input at every corner, which took
# about half of all hold buffers. Each SRAM clock gate is fed instead from a
# tap on a higher level of its branch of the tree: a buffer beside that
# level's driver, so that the long wire to the gate loads the tap and not the
# tree. The level is the lowest whose early arrival at the fast corner leads
# the gate's own by SRAM_CLOCK_ADVANCE plus the tap's delay. The write and
# address registers beside the macros have setup slack to spare, and the
# read paths gain the same time.
proc early_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_min_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP)]
set advanced {}
foreach gate [lsort -unique $sram_gates] {
    set clock_pin [$gate findITerm CLK]
    set start [early_arrival $clock_pin]
    set arrival $start
    set chain {}
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    while {$start - $arrival < $::env(SRAM_CLOCK_ADVANCE) + $::env(SRAM_CLOCK_TAP_DELAY)} {
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set input [[$driver getInst] findITerm A]
        set arrival [early_arrival $input]
        lappend chain $net
        set net [$input getNet]
        set driver [net_driver $net]
        set tap_site [expr {$driver eq "" ? $input : $driver}]
    }
    if {[llength $chain] == 0} continue

    set tap [odb::dbInst_create $block $tap_master "clkbuf_sram_[llength $advanced]"]
    set tap_net [odb::dbNet_create $block "clknet_sram_[llength $advanced]"]
    $tap_net setSigType CLOCK
    lassign [$tap_site getAvgXY] found tap_x tap_y
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $clock_pin disconnect
    $clock_pin connect $tap_net
    foreach dead $chain {
        if {[llength [$dead getITerms]] > 1 || [llength [$dead getBTerms]] > 0} break
        odb::dbInst_destroy [[net_driver $dead] getInst]
        odb::dbNet_destroy $dead
    }
    lappend advanced $gate $start
}
detailed_placement
estimate_parasitics -placement

proc sram_lead {gate start} {
    expr {$start - [early_arrival [$gate findITerm CLK]]}
}

# Taps short of the lead are sized up a step a round. A branch that ends
# too close to the gate keeps its shortfall, and hold repair at the macro
# inputs makes up the rest.
set tap_sizes $::env(SRAM_CLOCK_TAP_SIZES)
foreach round [lrange $tap_sizes 1 end] {
    set resized 0
    foreach {gate start} $advanced {
        if {[sram_lead $gate $start] >= $::env(SRAM_CLOCK_ADVANCE)} continue
        set tap [[net_driver [[$gate findITerm CLK] getNet]] getInst]
        set size [lsearch -exact $tap_sizes [[$tap getMaster] getName]]
        if {$size < 0 || $size + 1 >= [llength $tap_sizes]} continue
        $tap swapMaster [[ord::get_db] findMaster [lindex $tap_sizes [expr {$size + 1}]]]
        incr resized
    }
    if {$resized == 0} break
    detailed_placement
    estimate_parasitics -placement
}

set report {}
foreach {gate start} $advanced {
    set tap [[net_driver [[$gate findITerm CLK] getNet]] getInst]
    lappend report [format "%s %.1f %s" [$gate getName] [sram_lead $gate $start] [[$tap getMaster] getName]]
}
puts "sram clock advance (ps): [join $report {, }]"

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# The port budgets follow the built tree's mean arrival.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup $::env(SETUP_SLACK_MARGIN)
repair_hold  $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
with_output_to_variable skew {report_clock_skew -digits 1}
set channel [open $stage_dir/clocks.rpt w]
puts $channel $skew
close $channel

report_stage
save_stage
