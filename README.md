# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and a
bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat on
ASAP7 with seven SRAM macros in two speed grades, and as a derivative with eight.

Release 1.4 (sign-off level `dpd_adapt_eco4`) runs `core_clk` at 1228.8 MHz (813.8 ps). Releases 1.1 to 1.4 are
ECOs, each on the routed layout of the one before. Release 2.0 (`dpd_adapt_1474`) runs the function of 1.4 at
1474.56 MHz (678.1 ps) on a new layout, and release 2.1 (`dpd_adapt_1474_eco1`) is a leakage recovery ECO on the
routed 2.0 layout that keeps its function, pins, outline and LEF. The RTL is frozen at commit 2c28424 for 1.0 and 5717271 for 2.0, and 1.1 and
1.4 change it only through patches. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit, and a 2.0 RTL change must also pass the lockstep bench.

Release 3.0 (`dpd_adapt_wide`) runs the function of 1.4 at 1228.8 MHz with REF, OBS and RES built from
`fakeram7_256x256` macros, eight samples a row behind a row register, and the bins of OBS in a `fakeram_256x64`,
so that its core is 1.3:1 at 53%. Its memory list is therefore not the requirements': eight macros and no 2048x39,
against seven with three 2048x39. Its IR-drop figures for the new macros are derived, not given (3.0 mW for each
256x256, which carries one stream as a 2048x39 does, and 0.75 mW for the 256x64, whose word is a quarter as wide),
and the chip needs the memory supplier's views of the two new shapes. Every port behaves as 1.4's in every cycle,
except for the rows that an early end of a capture or second pass leaves behind (specification, Release 3.0,
Early ends). Its RTL, the 1.4 copy with a patch and three files of `release3/`, is frozen at commit a6fef50.

![Routed release 3.0](doc/images/routed_3_0.png)

Release 3.0 as routed (`make r3-routed-image`). REF and OBS face each other across one pin channel along the south
edge, OBS_BIN stands on OBS, RES stands back to back with OBS with TABLE beside it, the lanes fill the strip above,
and the three bin register files sit at the east edge beside stage 2 of the sample bus. The clock tree is drawn in
yellow.

## Targets

The figures of 1.4 come from `signoff_eco4` (work tree at commit 92f4ae4), those of 2.1 from
`signoff_1474_eco1` (work tree at commit ed40737) and those of 3.0 from its first full pass, `signoff_wide` (work
tree at commit 6a11d69, [First full pass of release 3.0](runs/release3_first_pass.rst)), own checks included,
unless a cell names another run. The
release runs `release_1_4` (clean checkout of 143a5cd) and `release_2_1` (clean checkout of c78010d) rebuilt
1.4 and 2.1 equal to their recorded layouts and signed them off with the release bars
([Release 2.1 from a clean checkout](runs/release_2_1.rst)). 2.0's figures are in the
[release notes](doc/release_notes.rst).

