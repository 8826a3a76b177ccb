# ============================================================================
# pins.tcl  Port placement from the bus order
# ============================================================================

source flow/pin_order.tcl

proc expand_order {order} {
    set ports {}
    foreach entry $order {
        if {[llength $entry] == 3} {
            lassign $entry bus first last
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $entry
        }
    }
    return $ports
}

# Spreads ports evenly over a span of an edge, on whole multiples of the
# layer's track pitch.
proc place_row {ports layer edge first last pitch_step} {
    set count [llength $ports]
    set pitch [expr {floor(($last - $first) / $count / $pitch_step) * $pitch_step}]
    if {$pitch < 2 * $pitch_step} {
        error "pins: [llength $ports] ports do not fit between $first and $last um"
    }
    set start [expr {($first + $last - ($count - 1) * $pitch) / 2.0}]
    set position $start
    foreach port $ports {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
            error "pins: no port $port"
        }
        if {$edge eq "south"} {
            set location [list $position 0]
        } else {
            set location [list 0 $position]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set triangle_ports [expand_order $triangle_pin_order]
set record_ports   [expand_order $record_pin_order]
set west_ports     [expand_order $west_pin_order]

set placed [concat $triangle_ports $record_ports $west_ports]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] has no place in the pin order"
    }
}

place_row $triangle_ports $::env(SOUTH_PIN_LAYER) south $buffer_x $buffer_end 0.048
place_row $record_ports   $::env(SOUTH_PIN_LAYER) south $cache_block_x $core_ux 0.048
place_row $west_ports     $::env(WEST_PIN_LAYER)  west  $core_ly $core_uy 0.048
