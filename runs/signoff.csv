name,figure,value
gpmr,bench_lanes,6
gpmr,bench_select_cycles,4
gpmr,bench_unit64_cycles,704
gpmr,bench_window_read_cycles,1
gpmr,cell_area_um2,8270.43
gpmr,core_area_um2,45489.4
gpmr,die_area_um2,46441.5
gpmr,excepted_endpoints,16
gpmr,exceptions,6
gpmr,hold_slack_ns,0.010753
gpmr,max_delays_ns,0.909
gpmr,period_ns,0.909
gpmr,power_mw,127.135
gpmr,setup_slack_ns,0.021542
gpmr,synth_cells,55224
gpmr,timed_endpoints,41444
gpmr,unit_budget_cycles_x_lanes,4224
gpmr,wire_length_um,495026