| Target | Specification | 1.4 | 2.1 | 3.0 |
|---|---|---|---|---|
| Setup at SS | 24 ps uncertainty, 5% OCV | +13.7 ps | +4.2 ps | +10.0 ps |
| Hold at FF | 8 ps uncertainty | +5.7 ps | +5.6 ps | +6.4 ps |
| Shift mode setup at SS | 10 ns | +138.3 ps | +120.1 ps | +131.5 ps |
| `bin_loop` setup at SS | 30 ps of slack | +45.9 ps | +32.8 ps | +34.6 ps |
| Port registers | within 30 ps of the mean | 12.7 ps | 8.0 ps | 15.2 ps |
| Clock slew | 60 ps | 36.5 ps | 30.0 ps | 57.1 ps |
| Clock insertion at SS, `core_clk` / `axi_clk` | equal trees | 206.6 / 202.5 ps | 203.3 / 208.9 ps | 193.6 / 206.3 ps |
| Memory clock lead | 25 ps over the earliest feeder | | 27.9 ps at FF, 33.5 ps at SS (OBS) | 33.1 ps at FF, 43.4 ps at SS (BIN_XIM) |
| Iteration time | at most 6,400 cycles | 6,206 cycles, 5.05 us | 6,206 cycles, 4.21 us | 6,206 cycles, 5.05 us |
| Cycle behaviour | 1.4's at every output port in every cycle | | 2.0's RTL, which 2.1 keeps: 27 runs equal, three faulty copies caught (`lockstep_bench`, commit 47c8cc9) | 47 runs equal but the early-end reads, four faulty copies caught (`release3_lockstep`) |
| Aspect ratio | about 1.3:1 | 1.057 (listed miss) | 1.062 (listed miss) | 1.297 |
| Die area | at most 31,400 um², for 2.0 the locked 31,550 um² | 31,329 um² | 31,478 um² | 30,104 um², to be locked |
| Starting utilization | 53% | 53.0% (`release_1_0`), 56.5% routed | 53.1% (`r2_place_first`), 56.9% routed | 53.0% (`release3_place`), 56.9% routed |
| SLVT share | at most 32% of cells | 5.5% | 12.7% (2.1's bound 17.2%) | 5.6% |
| Static IR drop | 3% per rail at SS | 0.22% (1.4 mV) | 0.45% (2.83 mV) | 0.53% (3.36 mV), derived macro figures |
| Power at SS, workload | the release's goal | 23.01 mW (goal 23.40 mW) | 25.27 mW (goal 26.23 mW), leakage 0.366 mW (goal 0.465 mW) | 24.27 mW (goal 24.5 mW), leakage 0.26 mW |
| Clock network power | the release's goal | 1.47 mW (goal 1.80 mW) | 1.846 mW (goal 1.85 mW) | 1.735 mW (goal 1.80 mW) |
| Logic cells | at most 62,000 | 31,572 | 32,021 | 34,122 (ceiling 67,000) |
| Spare cells | every site within 20 um of a cluster | 13 used, worst site 39.66 um (listed miss) | none used, worst site 38.31 um (listed miss) | none used, worst site 19.84 um |
| Abstract | takes the place of 1.0 | equal to 1.0's (`release_1_4`) | equal to 2.0's in all 14 items, which is 1.0's but 0.864 um wider at the east edge (`release21_power_recovery`) | not written yet; ports and pin order equal to 1.0's (`frozen`) |
| Mutants | sign-off's bars | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the release bars in `release_1_4` | SIGNOFF PASS, 30 checks (`signoff_1474_eco1`), 31 with the release bars in `release_2_1` | SIGNOFF PASS, 30 checks, the record written (`signoff_wide`); release bars not run |

The memories have typical-only timing, which sign-off derates by 10%, so every figure that rests on it is an
estimate. The [release notes](doc/release_notes.rst) give every release's figures and runs.

## Closed and open

On 1.4 and 2.1 the scan shift simulation passes on all 16 chains, the four-state check passes on the routed
netlist, and the routed netlist is proved equal to its RTL. Release 2.1 took 0.50 mW of leakage and 1.36 mW of
power back from 2.0 and met every goal set from its count
([Release 2.1: leakage and power recovery](runs/release21_power_recovery.rst)). Its abstract equals 2.0's.

Release 3.0 passed sign-off and every own check in its first full pass, the aspect ratio and spare coverage among
them, and keeps the edge hold margins itself, so neither hold note of 2.0 applies to it. Its routed netlist passes
the scan shift through all 16 chains and the four-state check, and is proved equal to its RTL. Its release bars,
hand-off views, a release run from a clean checkout and the lock of its die area are still to come. It keeps
+10.0 ps of setup, +6.4 ps of hold and 2.9 ps of clock slew to spare, and its spare coverage holds by 0.16 um.

For 1.0 to 2.1 the project's own checks pass but two, which [signoff/pending](signoff/pending) lists:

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

It runs the testbench with coverage and mutants of 1.0, 1.1, 1.4, 2.0 and 3.0 (2.1 has 2.0's RTL), the unit
benches of the first three, the placed checks of 1.0, 2.0 and 3.0 (floorplan and scan, equivalence, early
sign-off, and for 3.0 the aspect ratio and utilization at the floorplan), the four-state checks of 1.0 and 3.0, and
the lockstep benches of 2.0 and 3.0 against 1.4 with their faulty copies. CI passed in 13 min 38 s on a clean
clone of commit 82ca89e, after the first full pass of 3.0 was recorded.

`make signoff` builds 1.0, 2.0 and 3.0 to GDS, makes the ECOs of 1.1 to 1.4 and 2.1 and the power recovery of
3.0, compares each layout with its digest, and runs on each the sign-off command, the own checks, the scan shift
simulation, the four-state checks and routed equivalence, and for 1.0 to 2.1 the read-back of the hand-off views.
The latest whole run, `release_2_1`, took 171 minutes 39 seconds on 8 threads for the seven releases before 3.0
([Release 2.1 from a clean checkout](runs/release_2_1.rst)). The targets of 2.0 begin with `r2-`, those of 2.1
with `r21-`, those of 3.0 with `r3-` and those of the ECOs with `eco1-` to `eco4-`.

The build needs the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, the solver z3 for the
ECO's patch, and the machine's `signoff` command, which is the project's sign-off. Everything is built into
`build/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `sim/macros/`, `model/` | RTL, models of the SRAM macros, reference model |
| `tb/`, `tests/` | Testbench, unit benches, scan shift, four-state and lockstep benches, bad layouts for the spare check |
| `constraints/`, `flow/` | Timing constraints, layout settings and hooks (2.0's in `flow/dpd_adapt_1474/`, 3.0's in `flow/dpd_adapt_wide/`) |
| `eco/eco1/` to `eco/eco4/` | Releases 1.1 to 1.4 with their patches, ECO scripts, make includes and start digests |
| `release2/` | Release 2.0's make rules, lockstep bench renaming script and layout digest |
| `release21/` | Release 2.1's make rules, correlation and count scripts, and layout digest |
| `release3/` | Release 3.0's RTL patch and new files, make rules, lockstep bench rules and faulty copies, and layout digest |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, hand-off views, review, release notes, pictures |
| `runs/` | The run table and the records of the runs |
