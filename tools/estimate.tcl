# ============================================================================
# estimate.tcl  Wire estimates of the layout tool from the extraction rules
# ============================================================================
# Without it the estimates of placement, the tree and global routing take the
# platform's per-layer values alone, which read the lane's long operand wires
# about 90 ps faster than extraction after detailed routing did (flow run 3c).
# With the rules read, every estimate foretells extraction, so that repair
# sees the delays that the routed wires will have. -flow keeps them in force
# where the platform's script sets wire values again.

set_extraction_rules_file -flow $::env(RCX_RULES)
