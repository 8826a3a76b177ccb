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

# A tap sits by its level's driver, which can be far from the gate: in run
# 12 one sat 257 um away, and its wire gave the gate's clock pin 0.350 ns of
# slew at SS against the 0.32 ns limit, and 11 ps less lead at FF than the
# placement estimate. A tap net longer than SRAM_CLOCK_TAP_REACH gets
# repeaters evenly along the way, each outside the macros, so that no piece
# of the wire is longer than the reach.
set macro_boxes {}
foreach inst [macro_instances fake*] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc outside_macros {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
        set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
        set best [lindex [lsort -real -index 0 [lmap move $moves {
            list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
        }]] 0]
        lassign $best - x y
    }
    list $x $y
}
set repeater_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_REPEATER)]
set reach [expr {round($::env(SRAM_CLOCK_TAP_REACH) * $unit)}]
set repeaters 0
foreach {gate start} $advanced {
    set clock_pin [$gate findITerm CLK]
    set tap_net [$clock_pin getNet]
    set tap [[net_driver $tap_net] getInst]
    lassign [$tap getLocation] x0 y0
    lassign [$gate getLocation] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {int(ceil(double($length) / $reach))}]
    set net $tap_net
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set x [expr {round($x0 + ($x1 - $x0) * double($piece) / $pieces)}]
        set y [expr {round($y0 + ($y1 - $y0) * double($piece) / $pieces)}]
        lassign [outside_macros $x $y $macro_boxes [expr {round(2.0 * $unit)}]] x y
        set name "[$tap getName]_r$piece"
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set next [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
        $next setSigType CLOCK
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $next
        $clock_pin disconnect
        $clock_pin connect $next
        set net $next
        incr repeaters
    }
}
puts "sram clock repeaters: $repeaters"
detailed_placement
estimate_parasitics -placement

# The tap of a gate: the driver of its clock, behind any repeaters
proc sram_tap {gate} {
    set tap [[net_driver [[$gate findITerm CLK] getNet]] getInst]
    while {[regexp {_r\d+$} [$tap getName]]} {
        set tap [[net_driver [[$tap findITerm A] getNet]] getInst]
    }
    return $tap
}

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
        set tap [sram_tap $gate]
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
    set tap [sram_tap $gate]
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
