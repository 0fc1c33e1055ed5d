# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and a
bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat on
ASAP7 with seven SRAM macros, in two speed grades.

Release 1.4 (sign-off level `dpd_adapt_eco4`) runs `core_clk` at 1228.8 MHz (813.8 ps). Releases 1.1 to 1.4 are
ECOs, each on the routed layout of the one before. Release 2.0 (`dpd_adapt_1474`) runs the function of 1.4 at
1474.56 MHz (678.1 ps) on a new layout. Release 2.1, in work, is a power recovery ECO on the routed 2.0 layout that
keeps its pins, outline and function. The RTL is frozen at commit 2c28424 for 1.0 and 5717271 for 2.0, and 1.1 and
1.4 change it only through patches. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit, and a 2.0 RTL change must also pass the lockstep bench.

![Placement of release 2.0](doc/images/routed_2_0.png)

Release 2.0 as placed, with its routing drawn light (`make r2-image`). REF, OBS and RES stand upright in the west,
TABLE beside RES, the lanes and the bin accumulation fill the middle, and the three bin register files sit at the
east edge beside stage 2 of the sample bus.

## Targets

The figures of 1.4 come from `signoff_eco4` (work tree at commit 92f4ae4) and those of 2.0 from
`signoff_1474_closed` (work tree at commit 081d09a), own checks included, unless a cell names another run. The
release runs `release_1_4` (clean checkout of 143a5cd) and `release_2_0` (clean checkout of 19e5dc9) rebuilt both
layouts and signed them off with the release bars.

| Target | Specification | 1.4 | 2.0 |
|---|---|---|---|
| Setup at SS | 24 ps uncertainty, 5% OCV | +13.7 ps | +21.5 ps |
| Hold at FF | 8 ps uncertainty | +5.7 ps | +12.7 ps |
| Shift mode setup at SS | 10 ns | +138.3 ps | +136.0 ps |
| `bin_loop` setup at SS | 30 ps of slack | +45.9 ps | +65.8 ps |
| Port registers | within 30 ps of the mean | 12.7 ps | 7.2 ps |
| Clock slew | 60 ps | 36.5 ps | 30.9 ps |
| Clock insertion at SS, `core_clk` / `axi_clk` | equal trees | 206.6 / 202.5 ps | 202.9 / 209.0 ps |
| Memory clock lead | 25 ps over the earliest feeder | | 27.0 ps at FF, 30.3 ps at SS (OBS) |
| Iteration time | at most 6,400 cycles | 6,206 cycles, 5.05 us | 6,206 cycles, 4.21 us |
| Cycle behaviour | 1.4's at every output port in every cycle | | 27 runs equal, three faulty copies caught (`lockstep_bench`, commit 47c8cc9) |
| Aspect ratio | about 1.3:1 | 1.057 (listed miss) | 1.062 (listed miss) |
| Die area | at most 31,400 um², for 2.0 the locked 31,550 um² | 31,329 um² | 31,478 um² |
| Starting utilization | 53% | 53.0% (`release_1_0`), 56.5% routed | 53.1% (`r2_place_first`), 57.1% routed |
| SLVT share | at most 32% of cells | 5.5% | 30.9% |
| Static IR drop | 3% per rail at SS | 0.22% (1.4 mV) | 0.32% (2.02 mV) |
| Power at SS, workload | the release's goal | 23.01 mW (goal 23.40 mW) | 26.63 mW (goal 27.5 mW) |
| Clock network power | the release's goal | 1.47 mW (goal 1.80 mW) | 1.845 mW (goal 2.2 mW) |
| Logic cells | at most 62,000 | 31,572 | 32,021 |
| Spare cells | every site within 20 um of a cluster | 13 used, worst site 39.66 um (listed miss) | none used, worst site 38.31 um (listed miss) |
| Abstract | takes the place of 1.0 | equal to 1.0's (`release_1_4`) | equal to 1.0's but 0.864 um wider at the east edge (`release2_handoff`, commit 4e004f0) |
| Mutants | sign-off's bars | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the release bars in `release_1_4` | SIGNOFF PASS with the release bars, 31 checks, again in `release_2_0` |

The memories have typical-only timing, which sign-off derates by 10%, so every figure that rests on it is an
estimate. The [release notes](doc/release_notes.rst) give every release's figures and runs.

## Closed and open

On both releases the scan shift simulation passes on all 16 chains, the four-state check passes on the routed
netlist, and the routed netlist is proved equal to its RTL. Release 2.0 closed both misses of its first pass, the
clock power goal and the memory clock lead ([Clock tree of release 2.0](runs/release2_clock_tree.rst)).

The project's own checks pass but two, which [signoff/pending](signoff/pending) lists:

- `aspect_ratio` misses about 1.3:1. The upright 2048x39 memories set the core's least height at 167.94 um, and a
  1.3:1 core of the area that 53% gives would be lower than one memory.
- `spare_coverage` misses 20 um in the column seven sites wide between the capture memories u_obs and u_res, which
  both memories and their halos keep at least 22.6 um from any complete cluster. In 1.4 the sites around the four
  clusters with a used spare miss it too.

Release 2.0 keeps three weaknesses. Its SLVT share is 1.1 points under the limit. OBS leads by only 2 ps more than
hold at a memory input needs. The Liberty views ask up to 6.4 ps less hold at five AXI inputs than a chip timer
that counts inputs switching together, and up to 9.5 ps less at `obs_*` than the routed block with the constraints'
BUFx2 drivers (integration notes, Release 2.0, Liberty views). The release notes list these and those of earlier
releases, and [runs/README.rst](runs/README.rst) holds the run table.

## Build and test

You test the design with this command, which CI runs with two jobs (`.ci/run`):

    make check

It runs the testbench with coverage and mutants of 1.0, 1.1, 1.4 and 2.0, the unit benches of the first three, the
placed checks of 1.0 and 2.0 (floorplan and scan, equivalence, early sign-off), the four-state check of 1.0, and
the lockstep bench of 2.0 against 1.4 with its three faulty copies. The latest CI pass took 9 min 00 s on a clean
clone of commit 7e00438, and the CI service reported 555 s on the last landed change.

`make signoff` builds 1.0 and 2.0 to GDS, makes the ECOs of 1.1 to 1.4, compares each layout with its digest, and
runs on each the sign-off command, the own checks, the scan shift simulation, the four-state checks, routed
equivalence and the read-back of the hand-off views. The latest whole run, `release_2_0`, took 147 minutes 26
seconds on 8 threads for the six releases ([Release 2.0 from a clean checkout](runs/release_2_0.rst)). The targets
of 2.0 begin with `r2-` and those of the ECOs with `eco1-` to `eco4-`.

The build needs the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, the solver z3 for the
ECO's patch, and the machine's `signoff` command, which is the project's sign-off. Everything is built into
`build/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `sim/macros/`, `model/` | RTL, models of the SRAM macros, reference model |
| `tb/`, `tests/` | Testbench, unit benches, scan shift, four-state and lockstep benches, bad layouts for the spare check |
| `constraints/`, `flow/` | Timing constraints, layout settings and hooks (2.0's in `flow/dpd_adapt_1474/`) |
| `eco/eco1/` to `eco/eco4/` | Releases 1.1 to 1.4 with their patches, ECO scripts, make includes and start digests |
| `release2/` | Release 2.0's make rules, lockstep bench renaming script and layout digest |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, hand-off views, review, release notes, pictures |
| `runs/` | The run table and the records of the runs |
