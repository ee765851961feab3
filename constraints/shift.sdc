# The grade: the core clock's period in ps, the one figure that differs between the grades. Each
# sign-off configuration sets it as the mode variable CORE_PERIOD_PS (909 for the 1.1 GHz grade,
# 833 for the 1.2 GHz grade), and the flow passes it in the environment.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "constraints: CORE_PERIOD_PS, the core clock's period in ps, is not set"
}

# clocks
# the tester drives its shift clock into both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk ctl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical timing view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

set tester [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$tester -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# functional ports, at the tester's budget
set functional_inputs [get_ports {ref_* cand_* tmpl_* syn_* blend_ready csr_*} -filter "direction == input"]
set functional_outputs [get_ports {ref_* cand_* tmpl_* syn_* blend_* csr_*} -filter "direction == output"]
set_input_delay {*}$tester -max 2000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 2000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs

# resets
# both resets are asynchronous and released through a reset_sync in their own
# domain, so their path to the synchronizers is bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# an asynchronous input has no hold requirement at the synchronizer
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
