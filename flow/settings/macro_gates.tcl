# Macros: each macro's clock leads the mean register arrival by this much at the slow corner (ps).
set macro_clock_lead 40

# Each macro's clock gate (the SRAM wrapper's clock_gate) stands beside the macro's clock pin,
# where the trunk reaches it at the level of the region drivers. It takes the one of these sizes
# whose lead comes nearest to macro_clock_lead, and no later sizing or threshold-voltage swap
# touches it. The DC sizes need 70 to 87 ps of enable setup and the RVT ones 88 to 110 ps of delay
# into a macro clock pin, so neither is named.
set macro_gate_cell ICGx5_ASAP7_75t_L
set macro_gate_sizes {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
# the gate's delay into one macro clock pin at the slow corner (ps), for the latency at placement
set macro_gate_delay 48
