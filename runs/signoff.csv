name,figure,value
gpmr,bench_lanes,6
gpmr,bench_select_cycles,4
gpmr,bench_unit64_cycles,704
gpmr,bench_window_read_cycles,1
gpmr,cell_area_um2,8304.26
gpmr,core_area_um2,45489.4
gpmr,die_area_um2,46441.5
gpmr,excepted_endpoints,16
gpmr,exceptions,6
gpmr,hold_slack_ns,0.010429
gpmr,max_delays_ns,0.909
gpmr,period_ns,0.909
gpmr,power_mw,69.0277
gpmr,setup_slack_ns,0.09643
gpmr,synth_cells,55765
gpmr,timed_endpoints,41038
gpmr,unit_budget_cycles_x_lanes,4224
gpmr,wire_length_um,491242
gpmr_1200,bench_lanes,6
gpmr_1200,bench_select_cycles,4
gpmr_1200,bench_unit64_cycles,704
gpmr_1200,bench_window_read_cycles,1
gpmr_1200,cell_area_um2,8304.26
gpmr_1200,core_area_um2,45489.4
gpmr_1200,die_area_um2,46441.5
gpmr_1200,excepted_endpoints,16
gpmr_1200,exceptions,6
gpmr_1200,hold_slack_ns,0.010429
gpmr_1200,max_delays_ns,0.833
gpmr_1200,period_ns,0.833
gpmr_1200,power_mw,71.484
gpmr_1200,setup_slack_ns,0.02043
gpmr_1200,synth_cells,55765
gpmr_1200,timed_endpoints,41038
gpmr_1200,unit_budget_cycles_x_lanes,4224
gpmr_1200,wire_length_um,491242
