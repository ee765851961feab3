# gpmr at the 1.2 GHz grade: the same block, outline, pins and port budgets, with the core clock at 833 ps
kind = "block"
kit = "asap7"

# ceiling at twice the planned 48,000 cell instances
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_32x46 = 0.4

[timing]
# reset synchronizer inputs, the only asynchronous inputs
max_delay_ns = 0.833

# clocks: core 1.2 GHz, control divided 2:1, scan shift 100 MHz
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface; each link's delay holds both ways
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tmpl_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "blend_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput: a 64x64 unit within 5760 / LANES cycles, sustained
[[goal]]
figure = "bench_lanes"
min = 6
max = 12

[[goal]]
figure = "unit_budget_cycles_x_lanes"
value = "bench_unit64_cycles * bench_lanes"
max = 5760

# latency from an accepted syntax word to its blend beat
[[goal]]
figure = "bench_select_cycles"
max = 5


# one-cycle window read, from bank address register to lane input register
[[goal]]
figure = "bench_window_read_cycles"
max = 1

# outline frozen at RTL freeze: the L die's bounding box, 272.592 x 170.370 um, sized at 52%
# utilization of the frozen netlist's cells and macros
[[goal]]
figure = "die_area_um2"
min = 46400
max = 46450
