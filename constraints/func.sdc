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
create_clock -name clk -period $core_period [get_ports clk]

# ctl_clk is the clock generator's 2:1 division of clk, rising on every other
# rising edge of clk, so it is timed as a synchronous clock on its own port
create_clock -name ctl_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports ctl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the generator matches its divider's clock-to-output on clk to within 20 ps
# at the ports, and paths between the two clocks carry that skew as well
set_clock_uncertainty -setup 47 -from clk -to ctl_clk
set_clock_uncertainty -setup 47 -from ctl_clk -to clk
set_clock_uncertainty -hold 28 -from clk -to ctl_clk
set_clock_uncertainty -hold 28 -from ctl_clk -to clk

# functional mode: every flop takes its functional input and every clock
# gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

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

proc constrain_link {arrival budget inputs outputs} {
  set_input_delay {*}$arrival -max $budget [get_ports $inputs]
  set_input_delay {*}$arrival -min 0 [get_ports $inputs]
  set_output_delay {*}$arrival -max $budget [get_ports $outputs]
  set_output_delay {*}$arrival -min 0 [get_ports $outputs]
}

# core clock links
set core [at_mean_arrival clk]
constrain_link $core 360 {ref_tdata[*] ref_tvalid ref_tlast} ref_tready
constrain_link $core 410 {cand_data[*] cand_valid} cand_ready
constrain_link $core 455 {tmpl_data[*] tmpl_last tmpl_valid} tmpl_ready
constrain_link $core 320 {syn_data[*] syn_valid} syn_ready
constrain_link $core 410 blend_ready {blend_data[*] blend_valid}

# scan ports, unused in functional mode and given the template link's 455 ps at both grades
constrain_link $core 455 {scan_in[*]} {scan_out[*]}

# control clock link
set control [at_mean_arrival ctl_clk]
constrain_link $control 900 \
  {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready} \
  {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid}

# resets
# both resets are asynchronous and released through a reset_sync in their own
# domain, so their path to the synchronizers is bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# an asynchronous input has no hold requirement at the synchronizer
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
