# ============================================================================
# hold_recovery.tcl  Delay cells the extracted wires do not need
# ============================================================================

# Hold repair behind the tree works on placement estimates, and the routed
# wires leave many of its delay cells with hold slack to spare. A hold
# buffer can go where the hold slack behind it, less its own delay,
# stays above the margin and a guard for the rerouted wire. Removing one
# cell of a chain takes its delay from every end behind it, so each chain
# gives up at most one cell a pass.

proc hold_buffer_chains {pattern} {
    set chain_of [dict create]
    set members [dict create]
    set next 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set joined {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $chain_of $name]} {
                    lappend joined [dict get $chain_of $name]
                }
            }
        }
        set joined [lsort -unique -integer $joined]
        if {[llength $joined] == 0} {
            set chain [incr next]
            dict set members $chain {}
        } else {
            set chain [lindex $joined 0]
            foreach other [lrange $joined 1 end] {
                foreach name [dict get $members $other] {
                    dict set chain_of $name $chain
                    dict lappend members $chain $name
                }
                dict unset members $other
            }
        }
        dict set chain_of [$inst getName] $chain
        dict lappend members $chain [$inst getName]
    }
    return [dict values $members]
}

# Early delay of a buffer, the worse of its edges: at FF from the early
# arrivals, at SS from the late ones, which bound its early delay there
proc hold_buffer_delay {name kind} {
    set input  [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
        set value [expr {[get_property $output arrival_${kind}_$edge] - [get_property $input arrival_${kind}_$edge]}]
        if {$value > $delay} {
            set delay $value
        }
    }
    return $delay
}

# Worst hold slack through a pin at one corner
proc hold_corner_slack {pin corner} {
    set ends [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The hold slack left behind a buffer without it, at the worse of FF and SS
proc hold_buffer_spare {name} {
    set output [get_pins $name/Y]
    set fast [hold_corner_slack $output ff]
    set slow [hold_corner_slack $output ss]
    if {$fast eq "" || $slow eq ""} {
        return ""
    }
    set fast [expr {$fast - [hold_buffer_delay $name min]}]
    set slow [expr {$slow - [hold_buffer_delay $name max]}]
    return [expr {min($fast, $slow)}]
}

proc hold_recovery_candidates {pattern margin guard} {
    set chosen {}
    foreach chain [hold_buffer_chains $pattern] {
        set best ""
        set best_spare 0.0
        foreach name $chain {
            set slack [get_property [get_pins $name/Y] slack_min]
            if {$slack eq "" || $slack eq "INF" || $slack - [hold_buffer_delay $name min] < $margin + $guard} continue
            set spare [hold_buffer_spare $name]
            if {$spare eq ""} continue
            set spare [expr {$spare - $margin - $guard}]
            if {$spare >= 0.0 && ($best eq "" || $spare > $best_spare)} {
                set best $name
                set best_spare $spare
            }
        }
        if {$best ne ""} {
            lappend chosen $best
        }
    }
    return $chosen
}
