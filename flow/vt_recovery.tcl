# ============================================================================
# vt_recovery.tcl  LVT cells with slack back to RVT
# ============================================================================

# The LVT and RVT cells of the kit share their outlines and pins, so a swap
# needs no placement or routing. The LVT cells above the slack threshold are
# swapped in batches, the most slack first. A batch stays where no worst or
# total negative slack of setup or hold gets worse, with the margins laid on
# the uncertainties; else it is halved and each half tried again. The clock
# network keeps its LVT cells, since the hold repair was made against its
# delays.

proc recovery_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recovery_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
        return ""
    }
    return [[ord::get_db] findMaster $twin]
}

proc recovery_candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {![string match *_ASAP7_75t_L [$master getName]]} continue
        if {[string match ICG* [$master getName]]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || [recovery_twin $inst] eq "NULL"} continue
        lappend found $inst
    }
    return $found
}

proc recovery_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc recovery_leakage {} {
    with_output_to_variable text {report_power -corner ss}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage]} {
        error "vt recovery: no total line in report_power"
    }
    return [format %.3f [expr {$leakage * 1e3}]]
}

# The constraints' own uncertainties, on which the margins are laid
proc recovery_uncertainty {kind} {
    set channel [open $::env(SDC_FILE)]
    set text [read $channel]
    close $channel
    if {![regexp "set_clock_uncertainty\\s+-$kind\\s+(\[0-9.\]+)" $text -> value]} {
        error "vt recovery: no $kind uncertainty in $::env(SDC_FILE)"
    }
    return $value
}

proc recovery_state {} {
    list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
         [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]
}

# No worse than the start on slack and total negative slack, counted with
# the margins on top of the uncertainties
proc recovery_holds {start} {
    set tolerance [sta::time_ui_sta 0.01]
    foreach now [recovery_state] was $start {
        if {$now < $was - $tolerance} {
            return 0
        }
    }
    return 1
}

proc recovery_try {insts start} {
    set from [lmap inst $insts {$inst getMaster}]
    foreach inst $insts {
        $inst swapMaster [recovery_twin $inst]
    }
    if {[recovery_holds $start]} {
        return [llength $insts]
    }
    foreach inst $insts master $from {
        $inst swapMaster $master
    }
    if {[llength $insts] == 1} {
        return 0
    }
    set half [expr {[llength $insts] / 2}]
    set kept [recovery_try [lrange $insts 0 [expr {$half - 1}]] $start]
    incr kept [recovery_try [lrange $insts $half end] $start]
    return $kept
}

proc recover_vt {threshold batch setup_margin hold_margin} {
    puts "vt recovery before: [recovery_counts], leakage at SS [recovery_leakage] mW"

    set ranked {}
    foreach inst [recovery_candidates] {
        set slack [recovery_slack $inst slack_max]
        if {$slack >= $threshold} {
            lappend ranked [list $slack $inst]
        }
    }
    set ranked [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}]

    set_clock_uncertainty -setup [expr {[recovery_uncertainty setup] + $setup_margin}] [all_clocks]
    set_clock_uncertainty -hold  [expr {[recovery_uncertainty hold] + $hold_margin}] [all_clocks]
    set start [recovery_state]
    set kept 0
    for {set first 0} {$first < [llength $ranked]} {incr first $batch} {
        set group [lrange $ranked $first [expr {$first + $batch - 1}]]
        set gained [recovery_try $group $start]
        incr kept $gained
        puts [format "vt recovery batch %d: %d tried, %d kept" [expr {$first / $batch}] [llength $group] $gained]
    }
    set_clock_uncertainty -setup [recovery_uncertainty setup] [all_clocks]
    set_clock_uncertainty -hold  [recovery_uncertainty hold] [all_clocks]

    puts [format "vt recovery after: %d of %d swapped, %s, leakage at SS %s mW, setup %.1f ps, hold %.1f ps" \
        $kept [llength $ranked] [recovery_counts] [recovery_leakage] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
