include = ["signoff/dpd_adapt_1474.limits.toml", "signoff/power_sources_1474.toml"]
name = "dpd_adapt_1474"
design = "build/release2/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# Layout of release 2.0
# A new implementation of the 1.4 function from RTL, with core_clk at 678.1 ps and axi_clk at 1356.2 ps.
[files]
synth = "build/release2/synth/dpd_adapt.v"
def = "build/release2/flow/results/asap7/dpd_adapt/base/6_final.def"
gds = "build/release2/flow/results/asap7/dpd_adapt/base/6_final.gds"

# Ports of release 1.0
# The chip's top connects 2.0 as it connects 1.0, so the ports and their order along each edge stay those of
# the routed 1.0 layout. The outline is sized from 2.0's own netlist, and the cells are new.
[frozen]
start = "build/flow/results/asap7/dpd_adapt/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "Release 2.0 is a speed grade that the chip's top connects as it connects 1.0: its ports and their order along each edge are those of 1.0, while its outline, cells and wiring are its own."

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
built = "build/release2/power_sources.toml"

# Power at 1474.56 MHz
# At 1228.8 MHz the logic took 8.90 mW in 1.1, before the recovery of 1.2, and the memories take 15.04 mW by the
# specification's figure for each macro. Scaled by the clock ratio of 1.2, the logic takes 10.7 mW. SLVT
# leakage, hold buffers, spares and the larger cells of a faster design are allowed 15% of that, 1.6 mW, so the
# block may take 10.7 + 1.6 + 15.04 = 27.3 mW, held at 27.5 mW on the workload run at 678.1 ps.
[[goal]]
figure = "power_mw"
max = 27.5

# The clock network took 1.47 mW after the recovery of 1.2, and 1.76 mW at the new clock. The tree is built to
# the sizes of 1.2 from the start, with a quarter of that for the larger register count, so 2.2 mW.
[[goal]]
figure = "clock_power_mw"
max = 2.2
