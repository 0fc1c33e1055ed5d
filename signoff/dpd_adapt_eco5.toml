include = ["signoff/dpd_adapt.limits.toml", "signoff/power_sources.toml"]
name = "dpd_adapt_eco5"
design = "build/eco5/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# Layout of release 1.5
# The function is that of the 1.5 copy, so it is the design and its synthesized netlist the reference.
[files]
synth = "build/eco5/synth/dpd_adapt.v"
def = "build/flow/results/asap7/dpd_adapt/eco5/6_final.def"
gds = "build/flow/results/asap7/dpd_adapt/eco5/6_final.gds"

# Start of the ECO
# The sign-off reader cannot open the router's own database, so the start is the routed DEF of 1.4. The change
# removes the cells that it leaves without a load, so placement is not kept as a whole; the figures of what
# changed are bounded by the goals below.
[frozen]
start = "build/flow/results/asap7/dpd_adapt/eco4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_adapt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_adapt_shift.sdc"]

# Port budgets that the limits leave open
# In shift the tester drives and samples every port 2 ns from the clock edge. In func the scan ports are unused,
# and keep a budget of 400 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# Memories
# The kit's Liberty is typical only. The copies leave out the power tables, since the limits give each
# memory's power.
[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = { typical = "build/macros/fakeram7_2048x39.lib" }
model = ["sim/macros/fakeram7_2048x39.v"]

# The layout takes the regfile's LEF from the build, a copy whose M4 obstruction starts at the pin edge.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/macros/fakeram7_128x64.lib" }
model = ["sim/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps the flip-flops for scan flip-flops and stitches the 16 chains after global placement."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
stages = 2
reason = "Both are pins of the chip, asserted asynchronously. Each reaches only two-stage reset synchronizers, and core_rst_n has one in each domain. Logic of the other clock takes a reset only from a register after a synchronizer, as a path between the related clocks."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
stages = 2
reason = "The reset paths are the same in shift, because the synchronizers are left out of the scan chains."

[power]
workload = "test=workload"

# Unread write data
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "No register holds write data bits 15 to 12 or 31 to 28. Taps and gains are 12-bit fields at 11:0 and 27:16, the other registers use bits 25:0 at most, and the interface description says that bits a register does not name ignore writes."

# Feed points of the supplies
# They follow from the grid, so the committed file must equal the one written from the routed layout.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power_sources.toml"

# Power held from release 1.2
# Release 1.1 took 23.94 mW at SS on the workload run, and release 1.2 brought it to 22.95 mW, 1.47 mW of it in
# the clock network.
[[goal]]
figure = "power_mw"
max = 23.40

[[goal]]
figure = "clock_power_mw"
max = 1.80

# Bounds of the ECO from the size of its patch
# The patch adds 77 gates and a register and moves 60 inputs: the cones of the AXI slave and of the ports that the
# core reset now reaches from its axi_clk register, the stage 2 valids and outputs of the sample pipe, the table
# write of the table unit, the D input of the core reset's register, which moves to the axi_clk tree and an
# axi_clk chain, and the loads of the AXI reset in the register file, which move to the new core_clk register. Its
# run added 79 cells, removed 96 that the patch left without a load, resized 2 and rerouted 216 nets. An earlier
# run, whose new cones took three AXI inputs from the ports' own nets, needed a repair of 41 more cells and 133
# resized ones (520 nets). The bounds, 150 cells added and removed, 10 moved (a widened cell only) and 1,000 nets
# rerouted, hold that run too.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1000
