# Outline, frozen at the RTL freeze: the L die and its core, in um, as release 1.2 derived them from
# its netlist at 52% utilization (aspect ratio 1.6, the notch 35% of the width and 40% of the height,
# a 1.08 um core margin). They are fixed figures, so that a new mapping keeps the die, the rows and
# the pins where they are; the utilization they give is reported.
set utilization 0.52
set die_polygon {0 0 272.592 0 272.592 102.330 177.174 102.330 177.174 170.370 0 170.370}
set core_polygon {1.080 1.080 271.512 1.080 271.512 101.250 176.094 101.250 176.094 169.290 1.080 169.290}

# macro plan
set pin_channel 8.0
set lane_channel 40.0
set edge_cost_channel 25.0
set min_macro_gap 14.0
set mouth_depth 5.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
