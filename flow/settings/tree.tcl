# Clock nets from the clock tree stage on. The trunk and the region nets take M6 and M7: on
# M4 and M5, where run cts-5's routed trunk lay (85 to 93% of its length), a 100 um branch took
# 28 ps of wire delay, and M6's resistance is 0.6 of M5's (12 against 19 ohm/um in the kit's
# rules). The router keeps the leaf nets from the gates to the registers on the signal layers.
set clock_layers {M6 M7}
set clock_wire_layer M6

# sizes that trim the control tree's line, in the tree stage and in the ECO
set control_trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}


# the macros' clock lead and clock gates, which placement reads too
source flow/settings/macro_gates.tcl
