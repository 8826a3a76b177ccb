# ===========================================================================
# write_netlist.tcl  Logic netlist of a layout for the equivalence proof
# ===========================================================================

foreach name {CHECK_LEFS NETLIST_DEF NETLIST_OUT NETLIST_TOP} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is not given"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
# a layout, or a netlist such as the synthesised one
if {[file extension $::env(NETLIST_DEF)] eq ".v"} {
  read_verilog $::env(NETLIST_DEF)
  link_design $::env(NETLIST_TOP)
} else {
  read_def $::env(NETLIST_DEF)
}
set block [ord::get_db_block]

# The scan outputs exist in the layout alone, so both sides drop them.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# taps, fill and decaps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "PASS: wrote $::env(NETLIST_OUT)"
