set scan_chains 8
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_band 10.0
set scan_out_gate AND2x2_ASAP7_75t_L
# the buffer between each scan input and its chain, as buffer_ports gives the other inputs
set scan_in_buffer_cell BUFx2_ASAP7_75t_L

# scan enable tree
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_L
