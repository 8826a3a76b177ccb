# ============================================================================
# mini.sdc  Clocks of the mini layout
# ============================================================================

create_clock -name clk     -period 680   [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
