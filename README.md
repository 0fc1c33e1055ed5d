# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and
a bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat
on ASAP7 at 1228.8 MHz with seven SRAM macros.

![Routed layout](doc/images/routed.png)

The picture shows the routed block (177.6 x 167.9 um core, drawn by `make routed-image`): REF, OBS and RES upright
in the west, TABLE beside RES, the lanes and the bin accumulation in the middle, and the three bin register files
at the east edge beside stage 2 of the sample bus.

**RTL freeze.** The RTL is frozen at commit 2c28424 and has not changed since. The outline is a core of 177.552 x
167.940 um and a die of 181.872 x 172.260 um (31,329 um², within the specification's 31,400 um²). A later RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

The sign-off figures come from the whole sign-off run `signoff_outline_53` on a clean checkout of commit
21c4da0, which recorded `runs/signoff.csv`. The own checks' figures come from `release_1_0`, a `make signoff` from
a clean checkout of commit 14c529d, which rebuilt the same layout and matched that record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 813.8 ps, 24 ps uncertainty, 5% OCV | +21.2 ps | `signoff_outline_53` |
| Hold at FF | 8 ps uncertainty | +13.5 ps | `signoff_outline_53` |
| Shift mode setup at SS | 10 ns | +7,625 ps on register paths, +165.7 ps on the reset recovery | `signoff_outline_53` |
| bin_loop setup at SS | 30 ps of slack | +83.0 ps, `u_bin.loop_select_energy` to `u_bin.loop_sum_energy[35]` | sign-off's setup report, `signoff_outline_53` |
| Port registers | within 30 ps of the mean | 10.6 ps at most (FF) | `signoff_outline_53` |
| Clock slew | 60 ps | 22.3 ps | `signoff_outline_53` |
| Clock insertion, core_clk / axi_clk | equal trees | 190.2 / 190.1 ps at SS, 121.9 / 124.6 ps at FF | `signoff_outline_53` |
| Iteration time | at most 6,400 cycles | 6,206 cycles | bench run `test=workload` |
| Same-bin test | bit-exact against the model | passes on the RTL and on the synthesized and routed netlists | bench run `test=same_bin`, sign-off gatesim |
| Outline | about 1.3:1, long along the bus | 1.057, core 177.552 x 167.940 um (listed miss) | own check `aspect_ratio`, `release_1_0` |
| Starting utilization | 53% | 53.0% at the floorplan, 56.3% routed | floorplan log, own check, `release_1_0` |
| Die area | at most 31,400 um² | 31,329 um² | `signoff_outline_53` |
| SLVT share | at most 32% of cells | 5.5% | own check, `release_1_0` |
| Static IR drop | 3% per rail at SS | 0.29% on VDD, 0.33% on VSS (2.1 mV) with feed points every 21.6 um | `signoff_outline_53` |
| Power at SS | | 23.9 mW, 15.0 mW of it in the memories | `signoff_outline_53` |
| Size | about 31,000 cells (plan), at most 62,000 | 30,891 logic cells, LANES = 7 | `signoff_outline_53` |
| Mutants | sign-off's bars, 26 of 30 and 14 of 20 in control | 28 of 30, 18 of 20 | `signoff_outline_53` |
| DRC, LVS | no error beyond a stock block's | pass | `signoff_outline_53` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the record check and the release bars | `signoff_outline_53`, `release_1_0` |

The memories have typical-only timing, which sign-off derates by 10%, so every timing figure that rests on them
is an estimate.

## What is closed and what is open

The sign-off command passes on the routed layout, and so do the project's own checks but one. The scan shift
simulation of the routed netlist passes on all 16 chains, the four-state check passes on the RTL and the
synthesized netlist, and the routed netlist is proved equal to the RTL. The hand-off views are written by
`make handoff` and read back once (`doc/handoff.rst`).

Open, and listed in `signoff/pending`:

- `aspect_ratio`: 1.057 against about 1.3:1. The upright 2048x39 memories set the core's least height at
  167.94 um, and a 1.3:1 core of the area that 53% gives would be 151.5 um tall, lower than one memory. The area
  is held (die 31,329 um² against 31,400) and the shape misses, so the design is not signed off as a whole.

Known weaknesses, written down where they apply:

- Four mutants of the sign-off draw survive: two clock gates held open and two changes that no port can show
  (the reasons are in `tb/README.rst`). The bars pass.
- BIN_XRE, the memory farthest from the clock pins, leads its registers by about 37 ps at FF instead of the
  designed 40 ps (`runs/cts_slvt_tree.rst`).

## Build and test

The test command is

    make check

It runs the testbench with its coverage and mutants under the sign-off command, then synthesis, floorplan and
placement, the floorplan and scan check on the placed design, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF and the four-state check. It takes about three minutes on 15 cores.

`make signoff` builds from the sources to GDS through the ECO stage, runs the whole sign-off command and the
project's own checks (SLVT share, aspect ratio, utilization, bin_loop slack, clock insertion and memory clock
lead), the scan shift simulation of the routed netlist, the four-state check and the equivalence of the routed
netlist, and writes and reads back the hand-off views in `build/handoff/`. It took 21 minutes in `release_1_0`. Other
targets are `make synth`, `make place`, `make cts`, `make route`, `make routed-timing`, `make scan-shift`,
`make xcheck`, `make handoff` and `make check-views`.

The build needs the installed tools that `tools/README.rst` names (synthesis, the router, the simulator and the
equivalence checker), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, and the
`signoff` command, which is the project's sign-off. Everything is built into `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, listed in `rtl/files.f` |
| `sim/macros/` | The project's own models of the three SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking top-level testbench, and unit tests in `tb/unit/` |
| `tests/cases/` | Benches of the scan shift simulation and the four-state check |
| `constraints/` | Timing constraints of the functional and scan shift modes |
| `flow/` | Layout flow settings and hooks, the ECO stage among them |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, hand-off views, design review and release notes |
| `runs/` | The run table and the records of the runs |

Nothing in the repository is taken from elsewhere, so it has no `tests/fixtures/`.
