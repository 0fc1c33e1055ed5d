# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and a
bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat on
ASAP7 with seven SRAM macros in two speed grades, and as a derivative with eight.

The project hands off three releases, all with the reset crossings repaired: every reset reaches each clock domain
only at an edge of its own clock, so the readies and `tx_out_valid` change only at their clock's edges
(interface description, Resets). Release 1.5 (sign-off level `dpd_adapt_eco5`) runs `core_clk` at 1228.8 MHz
(813.8 ps), release 2.2 (`dpd_adapt_1474_eco2`) runs the same function at 1474.56 MHz (678.1 ps), and release 3.0
(`dpd_adapt_wide`) is the derivative below. Releases 1.1 to 1.5 are ECOs, each on the routed layout of the one
before. Release 2.0 (`dpd_adapt_1474`) runs the function of 1.4 at 1474.56 MHz on a new layout, release 2.1
(`dpd_adapt_1474_eco1`) is a leakage recovery ECO on it, and 2.2 repairs the reset crossings on 2.1 as 1.5 does on
1.4. The releases before 1.5 and 2.2 are built as the starts of those ECOs and keep their own sign-off. The RTL
is frozen at commit 2c28424 for 1.0 and 5717271 for 2.0, and 1.1, 1.4 and 1.5 change it only through patches. A
later RTL change needs a reason from a report, a review or a failing test, named in its commit, and a 2.0 or 3.0
RTL change must also pass the lockstep bench.

Release 3.0 (`dpd_adapt_wide`) runs the function of 1.5 at 1228.8 MHz with REF, OBS and RES built from
`fakeram7_256x256` macros, eight samples a row behind a row register, and the bins of OBS in a `fakeram_256x64`,
so that its core is 1.3:1 at 53%. Its memory list is therefore not the requirements': eight macros and no 2048x39,
against seven with three 2048x39. Its IR-drop figures for the new macros are derived, not given (3.0 mW for each
256x256, which carries one stream as a 2048x39 does, and 0.75 mW for the 256x64, whose word is a quarter as wide),
and the chip needs the memory supplier's views of the two new shapes. Every port behaves as 1.5's in every cycle,
except for the rows that an early end of a capture or second pass leaves behind (specification, Release 3.0,
Early ends). Its RTL, the 1.5 copy with a patch and three files of `release3/`, is frozen at commit 3274669. Its
spare clusters stand on their lattice places, and the tree stage stops if any site lies beyond 20 um of one. The
two layouts of 3.0 that this one replaces are rebuilt by `make r3-recovery`, each equal to the
`release3/release_3_0.digest` of its commit: the first, from the 1.4 copy before the repair, at commit 28050f1,
and the one of the reset repair, whose spare coverage missed 20 um, at commit c47a22a.

![Routed release 3.0](doc/images/routed_3_0.png)

Release 3.0 as routed (`make r3-routed-image`). REF and OBS face each other across one pin channel along the south
edge, OBS_BIN stands on OBS, RES stands back to back with OBS with TABLE beside it, the lanes fill the strip above,
and the three bin register files sit at the east edge beside stage 2 of the sample bus. The clock tree is drawn in
yellow.

## Targets

The figures of 1.5 come from its recorded sign-off run `signoff_eco5`, those of 2.2 from `signoff_1474_eco2` and
those of 3.0 from `signoff_wide_spares`, on the work tree at commit e09c4e1 for 1.5 and 2.2 and at commit 29ba8d8
for 3.0, each with its own checks, unless a cell names another run ([Releases 1.5, 2.2 and 3.0: the reset
crossings](runs/reset_crossings.rst), [Release 3.0: spare coverage held at the lattice](runs/release3_spares.rst)).
The earlier releases' figures are in the [release notes](doc/release_notes.rst).

