# test top of the view check: the block's clocks and variation, with its registers at the top

# clocks, at the grade that CORE_PERIOD_PS names, as in the block's own constraints
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "view top: CORE_PERIOD_PS, the core clock's period in ps, is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports ctl_clk]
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
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
