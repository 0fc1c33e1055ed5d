# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and
a bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat
on ASAP7 at 1228.8 MHz with seven SRAM macros.

![Routed layout](doc/images/routed.png)

The picture shows the routed block (225.5 x 173.3 um core): REF, OBS and RES upright in the west, TABLE and the
three bin register files in the middle band, and the logic between them. It is drawn by `make routed-image`.

**Status.** The sign-off command gives SIGNOFF PASS on the routed layout (`make signoff`, run
`signoff_first_full`, excerpts in `runs/signoff_excerpts.txt`). One of the project's own checks misses: the
utilization is 40.4% at the floorplan against the planned 53%, because the upright memories fix the core height
and the logic is 31,000 cells instead of the planned 52,000. That item stands in `signoff/pending`, so the
design is not signed off as a whole. The memories have typical-only timing, so every timing figure that rests on
them is an estimate.

**RTL freeze.** The RTL is frozen at commit 2c28424. The outline for the locked limits is a core of 225.504 x
173.340 um and a die of 229.824 x 177.660 um (die_area_um2 40,830.5, core_area_um2 39,088.9). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the second whole sign-off run (`signoff_first_full`) on the routed layout of commit 2c28424,
unless the row says otherwise.

| Target | Specification | Measured |
|---|---|---|
| core_clk setup at SS | 813.8 ps, 24 ps uncertainty, 5% OCV | +21.2 ps |
| Hold at FF | 8 ps uncertainty | +12.7 ps |
| Shift mode setup at SS | 10 ns | +130.5 ps |
| bin_loop setup at SS | 30 ps of slack | +96.1 ps (own check on sign-off's SS parasitics) |
| Port registers | within 30 ps of the mean | 10.6 ps |
| Clock slew | 60 ps | 24.2 ps |
| Iteration time | at most 6,400 cycles | 6,206 cycles (bench run `test=workload`) |
| Same-bin test | bit-exact against the model | passes (bench run `test=same_bin`) |
| Outline | about 1.3:1, long along the bus | 1.30, core 225.5 x 173.3 um |
| Starting utilization | 53% | 40.4% at the floorplan, 43.0% routed (pending) |
| SLVT share | at most 32% of cells | 6.7% (own check) |
| Static IR drop | 3% per rail at SS | 0.33% with feed points every 21.6 um |
| Power at SS | | 23.8 mW, 15.0 mW of it in the memories |
| Size | about 52,000 cells (plan) | 30,910 synthesized cells, LANES = 7 |
| DRC, LVS | no error beyond a stock block's | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 4 not applicable |

The runs are recorded in `runs/`. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the design review in
`doc/design_review.rst`.

## Build and test

The test command is

    make check

It runs the testbench with its coverage and mutants under the sign-off command, then synthesis, floorplan and
placement, the floorplan and scan check on the placed design, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF and the four-state check. It takes about four minutes on 15 cores.

`make signoff` builds from the sources to GDS, runs the whole sign-off command and the project's own checks
(SLVT share, bin_loop slack, utilization, clock insertion and memory clock lead), the scan shift simulation of
the routed netlist, the four-state check and the equivalence of the routed netlist, and writes the hand-off
views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and the SDC of each mode) into `build/handoff/`. It
takes about 25 minutes. Other targets are `make synth`, `make place`, `make route`, `make routed-timing`,
`make scan-shift`, `make xcheck` and `make handoff`.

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