| Target | Specification | 1.5 | 2.2 | 3.0 |
|---|---|---|---|---|
| Setup at SS | 24 ps uncertainty, 5% OCV | +13.9 ps | +4.2 ps | +10.0 ps |
| Hold at FF | 8 ps uncertainty | +5.8 ps | +6.1 ps | +5.5 ps |
| Shift mode setup at SS | 10 ns | +138.6 ps | +120.1 ps | +131.1 ps |
| `bin_loop` setup at SS | 30 ps of slack | +45.9 ps | +32.8 ps | +42.1 ps |
| Port registers | within 30 ps of the mean | 12.7 ps | 8.0 ps | 11.3 ps |
| Clock slew | 60 ps | 36.5 ps | 30.0 ps | 57.0 ps |
| Clock insertion at SS, `core_clk` / `axi_clk` | equal trees | 206.6 / 203.5 ps | 203.3 / 209.0 ps | 205.5 / 201.1 ps |
| Memory clock lead | 25 ps over the earliest feeder | 35.3 ps at FF, 42.5 ps at SS (REF) | 32.7 ps at FF, 38.4 ps at SS (OBS) | 36.8 ps at FF (TABLE), 57.2 ps at SS (BIN_XIM) |
| Iteration time | at most 6,400 cycles | 6,206 cycles, 5.05 us | 6,206 cycles, 4.21 us | 6,206 cycles, 5.05 us |
| Resets | each reset reaches a clock domain only at its edges | `tb_reset_edges` passes, fails on 1.4 | 1.5's RTL at 678.1 ps | 1.5's RTL with the 3.0 patch |
| Cycle behaviour | 1.5's at every output port in every cycle | | 1.5's RTL | 47 runs equal but the early-end reads, four faulty copies caught (`release3_lockstep`, baseline 1.5) |
| Aspect ratio | about 1.3:1 | 1.057 (listed miss) | 1.062 (listed miss) | 1.297 |
| Die area | at most 31,400 um², for 2.x the locked 31,550 um² | 31,329 um² | 31,478 um² | 30,104 um², to be locked |
| Starting utilization | 53% | 53.0% (`release_1_0`), 56.5% routed | 53.1% (`r2_place_first`), 56.9% routed | 53.0%, 56.9% routed |
| SLVT share | at most 32% of cells | 5.5% | 12.7% (2.1's bound 17.2%) | 5.7% |
| Static IR drop | 3% per rail at SS | 0.22% (1.38 mV) | 0.45% (2.84 mV) | 0.41% (2.58 mV), derived macro figures |
| Power at SS, workload | the release's goal | 23.01 mW (goal 23.40 mW) | 25.29 mW (goal 26.23 mW), leakage 0.367 mW (goal 0.465 mW) | 24.34 mW (goal 24.5 mW), leakage 0.27 mW |
| Clock network power | the release's goal | 1.47 mW (goal 1.80 mW) | 1.846 mW (goal 1.85 mW) | 1.773 mW (goal 1.80 mW) |
| Logic cells | at most 62,000 | 31,198 | 32,875 | 34,143 (ceiling 67,000) |
| ECO changes | the release's bounds | 79 cells added, 96 removed, 0 moved, 317 nets rerouted | 76 added, 79 removed, 1 moved, 309 nets | new layout |
| Spare cells | every site within 20 um of a cluster | 13 used, worst site 39.66 um (listed miss) | none used, worst site 38.31 um (listed miss) | none used, worst site 18.68 um |
| Abstract | takes the place of the release before | equal to 1.0's in all 14 items (`eco5-handoff`) | equal to 2.1's in all 14 items (`r22-handoff`) | not written yet; ports and pin order equal to 1.0's (`frozen`) |
| Mutants | sign-off's bars | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the record written | SIGNOFF PASS, 30 checks, the record written | SIGNOFF PASS, 30 checks, the record written; release bars not run |

The memories have typical-only timing, which sign-off derates by 10%, so every figure that rests on it is an
estimate. The [release notes](doc/release_notes.rst) give every release's figures and runs.

## Closed and open

On 1.5, 2.2 and 3.0 the scan shift simulation passes on all 16 chains, the four-state check passes on the routed
netlist, and the routed netlist is proved equal to its RTL. The new unit bench `tb_reset_edges` fails on 1.4 and
passes on 1.5, the locked bench passes on 1.5 with 1.5's patch of its reset checks, and the lockstep bench finds
3.0 equal to 1.5 in 47 runs ([Release 1.5: the reset edges](runs/eco5_reset_edges.rst)). 1.5 and 2.2 are ECOs of
79 and 76 added cells on 1.4 and 2.1, so their timing and power are those of their starts.

Release 3.0 was built again from its RTL with the repair, and with its spare clusters on their lattice places
([Release 3.0: spare coverage held at the lattice](runs/release3_spares.rst)). It keeps the edge hold margins
itself (26.36 ps at the AXI handshake inputs and 23.60 ps at `obs_*`), so neither hold note of 2.0 applies to it,
but it keeps only +5.5 ps of hold at FF, 3.0 ps of clock slew and 0.027 mW of clock network power to spare. Its
release bars, hand-off views, a release run from a clean checkout and the lock of its die area are still to come.

The project's own checks pass but two, which [signoff/pending](signoff/pending) lists:

- `aspect_ratio` misses about 1.3:1 in every release but 3.0. The upright 2048x39 memories set the core's least
  height at 167.94 um, and a 1.3:1 core of the area that 53% gives would be lower than one memory.
- `spare_coverage` misses 20 um in the column seven sites wide between the capture memories u_obs and u_res of
  1.x and 2.x, which both memories and their halos keep at least 22.6 um from any complete cluster. In 1.4 and 1.5
  the sites around the four clusters with a used spare miss it too.

Release 2.2 keeps the weaknesses of 2.1. Setup at SS keeps +4.2 ps and hold at FF +6.1 ps, so a later fix has
little room, and the chip keeps the 10 ps hold note at the `obs_*` inputs (integration notes, Release 2.1, Hold
margins at the chip). `make signoff` has not been run from a clean checkout since the repair. The release notes
list the weaknesses of every release, and [runs/README.rst](runs/README.rst) holds the run table.

## Build and test

You test the design with this command, which CI runs with two jobs (`.ci/run`):

    make check

It runs the testbench with coverage and mutants of 1.0, 1.1, 1.4, 1.5, 2.0 and 3.0 (2.1 has 2.0's RTL and 2.2
1.5's), the unit benches of 1.0, 1.1, 1.4 and 1.5, the placed checks of 1.0, 2.0 and 3.0 (floorplan and scan,
equivalence, early sign-off, and for 3.0 the aspect ratio and utilization at the floorplan), the four-state checks
of 1.0, 1.5 and 3.0, and the lockstep benches of 2.0 against 1.4 and of 3.0 against 1.5 with their faulty copies.
CI passed in 25 min 40 s on a clean clone of commit 09c1446, with the checks of 1.5 and the lockstep bench of 3.0
against 1.5.

`make signoff` builds 1.0, 2.0 and 3.0 to GDS, makes the ECOs of 1.1 to 1.5, 2.1 and 2.2 and the power recovery
of 3.0, compares each layout with its digest, and runs on each the sign-off command, the own checks, the scan
shift simulation, the four-state checks and routed equivalence, and for 1.0 to 2.2 the read-back of the hand-off
views. The latest whole run, `release_2_1`, took 171 minutes 39 seconds on 8 threads for the seven releases before
3.0 ([Release 2.1 from a clean checkout](runs/release_2_1.rst)); it has not been run since 3.0, 1.5 and 2.2 were
added. The targets of 2.0 begin with `r2-`, those of 2.1 with `r21-`, those of 2.2 with `r22-`, those of 3.0 with
`r3-` and those of the ECOs with `eco1-` to `eco5-`.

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
| `eco/eco1/` to `eco/eco5/` | Releases 1.1 to 1.5 with their patches, ECO scripts, make includes and digests |
| `release2/` | Release 2.0's make rules, lockstep bench renaming script and layout digest |
| `release21/` | Release 2.1's make rules, correlation and count scripts, and layout digest |
| `release22/` | Release 2.2's make rules and layout digest |
| `release3/` | Release 3.0's RTL patch and new files, make rules, lockstep bench rules and faulty copies, and layout digest |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, hand-off views, review, release notes, pictures |
| `runs/` | The run table and the records of the runs |
