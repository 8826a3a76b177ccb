# ============================================================================
# csu_func.sdc  Functional-mode constraints
# ============================================================================
# Times are in ps and capacitances in fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 680   [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, so the scan muxes always pass D.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so both reset synchronisers drive their resets.
set_case_analysis 0 [get_ports test_mode]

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

# Triangle port
set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay  {*}$core_edge -max 270 $triangle_inputs
set_input_delay  {*}$core_edge -min 0   $triangle_inputs
set_output_delay {*}$core_edge -max 270 [get_ports tri_ready]
set_output_delay {*}$core_edge -min 0   [get_ports tri_ready]

# Record port
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core_edge -max 300 [get_ports rec_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports rec_ready]
set_output_delay {*}$core_edge -max 300 $record_outputs
set_output_delay {*}$core_edge -min 0   $record_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_edge -max 5000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 5000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# Scan ports. Chain 15 holds the clk_reg registers, the others the core's.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_edge     -max 340  [get_ports $core_scan_inputs]
set_input_delay  {*}$core_edge     -min 0    [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge     -max 340  [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge     -min 0    [get_ports $core_scan_outputs]
set_input_delay  {*}$register_edge -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register_edge -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_edge -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

# Configuration snapshots cross by a request and acknowledge handshake and
# are held until the far side has synchronised the request, so their data
# paths are bounded to one core period instead of timed against a clock edge.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold has no meaning on a handshake crossing with held data.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Counter copies return by the same kind of handshake.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold has no meaning on a handshake crossing with held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# Both resets are asynchronous and enter two-stage synchronisers only, so the
# wire to the first stage is bounded instead of timed.
set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# The synchronisers resolve any hold miss on an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
