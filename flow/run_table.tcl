# ============================================================================
# run_table.tcl  Append the figures of a flow run to runs.csv
# ============================================================================
# tclsh flow/run_table.tcl FLOW_DIR CSV RUN_NAME

lassign $argv flow_dir table run_name

proc read_figures {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

set reached ""
foreach stage {floorplan place cts route eco patch} {
    if {[file exists $flow_dir/$stage/figures.txt]} {
        set reached $stage
        set figures [read_figures $flow_dir/$stage/figures.txt]
    }
}
if {$reached eq ""} {
    puts stderr "run_table: no stage has figures in $flow_dir"
    exit 1
}

# Global-route overflow against the real track capacity. The router counts
# edges over the adjusted capacity and says whether they still had tracks.
set overflow -
if {[file exists $flow_dir/route/route.log]} {
    set channel [open $flow_dir/route/route.log]
    foreach line [split [read $channel] \n] {
        if {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks(.*)} $line -> tracks rest]} {
            set overflow [expr {[string match "*all have free tracks*" $rest] ? 0 : $tracks}]
        }
    }
    close $channel
}

set commit [string trim [exec git rev-parse --short HEAD]]
set row [list $run_name $commit $reached \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
    $overflow [expr {[dict exists $figures drc_markers] ? [dict get $figures drc_markers] : "-"}] \
    [dict get $figures cells] [dict get $figures cell_area]]

if {![file exists $table]} {
    set channel [open $table w]
    puts $channel "run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2"
    close $channel
}
set channel [open $table a]
puts $channel [join $row ,]
close $channel
puts [join $row ,]
