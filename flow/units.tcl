# ============================================================================
# units.tcl  Cell count and area of the netlist by unit
# ============================================================================
# A unit is the first level of the instance name (g_lane[0], u_emitter);
# cells that belong to the top module count under csu.

set unit_figures {}
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set unit_name csu
    regexp {^([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit_name
    if {![dict exists $unit_figures $unit_name]} {
        dict set unit_figures $unit_name {cells 0 flops 0 area 0.0 macros 0}
    }
    set row [dict get $unit_figures $unit_name]
    if {[$master isBlock]} {
        dict incr row macros
    } else {
        dict incr row cells
        dict set row area [expr {[dict get $row area] + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isSequential]} {
            dict incr row flops
        }
    }
    dict set unit_figures $unit_name $row
}

set channel [open $stage_dir/units.rpt w]
puts $channel [format "%-16s %8s %8s %10s %6s" unit cells flops "area um2" macros]
set total {cells 0 flops 0 area 0.0 macros 0}
foreach unit_name [lsort -dictionary [dict keys $unit_figures]] {
    set row [dict get $unit_figures $unit_name]
    puts $channel [format "%-16s %8d %8d %10.1f %6d" $unit_name {*}[dict values $row]]
    dict for {key value} $row {
        dict set total $key [expr {[dict get $total $key] + $value}]
    }
}
puts $channel [format "%-16s %8d %8d %10.1f %6d" total {*}[dict values $total]]
close $channel
