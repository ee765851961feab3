# gpmr at the 1.2 GHz grade: the same database and GDS, timed at 833 ps
include = ["signoff/gpmr_1200.limits.toml", "signoff/gpmr_block.toml"]
design = "design_1200.json"

# modes, with the grade's core period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# release 3.0's power target at this grade: TT, on the testbench's workload at 833 ps
[[goal]]
figure = "power_mw"
max = 100
