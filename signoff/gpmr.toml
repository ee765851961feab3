# gpmr at the 1.1 GHz grade: a flat block of 48,000 cells and 24 macros, timed at 909 ps
include = ["signoff/gpmr.limits.toml", "signoff/gpmr_block.toml"]
design = "design.json"

# modes, with the grade's core period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
