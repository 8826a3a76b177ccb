# ============================================================================
# tree.tcl  Evening out of the built clock trees
# ============================================================================
# The tree builder balances the branches behind the lane's stage gates
# coarsely, and neighbouring stages then differ by up to 50 ps at the fast
# corner. The layout tool's own tree repair evens the standing trees out by
# skew before the SRAM taps and the data-path repair.

repair_clock_tree -judge_by skew -rounds 2
