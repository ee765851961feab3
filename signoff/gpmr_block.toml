# What both grades' sign-off configurations share: the block as built, one database and one GDS.
# Each grade's own file includes it with the specification's limits for that grade, and names its
# design description and its modes, whose variable CORE_PERIOD_PS sets the constraints' core period.

patience = 3

# ctl_clk is divided 2:1 from clk at the clock generator and keeps a fixed phase
related_clocks = [["clk", "ctl_clk"]]

# the flow's output folder
[vars]
flow = "build/flow"

# all three are written by the flow
[files]
synth = "$flow/synth/gpmr.v"
odb = "$flow/final/gpmr.odb"
gds = "$flow/final/gpmr.gds"

# scan ports are unused in functional mode and get the template link's 455 ps there at both grades
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.455]

# macros, with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow adds the scan flops, chains and lockup latches after synthesis, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains, so in shift mode the raw resets still reach only their own synchronizers"

# netlist structure
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (DLLx1) where a chain passes between the clk and ctl_clk trees"

[[allow]]
what = "unread_input"
names = [
  "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]", "csr_wdata[1]",
  "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]",
  "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]",
  "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
  "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
  "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
  "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
  "csr_wdata[30]", "csr_wdata[31]"
]
reason = "CTRL holds one bit, so only byte lane 0 and data bit 0 of a write are used"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR, which differ in bit 1 alone"

[power]
workload = "test=workload"

# the restricted kit that every stage of the flow reads, without fakeram_256x64
[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/kit/asap7/lef/fakeram7_128x64.lef",
  "build/kit/asap7/lef/fakeram7_64x256.lef",
  "build/kit/asap7/lef/fakeram_32x46.lef"
]
gds = [
  "build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"
]
