# the period that ABC maps for, the one the flow closes at
set clock_period_ps $::env(CORE_PERIOD_PS)
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
