# Hand-written case for check_views.py: a hand-off SDC that reads a file
create_clock -name clk -period 680 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports rec_ready]
