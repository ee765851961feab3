# Clock gates: split by location above this many registers or this span (um), all of one size.
# The DC sizes drive harder but need 35 ps more setup on the enable.
set gate_fanout 20
set gate_span 30
set gate_cell ICGx5_ASAP7_75t_L

# tree
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# regions of the core tree, each with a driver that drives them: at most this many gates and
# free registers, within this span (um)
set region_sinks 24
set region_span 60
set region_driver BUFx16f_ASAP7_75t_L

# sizes that balance the trunk's last level and the region drivers
set trunk_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set region_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Macro leaves hang this many trunk levels above the register leaves whose gates they take. Fed
# from the trunk's centre (2), they delayed the registers' mean to 311.6 ps at SS (run cts-10).
set macro_leaf_lift 1

# delay lines: control tree and branch balancing
set delay_buffer BUFx4_ASAP7_75t_L

# repair, both corners
set setup_margin 10
set hold_margin 10

# The kit's delay cells, barred elsewhere with the other *xp* cells, fix hold with about half the
# cells that buffers need.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# core clock trunk (flow/clock_trunk.tcl): root buffer at the pin, then four-way
# levels until a trunk buffer drives at most this many region drivers within this span (um)
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_leaf_fanout 6
set trunk_leaf_span 140

# branches balanced by size on this percentile of their arrivals at their fastest sizes
set balance_percentile 50
