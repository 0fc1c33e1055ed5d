include = ["signoff/dpd_adapt_1474.limits.toml", "signoff/power_sources_1474.toml"]
name = "dpd_adapt_1474_eco1"
design = "build/release2/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# Layout of release 2.1
# The power recovery ECO on the routed 2.0 layout. The function, RTL and netlist of reference are 2.0's.
[files]
synth = "build/release2/synth/dpd_adapt.v"
def = "build/release2/flow/results/asap7/dpd_adapt/eco1/6_final.def"
gds = "build/release2/flow/results/asap7/dpd_adapt/eco1/6_final.gds"

# Start of the ECO
# The ECO changes threshold voltages, sizes, repair buffers and inverter pairs only, so the logic is kept as a
# whole, and the pins and outline are 2.0's.
[frozen]
start = "build/release2/flow/results/asap7/dpd_adapt/base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "Release 2.1 takes the place of 2.0 in the chip: only threshold voltages, sizes and repair buffers change."

[[mode]]
name = "func"
sdc = ["constraints/dpd_adapt_1474_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_adapt_1474_shift.sdc"]

# Port budgets that the limits leave open
# In shift the tester drives and samples every port 2 ns from the clock edge. In func the scan ports are unused,
# and keep a budget of 340 ps, about half a core_clk period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.34]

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
reason = "Both are pins of the chip, asserted asynchronously. Each reaches only two-stage reset synchronizers, and core_rst_n has one in each domain."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
stages = 2
reason = "The reset paths are the same in shift, because the synchronizers are left out of the scan chains."

[power]
workload = "test=workload,period_ns=0.6781"

# Unread write data
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "No register holds write data bits 15 to 12 or 31 to 28. Taps and gains are 12-bit fields at 11:0 and 27:16, the other registers use bits 25:0 at most, and the interface description says that bits a register does not name ignore writes."

# Feed points of the supplies
# They follow from the grid, so the committed file must equal the one written from the routed layout.
[[rebuilt]]
committed = "signoff/power_sources_1474.toml"
built = "build/release21/power_sources.toml"

# Goals of the recovery, set from the count before the first ECO run
# Release 2.0 (signoff_1474_closed) took 26.63 mW at SS on the workload run at 678.1 ps, 0.869 mW of it leakage,
# with an SLVT share of 30.93% (11,708 of 37,851 cells). The count tried every threshold swap and smaller size
# on the start with the ECO's margins (5 ps setup at SS, 35 ps on bin_loop, 5 ps hold at FF). Each alone,
# 19,843 cells pass, which only bounds the count, since the swaps on one path add up. Kept together in the
# data step's order, 11,665 cells pass: they carry 0.539 mW of leakage and 1.99 mW of internal power on the
# workload, and 6,911 of them leave SLVT (18.26 points of the share). Three quarters of the leakage is
# 0.404 mW, so leakage is held to 0.869 - 0.404 = 0.465 mW and the block to 26.63 - 0.40 = 26.23 mW. A higher
# threshold voltage also lowers internal power, which the goal leaves as margin.
[[goal]]
figure = "leakage_power_mw"
max = 0.465

[[goal]]
figure = "power_mw"
max = 26.23

# The trees stay as 2.0 built them, whose clock network took 1.845 mW.
[[goal]]
figure = "clock_power_mw"
max = 1.85

# Bounds of the ECO's own changes
# Threshold swaps keep every pin and wire. The count resized 1,637 buffers and inverters down, whose two nets
# each are routed again. Removals were not counted: the start holds 970 repair buffers, and 1.2 removed one
# chain in twelve of those it tried, so at most 150 cells go. The router rewires about one neighbour for each
# changed net (1.2: 3,395 nets for 1,535 changed cells), so (1,637 + 150) x 2.2 nets with a quarter more is
# 4,900. Cells are added only by the repair round after routing, as in 1.2, and only a widened cell can move.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 4900
