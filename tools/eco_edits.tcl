# ============================================================================
# eco_edits.tcl  Named edits on the routed block after the timing ECO
# ============================================================================
# Sourced by tools/eco.tcl once the routed repair is done. Each edit answers
# a miss or a thin margin that the whole sign-off run found on the routed
# layout where the layout tool's own extraction reads the path better; the
# reason is given with each. The layout tool's follow_edits places the
# changed cells and routes their nets again, wires and all. An edit whose
# cell is missing or is not of the expected master stops the stage, so an
# edit list never lands silently on another layout.

# Port buffers to resize: instance, expected master, new master, reason.
# None: the port buffers are kept out of hold repair in the tree and ECO
# stages, so no delay cell drives a port's wire any more.
set eco_port_resizes {}

# Other cells to resize: instance, expected master, new master, reason.
set eco_resizes {
    {hold62082 HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
     "the sign-off slack check of flow run 14a read hold at FF from tri_data[227] into u_tri_buffer.in_data[227] 1.65 ps short, where the ECO stage had 5 ps in hand against the port reference that it chose on estimated clock wires"}
    {rebuffer23857 INVx3_ASAP7_75t_R INVx3_ASAP7_75t_L
     "the sign-off slack check of flow run 14a read setup at SS from the slope unit's y[23] into the depth product's exp_0[8] 0.9 ps short, where the ECO stage read +1.6 ps; the launch comes from lane stage 25's gate, which the tree clocks late"}
    {rebuffer23855 INVx2_ASAP7_75t_R INVx2_ASAP7_75t_L
     "the same path as rebuffer23857"}
}

# SRAM clock gates whose tap is sized up here. None: the tree stage sizes
# every tap from its measured lead (flow/cts.tcl).
set eco_sram_taps {}
set eco_tap_master BUFx12_ASAP7_75t_L

proc eco_master {inst} {
    [$inst getMaster] getName
}

set block [ord::get_db_block]
if {[llength $eco_port_resizes] == 0 && [llength $eco_resizes] == 0 && [llength $eco_sram_taps] == 0} {
    puts "eco edits: none"
    return
}
follow_edits

foreach edit $eco_port_resizes {
    lassign $edit name expected master reason
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_edits: no instance $name"
    }
    if {[eco_master $inst] ne $expected} {
        error "eco_edits: $name is [eco_master $inst], not $expected"
    }
    replace_cell [get_cells $name] $master
    puts "eco edit: $name $expected -> $master"
}

foreach edit $eco_resizes {
    lassign $edit name expected master reason
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_edits: no instance $name"
    }
    if {[eco_master $inst] ne $expected} {
        error "eco_edits: $name is [eco_master $inst], not $expected"
    }
    replace_cell [get_cells $name] $master
    puts "eco edit: $name $expected -> $master"
}

foreach gate_name $eco_sram_taps {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "eco_edits: no clock gate $gate_name"
    }
    set net [[$gate findITerm CLK] getNet]
    set tap ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tap [$iterm getInst]
        }
    }
    if {$tap eq "" || ![string match clkbuf_sram_* [$tap getName]]} {
        error "eco_edits: the clock of $gate_name comes from no SRAM tap"
    }
    set from [eco_master $tap]
    replace_cell [get_cells [$tap getName]] $eco_tap_master
    puts "eco edit: [$tap getName] ($gate_name) $from -> $eco_tap_master"
}

set eco_result [follow_edits -detailed \
    -route_args   [list -output_drc $eco_drc.edits] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
puts "eco edits: $eco_result"
if {[dict get $eco_result violations] > 0} {
    error "eco_edits: [dict get $eco_result violations] router markers after the edits, see $eco_drc.edits"
}
