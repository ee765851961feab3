# Margins of the ECO's repair on extracted wires (ps). With the port references chosen on routed
# wires, the ECO's timing reads within 1 ps of sign-off's on port paths and the same on the rest
# (run gap-1), so each margin adds 1 ps to its aim. Setup is repaired to the release's +18.6 at SS.
# Hold below the release's +5 at any corner starts a round, which repairs to the route stage's
# 10 ps hold margin.
set setup_margin 20
set eco_hold_margin 11
set hold_target 6

# the delay cell for an endpoint that the hold repair lifted only by load, and the setup at SS
# that such an endpoint must keep (s)
set endpoint_hold_cell HB1xp67_ASAP7_75t_L
set endpoint_hold_setup 100e-12

# threshold-voltage swap rounds, the failing paths read in each, and their setup margin
set vt_swap_rounds 6
set vt_swap_paths 2000
set vt_swap_margin 20

# the buffer that the ECO puts at an input whose net meets logic without one
set port_buffer_cell BUFx2_ASAP7_75t_L
