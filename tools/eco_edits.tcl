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
set eco_port_resizes {
    {input19205 HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
     "scan_in[10] to the SI pin of u_core_ctrl.hold_idle_time[0] (chain 10's
      first flop): hold repair turned the port buffer into a delay cell,
      which drives 9.9 fF of wire from the west edge with a 230 ps slew.
      Sign-off read -2.6 ps of setup at SS where the flow read +15.6 ps.
      With BUFx2 the flow reads +101.7 ps of setup and +11.5 ps of hold."}
}

# SRAM clock gates whose tap leads the register tree by less than
# SRAM_CLOCK_ADVANCE at FF (flow/cts.tcl prints the leads): their tap,
# a BUFx4 on a 41 fF wire, is sized up so that the gate is clocked earlier.
# Reason: their write-data inputs read +0.8 to +3.5 ps of hold at FF in
# sign-off, after fill, where the ECO stage had kept its 5 ps margin.
set eco_sram_taps {
    {g_face[0].u_cache.u_ram_a.u_clock_gate.u_icg}
    {g_face[1].u_cache.u_ram_a.u_clock_gate.u_icg}
    {g_face[1].u_cache.u_ram_b.u_clock_gate.u_icg}
    {g_face[2].u_cache.u_ram_a.u_clock_gate.u_icg}
    {g_face[2].u_cache.u_ram_b.u_clock_gate.u_icg}
    {g_face[5].u_cache.u_ram_a.u_clock_gate.u_icg}
}
set eco_tap_master BUFx12_ASAP7_75t_L

proc eco_master {inst} {
    [$inst getMaster] getName
}

set block [ord::get_db_block]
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
