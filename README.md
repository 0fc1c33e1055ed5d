# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and a
bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat on
ASAP7 with seven SRAM macros, in two speed grades.

Release 1.4 (sign-off level `dpd_adapt_eco4`) runs `core_clk` at 1228.8 MHz (813.8 ps). Releases 1.1 to 1.4 are
ECOs, each on the routed layout of the one before. Release 2.0 (`dpd_adapt_1474`) runs the function of 1.4 at
1474.56 MHz (678.1 ps) on a new layout, and release 2.1 (`dpd_adapt_1474_eco1`) is a leakage recovery ECO on the
routed 2.0 layout that keeps its function, pins, outline and LEF. The RTL is frozen at commit 2c28424 for 1.0 and 5717271 for 2.0, and 1.1 and
1.4 change it only through patches. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit, and a 2.0 RTL change must also pass the lockstep bench.

![Placement of release 2.0](doc/images/routed_2_0.png)

Release 2.0 as placed, with its routing drawn light (`make r2-image`). REF, OBS and RES stand upright in the west,
TABLE beside RES, the lanes and the bin accumulation fill the middle, and the three bin register files sit at the
east edge beside stage 2 of the sample bus. Release 2.1 keeps every cell in its place, and its changed cells are
drawn in [its record](runs/release21_power_recovery.rst).

## Targets

The figures of 1.4 come from `signoff_eco4` (work tree at commit 92f4ae4) and those of 2.1 from
`signoff_1474_eco1` (work tree at commit ed40737), own checks included, unless a cell names another run. The
release runs `release_1_4` (clean checkout of 143a5cd) and `release_2_1` (clean checkout of c78010d) rebuilt
1.4 and 2.1 equal to their recorded layouts and signed them off with the release bars
([Release 2.1 from a clean checkout](runs/release_2_1.rst)). 2.0's figures are in the
[release notes](doc/release_notes.rst).

| Target | Specification | 1.4 | 2.1 |
|---|---|---|---|
| Setup at SS | 24 ps uncertainty, 5% OCV | +13.7 ps | +4.2 ps |
| Hold at FF | 8 ps uncertainty | +5.7 ps | +5.6 ps |
| Shift mode setup at SS | 10 ns | +138.3 ps | +120.1 ps |
| `bin_loop` setup at SS | 30 ps of slack | +45.9 ps | +32.8 ps |
| Port registers | within 30 ps of the mean | 12.7 ps | 8.0 ps |
| Clock slew | 60 ps | 36.5 ps | 30.0 ps |
| Clock insertion at SS, `core_clk` / `axi_clk` | equal trees | 206.6 / 202.5 ps | 203.3 / 208.9 ps |
| Memory clock lead | 25 ps over the earliest feeder | | 27.9 ps at FF, 33.5 ps at SS (OBS) |
| Iteration time | at most 6,400 cycles | 6,206 cycles, 5.05 us | 6,206 cycles, 4.21 us |
| Cycle behaviour | 1.4's at every output port in every cycle | | 2.0's RTL, which 2.1 keeps: 27 runs equal, three faulty copies caught (`lockstep_bench`, commit 47c8cc9) |
| Aspect ratio | about 1.3:1 | 1.057 (listed miss) | 1.062 (listed miss) |
| Die area | at most 31,400 um², for 2.0 the locked 31,550 um² | 31,329 um² | 31,478 um² |
| Starting utilization | 53% | 53.0% (`release_1_0`), 56.5% routed | 53.1% (`r2_place_first`), 56.9% routed |
| SLVT share | at most 32% of cells | 5.5% | 12.7% (2.1's bound 17.2%) |
| Static IR drop | 3% per rail at SS | 0.22% (1.4 mV) | 0.45% (2.83 mV) |
| Power at SS, workload | the release's goal | 23.01 mW (goal 23.40 mW) | 25.27 mW (goal 26.23 mW), leakage 0.366 mW (goal 0.465 mW) |
| Clock network power | the release's goal | 1.47 mW (goal 1.80 mW) | 1.846 mW (goal 1.85 mW) |
| Logic cells | at most 62,000 | 31,572 | 32,021 |
| Spare cells | every site within 20 um of a cluster | 13 used, worst site 39.66 um (listed miss) | none used, worst site 38.31 um (listed miss) |
| Abstract | takes the place of 1.0 | equal to 1.0's (`release_1_4`) | equal to 2.0's in all 14 items, which is 1.0's but 0.864 um wider at the east edge (`release21_power_recovery`) |
| Mutants | sign-off's bars | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the release bars in `release_1_4` | SIGNOFF PASS, 30 checks (`signoff_1474_eco1`), 31 with the release bars in `release_2_1` |

The memories have typical-only timing, which sign-off derates by 10%, so every figure that rests on it is an
estimate. The [release notes](doc/release_notes.rst) give every release's figures and runs.

## Closed and open

On both releases the scan shift simulation passes on all 16 chains, the four-state check passes on the routed
netlist, and the routed netlist is proved equal to its RTL. Release 2.1 took 0.50 mW of leakage and 1.36 mW of
power back from 2.0 and met every goal set from its count
([Release 2.1: leakage and power recovery](runs/release21_power_recovery.rst)). Its abstract equals 2.0's.

The project's own checks pass but two, which [signoff/pending](signoff/pending) lists:

- `aspect_ratio` misses about 1.3:1. The upright 2048x39 memories set the core's least height at 167.94 um, and a
  1.3:1 core of the area that 53% gives would be lower than one memory.
- `spare_coverage` misses 20 um in the column seven sites wide between the capture memories u_obs and u_res, which
  both memories and their halos keep at least 22.6 um from any complete cluster. In 1.4 the sites around the four
  clusters with a used spare miss it too.

Release 2.1 keeps three weaknesses. Setup at SS keeps +4.2 ps and hold at FF +5.6 ps, so a later fix has little
room. The `obs_*` inputs keep 5.80 ps of hold with the constraints' BUFx2 driver, so the chip keeps the 10 ps note
of the integration notes (Release 2.1, Hold margins at the chip). The count that set its goals ran before four
settings that its failed data steps brought. The release notes list these and those of earlier releases, and
[runs/README.rst](runs/README.rst) holds the run table.

## Build and test

You test the design with this command, which CI runs with two jobs (`.ci/run`):

    make check

It runs the testbench with coverage and mutants of 1.0, 1.1, 1.4 and 2.0 (2.1 has 2.0's RTL), the unit benches of the first three, the
placed checks of 1.0 and 2.0 (floorplan and scan, equivalence, early sign-off), the four-state check of 1.0, and
the lockstep bench of 2.0 against 1.4 with its three faulty copies. CI passed in 9 min 9 s on a clean clone of
commit 0b18978, the commit that records the release run of 2.1.

`make signoff` builds 1.0 and 2.0 to GDS, makes the ECOs of 1.1 to 1.4 and 2.1, compares each layout with its digest, and
runs on each the sign-off command, the own checks, the scan shift simulation, the four-state checks, routed
equivalence and the read-back of the hand-off views. The latest whole run, `release_2_1`, took 171 minutes 39
seconds on 8 threads for the seven releases ([Release 2.1 from a clean checkout](runs/release_2_1.rst)).
The targets of 2.0 begin with `r2-`, those of 2.1 with `r21-` and those of the ECOs with `eco1-` to `eco4-`.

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
| `release21/` | Release 2.1's make rules, correlation and count scripts, and layout digest |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, hand-off views, review, release notes, pictures |
| `runs/` | The run table and the records of the runs |
