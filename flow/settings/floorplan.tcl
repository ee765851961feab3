# outline
set utilization 0.52
set aspect_ratio 1.6
set notch_width_share 0.35
set notch_height_share 0.40
set core_margin 1.08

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
