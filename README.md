# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and
a bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat
on ASAP7 at 1228.8 MHz with seven SRAM macros.

![Placed layout](doc/images/placed.png)

The picture shows the placed block (225.5 x 173.3 um core): REF, OBS and RES upright in the west, TABLE and the
three bin register files in the middle band, and the logic between them. It is drawn by `make placed-image`.

**Status: not signed off.** The design is placed, and its clock tree, routing and full sign-off run are not done
yet. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 813.8 ps, 24 ps uncertainty, 5% OCV | +23.2 ps after placement, ideal clocks | `place_bin_loop_select`, commit 7085a45 |
| bin_loop setup at SS | 30 ps of slack | +74.2 ps after placement, ideal clocks | `place_bin_loop_select` |
| axi_clk setup at SS | 1627.6 ps, 49 ps uncertainty | +293.5 ps after placement | `place_bin_loop_select` |
| Hold at FF | 8 ps uncertainty | -7.1 ps before the clock tree | `place_bin_loop_select` |
| Iteration time | at most 6,400 cycles | 6,206 cycles | bench run `test=workload` |
| Same-bin test | bit-exact against the model | passes | bench run `test=same_bin` |
| Outline | about 1.3:1, long along the bus | 1.30, 225.5 x 173.3 um core | floorplan of `place_bin_loop_select` |
| Starting utilization | 53% | 40.4% (pending) | floorplan of `place_bin_loop_select` |
| SLVT share | at most 32% of cells | 7.5% at synthesis | synthesis of commit 7085a45 |
| Size | about 52,000 cells (plan) | 30,997 cells, LANES = 7 | synthesis of commit 7085a45 |
| Static IR drop | 3% per rail at SS | not measured on the block yet | |
| Sign-off | SIGNOFF PASS | lock, design, bench, mutants and the early run pass; the rest not run | `make check` |

The runs are recorded in `runs/`. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the design review in
`doc/design_review.rst`.

## Build and test

The test command is

    make check

It runs the testbench and its mutants under the sign-off command, then synthesis, floorplan and placement, the
floorplan and scan check on the placed design, equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed DEF. It takes about three minutes on 15 cores. Other targets are `make synth`,
`make place`, `make placed-image` and `make bench`.

The build needs the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, and the
`signoff` command, which is the project's sign-off. Everything is built into `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, listed in `rtl/files.f` |
| `sim/macros/` | The project's own models of the three SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking top-level testbench, and unit tests in `tb/unit/` |
| `constraints/` | Timing constraints of the functional and scan shift modes |
| `flow/` | Layout flow settings and hooks |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The run table and the records of the runs |
