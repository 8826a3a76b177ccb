# ============================================================================
# outline.tcl  Frozen die and core outline of the csu block
# ============================================================================
# Sized at RTL freeze for 63% utilisation, macros counted, from 20,016 um2
# of synthesised cells and 19,844 um2 of SRAMs; the core is 354.24 x 177.12 um.

set die_area  {0 0 356.40 179.28}
set core_area {1.08 1.08 355.32 178.20}
