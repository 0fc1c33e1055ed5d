include = ["signoff/dpd_adapt_wide.limits.toml", "signoff/power_sources_wide.toml"]
name = "dpd_adapt_wide"
design = "build/release3/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# Layout of release 3.0
# A new implementation of the 1.4 function from RTL at 1228.8 MHz, with the capture memories built from
# 256x256 macros and the bins of OBS in a 256x64. The layout is the one that the power recovery, the flow's
# last stage, leaves.
[files]
synth = "build/release3/synth/dpd_adapt.v"
def = "build/release3/flow/results/asap7/dpd_adapt/recovery/6_final.def"
gds = "build/release3/flow/results/asap7/dpd_adapt/recovery/6_final.gds"

# Ports of release 1.0
# The chip's top connects 3.0 as it connects 1.0, so the ports and their order along each edge stay those of
# the routed 1.0 layout. The outline, the pitch on the west and east edges, the cells and the wiring are new.
# The start is the routed 1.0 without its three 2048x39 instances (make r3-signoff-run writes it), because
# 3.0's LEF list has no 2048x39 to read them with.
[frozen]
start = "build/release3/start_1_0.def"
keep = ["ports", "pin_order"]
reason = "Release 3.0 is a derivative that the chip's top connects as it connects 1.0: its ports and their order along each edge are those of 1.0, while its outline, pin pitch, cells and wiring are its own."

[[mode]]
name = "func"
sdc = ["constraints/dpd_adapt_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_adapt_wide_shift.sdc"]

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
# The kit's Liberty is typical only, and the two new shapes share the 2048x39's tables. The copies leave out
# the power tables, since the limits give each memory's power.
[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = { typical = "build/release3/macros/fakeram7_256x256.lib" }
model = ["sim/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/release3/macros/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.v"]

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
committed = "signoff/power_sources_wide.toml"
built = "build/release3/power_sources.toml"

# Power at SS on the workload run at 813.8 ps
# Release 1.1 took 8.90 mW of logic before any recovery. The recovery of 1.2 saved 0.69 mW in the clock tree and
# 0.26 mW in the data step, and the 3.0 flow ends with the same recovery. The row registers and their gated
# clocks add 0.5 mW, since each loads once in eight cycles. The memories take 3 x 3.0 + 0.75 + 4 x 1.5 = 15.75 mW
# by the figures of the limits. That makes 8.90 - 0.69 - 0.26 + 0.5 + 15.75 = 24.20 mW, and 0.3 mW more is allowed
# for the longer bus wires of the wider outline and the delay that the hold margin at the edge needs.
[[goal]]
figure = "power_mw"
max = 24.5

# The clock network took 1.47 mW after the recovery of 1.2. The tree is built from 1.2's cells from the start,
# and the 21 gated clocks of the row registers and their leaves are allowed 0.33 mW, so 1.80 mW.
[[goal]]
figure = "clock_power_mw"
max = 1.80
