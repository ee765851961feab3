# test top of the view check: the block's clocks and variation, with its registers at the top

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ctl_clk -period 1818 -waveform {0 909} [get_ports ctl_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 47 -from clk -to ctl_clk
set_clock_uncertainty -setup 47 -from ctl_clk -to clk
set_clock_uncertainty -hold 28 -from clk -to ctl_clk
set_clock_uncertainty -hold 28 -from ctl_clk -to clk

# functional mode
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# resets, asynchronous into the block's synchronizers
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
