# ============================================================================
# csu_shift.sdc  Scan-shift constraints
# ============================================================================
# Times are in ps and capacitances in fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is on, so every scan mux passes SI.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds both synchronised resets released during shift.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical-corner views only, so they take twice the
# derate of the cells around them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival clk_reg]

# Core-clock ports and chains 0 to 14
set core_inputs  {rst_n scan_en test_mode tri_valid tri_data[*] rec_ready}
set core_outputs {tri_ready rec_valid rec_data[*]}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_edge -max 5000 [get_ports $core_inputs]
set_input_delay  {*}$core_edge -min 0    [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0    [get_ports $core_outputs]

# Register-clock ports and chain 15
set register_inputs  [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay  {*}$register_edge -max 5000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 5000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The two clocks come from separate tester channels in shift as well. No
# chain crosses between them, and functional crossings keep the same bound
# as in functional mode.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold has no meaning on a handshake crossing with held data.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Counter copies return by the same kind of handshake.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold has no meaning on a handshake crossing with held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
