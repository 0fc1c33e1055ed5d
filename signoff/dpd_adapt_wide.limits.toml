kind = "block"
kit = "asap7"
cells = 67000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x64 = 0.75, fakeregfile_128x64 = 1.5, fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.049]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 0.366]

[[timing.port]]
name = "tx_out_*"
modes = ["func"]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.326]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.895]
output_ns = [0.0, 0.895]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.895]

[[goal]]
figure = "bench_max_iteration_cycles"
max = 6400

