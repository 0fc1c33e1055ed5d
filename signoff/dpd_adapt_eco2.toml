include = ["signoff/dpd_adapt.limits.toml", "signoff/power_sources.toml"]
name = "dpd_adapt_eco2"
design = "build/eco1/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco1/synth/dpd_adapt.v"
def = "build/flow/results/asap7/dpd_adapt/eco2/6_final.def"
gds = "build/flow/results/asap7/dpd_adapt/eco2/6_final.gds"

# Start of the ECO
# The function is that of 1.1, so its patched copy stays the design and the synthesized reference. The ECO
# changes sizes, threshold voltages, buffers and inverter pairs only, so the logic is kept as a whole.
[frozen]
start = "build/flow/results/asap7/dpd_adapt/eco1/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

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
reason = "Both are pins of the chip, asserted asynchronously. Each reaches only two-stage reset synchronizers, and core_rst_n has one in each domain."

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

# Goals of the power recovery
# Release 1.1 took 23.94 mW at SS on the workload run, 2.16 mW of it in the clock network.
[[goal]]
figure = "power_mw"
max = 23.40

[[goal]]
figure = "clock_power_mw"
max = 1.80

# Bounds of the ECO's own changes
# Cells are added only by the repair round after routing, which added none in the recorded run; 50 leaves room
# for a round that buffers a few dozen ends and no more. Cells are removed only as repair buffers and inverter
# pairs whose removal keeps the margins: 94 in the recorded run, bounded at half again. Only a cell that the
# repair widens may move, and none did.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 141

[[goal]]
figure = "cells_moved"
max = 10
