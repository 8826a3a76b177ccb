# ============================================================================
# lib.tcl  Shared procedures of the csu layout flow
# ============================================================================

set_thread_count $::env(THREADS)

set flow_dir  $::env(FLOW_DIR)
set stage_dir $flow_dir/$::env(STAGE)
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Slow and fast corners, each with the macros' typical views.
proc load_libraries {{corners {ss ff}}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [expr {$corner eq "ss" ? $::env(SLOW_LIBERTY) : $::env(FAST_LIBERTY)}]
        foreach liberty [concat $files $::env(MACRO_LIBERTY)] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $liberty
            } else {
                read_liberty $liberty
            }
        }
    }
}

proc load_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
        read_lef $lef
    }
}

proc load_stage {stage {corners {ss ff}}} {
    load_lefs
    load_libraries $corners
    read_db $::flow_dir/$stage/csu.odb
}

# Functional constraints with the scan controls left free, so that repair
# also sees the shift paths (hold between neighbours in a chain). Shift mode
# also times the reset inputs against their clocks' mean arrival, so their
# hold exception is left out here and hold is repaired on them too.
#
# A port margin above 0 adds that much to every maximum port delay, for
# repair on the routed block: sign-off refers the port budgets to the late
# arrival of the register nearest the mean, which its own extraction may put
# later than the flow's choice.
proc load_constraints {{port_margin 0}} {
    set channel [open $::env(SDC_FILE)]
    set text [read $channel]
    close $channel
    set reset_hold {set_false_path -hold -from [get_ports {rst_n rst_reg_n}]}
    if {[string first $reset_hold $text] < 0} {
        error "constraints: no reset hold exception in $::env(SDC_FILE)"
    }
    if {$port_margin > 0} {
        set pattern {(set_(?:input|output)_delay\s+\{\*\}\$\w+\s+-max\s+)([0-9.]+)}
        set count [regexp -all $pattern $text]
        if {$count == 0} {
            error "constraints: no maximum port delay in $::env(SDC_FILE)"
        }
        set text [regsub -all $pattern $text "\\1\[expr {\\2 + $port_margin}\]"]
        puts "constraints: $count maximum port delays $port_margin ps later for repair"
    }
    uplevel #0 [string map [list $reset_hold {}] $text]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_input_delay -min 0 {*}$::core_edge     [get_ports rst_n]
    set_input_delay -min 0 {*}$::register_edge [get_ports rst_reg_n]
}

proc set_layer_parasitics {} {
    source $::env(RC_SCRIPT)
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    # The layout tool's own setting of the wire estimates (tools/tools.mk)
    if {[info exists ::env(LAYOUT_ESTIMATE_TCL)] && $::env(LAYOUT_ESTIMATE_TCL) ne ""} {
        source $::env(LAYOUT_ESTIMATE_TCL)
    }
}

proc set_dont_use_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use $::env(HOLD_CELLS)
}

# Setup repair without the delay cells. Left free, it sizes buffers with
# slack down to them, port buffers among them, which then drive the long
# wires from the block's edge with a slow slew.
proc repair_setup {margin} {
    set_dont_use $::env(HOLD_CELLS)
    repair_timing -setup -setup_margin $margin
    unset_dont_use $::env(HOLD_CELLS)
}

# Hold repair that leaves the port buffers as they are, so that the delay
# goes in beside the registers
proc repair_hold {margin} {
    set buffers [port_buffers]
    set_dont_touch $buffers
    repair_timing -hold -hold_margin $margin {*}$::env(LAYOUT_HOLD_ARGS)
    unset_dont_touch $buffers
}

# Buffers between a port and the logic, the clock roots left out
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend found [[$iterm getInst] getName]
            }
        }
    }
    return [get_cells [lsort -unique $found]]
}

# ----------------------------------------------------------------------------
# Saving and reporting
# ----------------------------------------------------------------------------

proc save_stage {} {
    write_db  $::stage_dir/csu.odb
    write_def $::stage_dir/csu.def
}

proc macro_instances {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Standard-cell count and area, taps and fill left out.
proc cell_figures {} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return [list $count $area]
}

proc core_figures {} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return [list $core_area [expr {100.0 * $used / $core_area}]]
}

# Router markers in a report of detailed_route; no report means none left.
proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# One line of figures a stage, read back by the run table.
proc report_stage {{extra {}}} {
    set report $::stage_dir/report.txt
    lassign [cell_figures] count area
    lassign [core_figures] core_area utilisation
    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    set figures [dict create \
        stage        $::env(STAGE) \
        cells        $count \
        cell_area    [format %.1f $area] \
        core_area    [format %.1f $core_area] \
        utilisation  [format %.1f $utilisation] \
        setup_wns    [format %.1f [sta::time_sta_ui $setup_wns]] \
        setup_tns    [format %.1f [sta::time_sta_ui $setup_tns]] \
        hold_wns     [format %.1f [sta::time_sta_ui $hold_wns]]]
    foreach {key value} $extra {
        dict set figures $key $value
    }
    set channel [open $::stage_dir/figures.txt w]
    dict for {key value} $figures {
        puts $channel [format "%-12s %s" $key $value]
    }
    close $channel

    with_output_to_variable paths {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1}
    with_output_to_variable holds {report_checks -path_delay min -group_path_count 5 -digits 1}
    set channel [open $report w]
    puts $channel $paths
    puts $channel $holds
    close $channel
    puts "figures: $figures"
}
