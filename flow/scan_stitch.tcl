# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by placed location
# ============================================================================
# The clk_reg flops form the last chain. The core flops are cut into
# horizontal bands of equal count, one chain a band, and each chain runs
# east along the lower half of its band and back west along the upper half,
# so both of its ends lie near the scan pins on the west edge. Within a band
# the flops of one clock gate follow each other, so few links cross between
# gated branches of the tree, where skew would call for hold buffers. SDFH
# has only QN, so every stage inverts.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# Follows a clock net back through clock gates and buffers to its port.
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set pin [[$input getMTerm] getName]
                if {$pin in {CLK A}} {
                    set source [clock_source [$input getNet]]
                }
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

set core_flops     {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set gate [[[$inst findITerm CLK] getNet] getName]
    switch -- $source {
        clk     { lappend core_flops     [list $inst $x $y $gate] }
        clk_reg { lappend register_flops [list $inst $x $y $gate] }
        default { error "scan: [$inst getName] is clocked from '$source'" }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Orders the flops of each clock gate by x, and the gates by the mean x of
# their flops, east-going in the lower half of the band and west-going in
# the upper half.
proc gate_run {flops direction} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 1]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -$direction -index 1 $members]]
    }
    set order {}
    foreach group [lsort -integer -$direction -index 0 $keyed] {
        lappend order {*}[lindex $group 1]
    }
    return $order
}

proc serpentine {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half  [expr {[llength $flops] / 2}]
    set lower [gate_run [lrange $flops 0 [expr {$half - 1}]] increasing]
    set upper [gate_run [lrange $flops $half end] decreasing]
    return [lmap flop [concat $lower $upper] {lindex $flop 0}]
}

# A chain must not end on a synchroniser's first stage, whose output would
# then reach a port unresolved.
proc settle_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "scan: a chain holds only synchroniser first stages"
    }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

set core_chains [expr {$chains - 1}]
set core_flops  [lsort -integer -index 2 $core_flops]
set band_size   [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    lappend chain_order [settle_chain_end [serpentine $band]]
}
lappend chain_order [settle_chain_end [serpentine $register_flops]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. Those ties and their buffers go.
proc free_scan_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net eq "NULL"} return
    set drivers {}
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength [$old_net getITerms]] == [llength $drivers] && [llength [$old_net getBTerms]] == 0} {
        foreach driver $drivers {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            foreach net $inputs {
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    set tie [[lindex [$net getITerms] 0] getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $net
                    }
                }
            }
        }
        odb::dbNet_destroy $old_net
    }
}

set chain 0
foreach flops $chain_order {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    free_scan_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts [format "scan: chain %2d holds %5d flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
