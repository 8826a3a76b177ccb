# ============================================================================
# pin_rows.tcl  Port rows along the die edges
# ============================================================================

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

# The record row starts east of the triangle row, so the south edge keeps
# the frozen order with the two groups apart. With one lane the cache block
# begins west of the end of the triangle-buffer row.
proc record_row_start {cache_block_x buffer_end} {
    expr {max($cache_block_x, $buffer_end + $::env(PIN_GROUP_GAP))}
}
