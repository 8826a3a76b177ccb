# ============================================================================
# case_io.tcl  Reads the good mini layout and writes a damaged copy
# ============================================================================

proc case_open {} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_DIR)/good.def
  return [ord::get_db_block]
}

proc case_close {} {
  set stem $::env(CASE_DIR)/$::env(CASE_NAME)
  write_def $stem.def
  write_verilog $stem.v
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
