# ===========================================================================
# netlist_walk.tcl  Flop, buffer and clock-path queries on the database
# ===========================================================================

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DFH)} [$master getName]]
}

proc is_through {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF|DLL|DHL)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The clock port behind a clock pin, and the clock gates on the way.
proc clock_path {inst} {
  set gates {}
  set iterm [$inst findITerm CLK]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [$driver getMaster]
    if {[is_clock_gate $master]} {
      lappend gates [$driver getName]
      set input [$driver findITerm CLK]
    } elseif {[is_through $master]} {
      set input [$driver findITerm A]
    } else {
      return [list [$master getName] $gates]
    }
    set net [$input getNet]
  }
  return [list none $gates]
}
