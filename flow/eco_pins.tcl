# ============================================================================
# eco_pins.tcl  Record row moved east of the triangle row
# ============================================================================
# The start placed the record row from the west edge of the cache block,
# which with one lane lies west of the end of the triangle-buffer row, so
# the two groups interleaved. The row is placed again by the rule of
# flow/pins.tcl, from the macros as placed, and the record nets lose their
# wires so that the router connects them to the new pins.

source flow/pin_order.tcl
source flow/pin_rows.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Macro edges as flow/macros.tcl placed them
set buffer_right {}
foreach inst [macro_instances fakeregfile_64x64] {
    set right [[$inst getBBox] xMax]
    if {$buffer_right eq {} || $right > $buffer_right} { set buffer_right $right }
}
set cache_left {}
foreach inst [macro_instances fakeram7_64x256] {
    set left [[$inst getBBox] xMin]
    if {$cache_left eq {} || $left < $cache_left} { set cache_left $left }
}
set buffer_end    [expr {double($buffer_right) / $unit + $::env(BUFFER_CHANNEL)}]
set cache_block_x [expr {double($cache_left) / $unit}]
set core_ux       [expr {double([[$block getCoreArea] xMax]) / $unit}]

# South-edge pins by place, west to east, each with its west neighbour
proc south_edge {} {
    set block [ord::get_db_block]
    set floor [[$block getDieArea] yMin]
    set row {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[llength [$bterm getBPins]] == 0 || [$box yMin] > $floor} continue
        lappend row [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
    set edge {}
    set west {}
    foreach pin [lsort -integer -index 0 $row] {
        lassign $pin x name
        dict set edge $name [list $x $west]
        set west $name
    }
    return $edge
}

set record_ports [expand_order $record_pin_order]
set record_x [record_row_start $cache_block_x $buffer_end]
set edge_before [south_edge]
puts [format "pins: record row from %.3f um (cache block %.3f um, triangle row ends %.3f um)" \
    $record_x $cache_block_x $buffer_end]
place_row $record_ports $::env(SOUTH_PIN_LAYER) south $record_x $core_ux 0.048

# Pins whose place or west neighbour changed, for the record of the patch
set edge_after [south_edge]
set pins_changed {}
dict for {name place} $edge_before {
    if {[dict get $edge_after $name] ne $place} {
        lappend pins_changed $name
    }
}
puts "pins: [llength $pins_changed] south pins changed place or neighbour"

set moved_nets {}
foreach port $record_ports {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend moved_nets [$net getName]
}
puts "pins: [llength $moved_nets] record nets to route again"
