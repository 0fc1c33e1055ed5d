# dpd_adapt

`dpd_adapt` is the adaptation engine of the digital predistortion of a 5G transceiver. It captures 2,048 aligned
samples of one transmit chain and of the observation receiver, replays them three times through seven lanes and
a bin accumulator, and leaves the sums for firmware's two least-squares fits behind an AXI4-Lite slave. It also
carries the four chains' 128-bit sample bus from west to east in exactly two cycles. The block is hardened flat
on ASAP7 with seven SRAM macros, in two speed grades. Releases 1.0 to 1.4 run `core_clk` at 1228.8 MHz. Release
2.0 runs it at 1474.56 MHz with the function of 1.4 and a layout of its own.

![Placement of release 2.0](doc/images/routed_2_0.png)

The picture shows the placement of release 2.0 with its routing drawn light (die 182.736 x 172.260 um, drawn by
`make r2-image`). REF, OBS and RES stand upright in the west, TABLE beside RES, the lanes and the bin accumulation
fill the middle, and the three bin register files sit at the east edge beside stage 2 of the sample bus. A close
view of the clock tree at OBS is in [doc/images/clock_2_0_obs.png](doc/images/clock_2_0_obs.png), and the routed
1.0 in [doc/images/routed.png](doc/images/routed.png) (`make routed-image`).

**RTL freeze.** The RTL is frozen at commit 2c28424 and has not changed since. Release 1.1 changes it only through
the patch in `eco/eco1/`, which make applies to a copy, releases 1.2 and 1.3 keep the function of 1.1, and
release 1.4 adds the automatic table pass through the patch in `eco/eco4/`. The outline is a core of 177.552 x
167.940 um and a die of 181.872 x 172.260 um (31,329 um², within the specification's 31,400 um²). A later RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Release 2.0

Release 2.0 runs `core_clk` at 678.1 ps (1474.56 MHz) and `axi_clk` at 1356.2 ps (737.28 MHz). It keeps the
function of 1.4 and its behaviour at every port in every cycle, and it is a new layout from the RTL, not an ECO.
Its sign-off level is `dpd_adapt_1474`. The make rules, the lockstep bench's renaming script and the digest of the
released layout are in `release2/`, the flow settings and the clock tree stage in `flow/dpd_adapt_1474/`, and the
constraints in `constraints/dpd_adapt_1474_*.sdc`.

**RTL freeze of 2.0.** The survey at 678.1 ps and the first full pass called for no RTL change, so the RTL of 2.0
is the patched RTL of 1.4, frozen at commit 5717271. A later 2.0 RTL change needs a reason from a report, a review
or a failing test, and it must pass the lockstep bench again. The outline was sized at 53% from the netlist of 2.0.
It is a core of 178.416 x 167.940 um and a die of 182.736 x 172.260 um (31,478 um², against the locked goal of
31,550 um²), 0.864 um wider than 1.0 at the east edge, with every pin on its edge and in its order.

The recorded sign-off run `signoff_1474_closed` gave SIGNOFF PASS with the release bars, 31 checks passed. It ran
in the work tree at commit 081d09a, on the layout that the clock stage of commit 2e2fc1a built.

**Release run.** `release_2_0`, a `make signoff` of a clean checkout of commit 19e5dc9, rebuilt all six releases
in 147 minutes and ended with exit status 0. Releases 1.0 to 1.4 matched their digests, so the Makefile's
variables for 2.0 left them as they were, and the rebuilt 2.0 matched the committed digest of the layout that
`signoff_1474_closed` judged. All six configurations gave SIGNOFF PASS, 1.4 and 2.0 with the release bars, and
every own check passed but the listed aspect ratio and spare coverage ([Release 2.0 from a clean
checkout](runs/release_2_0.rst)). Later commits add the lockstep bench to `make check`, redraw the pictures of
2.0 and change documents. None of them touches a rule or script that `make signoff` runs.

## Targets and results

Release 1.1 adds the register `CAPTURE_ERROR_INFO` at 0x0014 as a functional ECO on the routed layout of release
1.0, which stays buildable with its verdict (`eco/eco1/`, `runs/eco1_capture_error_info.rst`). Release 1.2 takes
the timing surplus of the 1.1 layout back as power, as an ECO of sizes, threshold voltages and repair buffers on
the routed 1.1 layout (`eco/eco2/`, `runs/eco2_power_recovery.rst`). Release 1.3 adds 52 clusters of spare
gates and flip-flops to the routed 1.2 layout as a placement ECO, so that a later fix can be made in metal only
(`eco/eco3/`, `runs/eco3_spare_cells.rst`). The 1.0 sign-off figures come from
`signoff_outline_53` on a clean checkout of commit 21c4da0, and its own checks' figures from `release_1_0`, a
`make signoff` from a clean checkout of commit 14c529d. The 1.1 sign-off figures come from `signoff_eco1`, the
recorded run of `dpd_adapt_eco1` in the work tree at commit 85e4037, and its own checks' figures from
`release_1_1`, a `make signoff` from a clean checkout of commit 7dbdb6c. The 1.2 figures come from `signoff_eco2`,
the recorded run of `dpd_adapt_eco2` on the layout of commit 178df6c, and its own checks in the same work tree.
`release_1_2`, a `make signoff` from a clean checkout, rebuilt all three layouts (`runs/release_1_2.rst`). The
1.3 figures come from `signoff_eco3`, the recorded run of `dpd_adapt_eco3` in the work tree at commit e84d107, and
its own checks in the same work tree. `release_1_3`, a `make signoff` from a clean checkout of commit faf3705,
rebuilt all four layouts (`runs/release_1_3.rst`). Later commits change documents only, apart from the work on
releases 1.4 and 2.0.

Release 1.4 adds the automatic table pass (`AUTO_TABLE`, bit 2 of `CAPTURE_CONFIG`) as a change in the metal
layers alone on the spare cells of 1.3: 11 spare gates and two spare flip-flops carry it, every cell and fill cell
keeps its place, and M5 to M7 and V4 to V6 keep every shape (`eco/eco4/`, `runs/eco4_metal_only.rst`). The 1.4
figures come from `signoff_eco4`, the recorded run of `dpd_adapt_eco4` in the work tree at commit 92f4ae4, on the layout that the
ECO scripts of commit c8529b9 built, and its own checks in the same work tree. `release_1_4`, a `make signoff` from a clean checkout of commit 143a5cd,
rebuilt all five layouts, gave SIGNOFF PASS for every configuration and the release bars of 1.4, and reproduced the
1.4 layout byte for byte (`runs/release_1_4.rst`).

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | Runs (1.0, 1.1, 1.2, 1.3, 1.4) |
|---|---|---|---|---|---|---|---|
| core_clk setup at SS | 813.8 ps, 24 ps uncertainty, 5% OCV | +21.2 ps | +19.7 ps | +13.8 ps | +13.8 ps | +13.7 ps | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Hold at FF | 8 ps uncertainty | +13.5 ps | +14.3 ps | +5.7 ps | +5.7 ps | +5.7 ps | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Shift mode setup at SS | 10 ns | +7,625 ps on register paths, +165.7 ps on the reset recovery | +164.5 ps on the worst path | +139.0 ps on the worst path | +137.9 ps on the worst path | +138.3 ps on the worst path | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| bin_loop setup at SS | 30 ps of slack | +83.0 ps | +59.8 ps | +45.9 ps | +45.9 ps | +45.9 ps | sign-off's setup report, `signoff_outline_53`; own check, `release_1_1`; `signoff_eco2`; own check, `signoff_eco3`; own check, `signoff_eco4` |
| Port registers | within 30 ps of the mean | 10.6 ps at most (FF) | 9.9 ps | 12.7 ps | 12.7 ps | 12.7 ps | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Clock slew | 60 ps | 22.3 ps | 25.8 ps | 36.5 ps | 36.5 ps | 36.5 ps | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Clock insertion, core_clk / axi_clk | equal trees | 190.2 / 190.1 ps at SS, 121.9 / 124.6 ps at FF | 192.0 / 190.2 ps at SS, 123.1 / 124.6 ps at FF | 206.5 / 202.5 ps at SS, 126.0 / 123.4 ps at FF | 206.5 / 202.5 ps at SS, 126.0 / 123.4 ps at FF | 206.6 / 202.5 ps at SS, 126.1 / 123.4 ps at FF | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Iteration time | at most 6,400 cycles | 6,206 cycles | 6,206 cycles | 6,206 cycles | 6,206 cycles | 6,206 cycles, also with an automatic pass | bench run `test=workload` |
| Same-bin test | bit-exact against the model | passes on the RTL and on the synthesized and routed netlists | the same | the same | the same | the same, also with an automatic pass | bench run `test=same_bin`, sign-off gatesim |
| Capture error report | each case of the interface description | | passes against the model on the RTL and both netlists | the same | the same | the same | bench runs `test=error_info`, `test=error_info_access` |
| Outline | about 1.3:1, long along the bus | 1.057, core 177.552 x 167.940 um (listed miss) | the same outline | the same outline | the same outline | the same outline | own check `aspect_ratio`, `release_1_0`, `release_1_1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Starting utilization | 53% | 53.0% at the floorplan, 56.3% routed | 56.4% routed | 56.1% routed | 56.5% routed | 56.5% routed | own check, `release_1_0`, `release_1_1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Die area | at most 31,400 um² | 31,329 um² | 31,329 um² | 31,329 um² | 31,329 um² | 31,329 um² | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| SLVT share | at most 32% of cells | 5.5% | 5.5% | 3.6% | 5.5% | 5.5% | own check, `release_1_0`, `release_1_1`; `signoff_eco2`; own check, `signoff_eco3`; own check, `signoff_eco4` |
| Static IR drop | 3% per rail at SS | 0.29% on VDD, 0.33% on VSS (2.1 mV) with feed points every 21.6 um | 0.33% (2.1 mV) | 0.22% (1.4 mV) | 0.22% (1.4 mV) | 0.22% (1.4 mV) | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Power at SS |  | 23.9 mW, 15.0 mW of it in the memories | 23.9 mW, 15.0 mW in the memories | 22.95 mW, 1.47 mW of it in the clock network (goals 23.40 and 1.80 mW) | 23.00 mW, 1.47 mW in the clock network (goals 23.40 and 1.80 mW) | 23.01 mW, 1.47 mW in the clock network (goals 23.40 and 1.80 mW) | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Size | about 31,000 cells (plan), at most 62,000 | 30,891 logic cells, LANES = 7 | 31,166 logic cells in the patched synthesis | 31,166 logic cells, as 1.1 | 31,166 logic cells and 832 spare and tie cells | 31,572 logic cells in the patched synthesis, and 832 spare and tie cells, 13 of them used | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| ECO | goals from the patch's size |  | 617 cells added, 551 removed, 1 moved, 2,202 nets rerouted | 0 cells added, 94 removed, 7,064 resized, 0 moved, 3,395 nets rerouted | 832 cells added, 0 removed, 0 resized, 0 moved, 140 nets rerouted (goals 832, 0, 0, 0 and 208) | 0 cells added, removed, resized or moved, 36 nets rerouted (goals 0, 0, 0, 0 and 57); M5 to M7 and V4 to V6 unchanged | `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Pin compatibility | 1.1 takes the place of 1.0 |  | the abstracts agree in all 14 items | the abstract agrees with 1.0 in all 14 items | the abstract agrees with 1.0 in all 14 items | the abstract agrees with 1.0 in all 14 items | `make check-lef`, `eco1_lef_compare`; `make eco2-check-lef`, `release_1_2`; `make eco3-check-lef`, `release_1_3`; `make eco4-check-lef`, `release_1_4` |
| Mutants | sign-off's bars, 26 of 30 and 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | pass | pass | `signoff_outline_53`, `signoff_eco1`; `signoff_eco2`; `signoff_eco3`; `signoff_eco4` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the record check and the release bars | SIGNOFF PASS, 30 checks with the frozen check and goals; 31 with the record check and the release bars | SIGNOFF PASS, 31 checks with the frozen check, seven goals and the record, in `release_1_2` | SIGNOFF PASS, 31 checks with the frozen check, nine goals and the record, in `release_1_3` | SIGNOFF PASS, 30 checks with the frozen check (base layers and the held layers M5 to M7, V4 to V6), nine goals and the record; also with the release bars in `release_1_4` | `signoff_outline_53`, `release_1_0`; `signoff_eco1`, `release_1_1`; `signoff_eco2`, `release_1_2`; `signoff_eco3`, `release_1_3`; `signoff_eco4`, `release_1_4` |
| Spare cells | about 2% of logic cells and 1% of flip-flops, every site within 20 um of a cluster | | | | 52 clusters: 676 gates, 52 flip-flops, 104 ties; every site within 19.47 um except one column of seven sites at 38.2 um (listed miss) | 13 used; 48 free complete clusters, worst site 39.66 um from one (listed miss) | own check `check-spares`, `signoff_eco3`; own check `eco4-check-spares`, `signoff_eco4` |

The figures of 2.0 come from `signoff_1474_closed` (commit 081d09a) and the own checks in the same work tree,
except where the table names another run.

| Target | Specification, 2.0 | 2.0 | Run |
|---|---|---|---|
| core_clk setup at SS | 678.1 ps, 24 ps uncertainty, 5% OCV | +21.5 ps | `signoff_1474_closed` |
| Hold at FF | 8 ps uncertainty | +12.7 ps | `signoff_1474_closed` |
| Shift mode setup at SS | 10 ns | +136.0 ps on the worst path | `signoff_1474_closed` |
| bin_loop setup at SS | 30 ps of slack | +65.8 ps | own check, `signoff_1474_closed` |
| Port registers | within 30 ps of the mean | 7.2 ps | `signoff_1474_closed` |
| Clock slew, skew | 60 ps | 30.9 ps, 14.3 ps | `signoff_1474_closed` |
| Clock insertion, core_clk / axi_clk | equal trees | 202.9 / 209.0 ps at SS, 125.8 / 124.1 ps at FF | `signoff_1474_closed` |
| Memory clock lead | at least 25 ps over the earliest feeding flip-flop | 27.0 ps at FF and 30.3 ps at SS (OBS, the least) | own check, `signoff_1474_closed` |
| Iteration time | at most 6,400 cycles | 6,206 cycles, 4.21 us | bench run `test=workload,period_ns=0.6781` in `signoff_1474_closed` |
| Same-bin test, capture error report | as in 1.4 | pass on the RTL and on the synthesized and routed netlists (bench 15 of 15, gate-level 22 of 22) | `signoff_1474_closed` |
| Cycle behaviour | equal to 1.4's at every output port in every cycle | 27 runs equal, and each of three faulty copies caught. The 2.0 patch is empty, so the bench compares two equal copies of the 1.4 RTL. Its 27 equal runs show that the copy and the renaming kept the function, and its three faulty copies show that it can catch a fault of one cycle. Both stay in `make check` (`make r2-lockstep`, `make r2-lockstep-faults`), so CI compares any later 2.0 RTL change with 1.4 | `lockstep_bench` (commit 47c8cc9) |
| Outline | about 1.3:1, long along the bus | 1.062, core 178.416 x 167.940 um (listed miss) | own check `aspect_ratio`, `signoff_1474_closed` |
| Starting utilization | 53% | 53.1% at the floorplan, 57.1% routed | `r2_place_first`; `signoff_1474_closed` |
| Die area | at most 31,550 um² (locked goal) | 31,478 um² | `signoff_1474_closed` |
| SLVT share | at most 32% of cells | 30.9% | own check, `signoff_1474_closed` |
| Static IR drop | 3% per rail at SS | 0.32% (2.02 mV) | `signoff_1474_closed` |
| Power at SS, workload at 678.1 ps | at most 27.5 mW (goal) | 26.63 mW, 15.04 mW of it in the memories | `signoff_1474_closed` |
| Clock network power | at most 2.2 mW (goal) | 1.845 mW, against 2.556 mW in the first pass | `signoff_1474_closed`, `signoff_1474` |
| Size | compared with 1.4's 31,572 logic cells | 32,021 logic cells, and 832 spare and tie cells in 52 clusters | `signoff_1474_closed` |
| Pin compatibility | 2.0 takes the place of 1.0 in a wider slot | the abstract equals 1.0's but for the outline, 0.864 um wider at the east edge | `make r2-check-lef`, `release2_handoff` (commit 4e004f0) |
| Mutants | sign-off's bars | 28 of 30, 19 of 20 (93.3%, 95%) | `signoff_1474_closed` |
| DRC, LVS | no error beyond a stock block's | pass, with 0 overflow and 0 router violations | `signoff_1474_closed` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks; the same in the release run, with the layout equal to its digest | `signoff_1474_closed`; `release_2_0` (commit 19e5dc9) |
| Spare cells | every site within 20 um of a cluster | 52 clusters, none used. Worst site 38.31 um, only in the column between OBS and RES (listed miss) | own check `r2-check-spares`, `signoff_1474_closed` |

The memories have typical-only timing, which sign-off derates by 10%, so every timing figure that rests on them
is an estimate.

## What is closed and what is open

The sign-off command passes on the routed layouts of all five releases, 1.0 to 1.4, and so do the project's own
checks but two. On each, the scan shift simulation of the routed netlist passes on all 16 chains, the four-state
check passes on the RTL, the synthesized netlist and the routed netlist (`runs/xcheck_routed.rst`), and the routed
netlist is proved equal to its RTL. Each ECO starts only from a rebuilt layout that equals the committed digest of
the release before it. The rebuilt 1.4 is also compared with the committed digest of the released 1.4 layout
(`eco/eco4/release_1_4.digest`, `make eco4-release-compare`), which `make signoff` runs before the 1.4 checks, and
the comparison was seen to fail on a copy with one component moved (`make eco4-release-compare-bad-input`). The
hand-off views of every release are written by `make handoff` and read back, and the abstracts of 1.1 to 1.4 equal
that of 1.0 (`doc/handoff.rst`, `runs/release_1_4.rst`). Release 1.2 meets both power goals, 22.95 mW against
23.40 mW and 1.47 mW of clock power against 1.80 mW. Release 1.3 holds them at 23.00 and 1.47 mW with its spares,
whose map is in `doc/spare_map.rst`, and release 1.4 at 23.01 and 1.47 mW.

Release 2.0 passes the sign-off command with the release bars (`signoff_1474_closed`), and its own checks pass but
the same two. It closed both misses of its first pass. The clock network, now built by a tree stage of its own from
1.2's cells, meets the goal of 2.2 mW. Each memory's clock is now aimed at its earliest feeding flip-flop and
measured at FF and at SS, so OBS, which keeps the least lead, now leads by more than the 25 ps asked for at both
corners ([Clock tree of release 2.0](runs/release2_clock_tree.rst)).
`make signoff` compares the rebuilt 2.0 with the digest of its released layout (`make r2-release-compare`), and the
comparison fails on a copy with one component moved (`make r2-release-compare-bad-input`). The hand-off views of
2.0 are written and read back by `make r2-handoff`, and its abstract equals that of 1.0 but for the outline
([Hand-off views of release 2.0](runs/release2_handoff.rst)). On the layout with the rebuilt tree (work tree at
commit 4c400a8), the scan shift simulation passes on all 16 chains, the four-state check of the routed netlist
passes, and the routed netlist is proved equal to the 2.0 RTL (`make r2-scan-shift`, `make r2-xcheck-routed`,
`make r2-equiv`).

Open, and listed in `signoff/pending`:

- `aspect_ratio`: 1.057 against about 1.3:1. The upright 2048x39 memories set the core's least height at
  167.94 um, and a 1.3:1 core of the area that 53% gives would be 151.5 um tall, lower than one memory. The area
  is held (die 31,329 um² against 31,400) and the shape misses, so the design is not signed off as a whole.
  The core of 2.0 is 178.416 um wide, and its ratio is 1.062.
- `spare_coverage` (1.3): 38.2 um against 20 um, at the 4,354 sites of the column seven sites wide between the
  capture memories u_obs and u_res. Both memories and their halos stand between it and any row that can hold a
  complete cluster, so no cluster can be nearer than 22.6 um. Every other site is within 19.47 um of a cluster.
  In 1.4 the four clusters with a used spare no longer count as complete, and the worst site is 39.66 um from a
  complete free cluster. In 2.0, whose clusters follow the rules of 1.3 and are placed before the clock tree, the
  worst site is 38.31 um away, again only in that column.

Known weaknesses, written down where they apply:

- Four mutants of the sign-off draw survive: two clock gates held open and two changes that no port can show
  (the reasons are in `tb/README.rst`). The bars pass.
- BIN_XRE, the memory farthest from the clock pins, leads its registers by about 37 ps at FF instead of the
  designed 40 ps (`runs/cts_slvt_tree.rst`).
- In 1.1 the new read mux loads the bin read registers, and `bin_loop` keeps +59.8 ps against 83.0 ps in 1.0
  (30 ps asked for).
- The ECO's patch finds changed registers by random patterns and by what the new flip-flops reach, and proves
  every net that it reuses with the solver. A change that neither shows would leave a register unpatched, which
  the equivalence checks would then fail. They pass (`runs/eco1_capture_error_info.rst`).
- The 1.1 ECO replaced the input cones of 236 register inputs, the 168 tap bits among them, for a change of 29
  flip-flops. The patched RTL added 0x0014 to the shared address case, and synthesis folded the new decode into the
  write enables of every register, so their next states differ in states that the design never enters. A later
  functional patch gives a new address a compare of its own that only the changed registers read, and its list of
  changed register inputs must name only those before any ECO runs (`runs/eco1_capture_error_info.rst`, "Scope of
  the patch"). Release 1.1 stays as released.
- Release 1.2 spends timing margin on power. Hold at FF falls from +14.3 to +5.7 ps and setup at SS from +19.7
  to +13.8 ps, and sign-off's clock skew rises from 16.4 to 21.8 ps. The skew grew between the sinks of a leaf
  once the leaf nets were routed again, and the ECO's clock step measures each leaf at one sink only
  (`runs/eco2_power_recovery.rst`).
- The spares of 1.3 are SLVT and leak 48 uW in all, and the SLVT share rises from 3.6% to 5.5%. A spare flip-flop
  gets its clock only when a fix joins it to a leaf, whose sinks must then be measured (`doc/handoff.rst`).
- The 1.4 route keeps 16 dead ends of held wire at cut pins, which sign-off's routing check accepts. Held metal
  shut in three pins on the way, and the ECO's make rule found the route on its fourth try, with the read-back on
  its second choice of net (`runs/eco4_metal_only.rst`). The read-back's wire from the `AUTO_TABLE` flip-flop to
  cluster c37 runs about 60 um on M2 to M4, since no nearer net of the read path had the slack.
- The SLVT share of 2.0 is 30.9%, 1.1 points under the limit of 32%. The repair after the new clock tree swapped
  the threshold voltage of 17,791 cells, and the power of the other logic rose from 2.58 to 3.17 mW, so the clock's
  saving of 0.71 mW lowered the total by 0.14 mW only. Two power recovery trials at the tree stage changed no cell,
  and a recovery by slack on the routed layout, as 1.2 made, was not tried.
- OBS leads its earliest feeder by 27.0 ps at FF, 2 ps over the 25 ps that hold at a memory input needs.
- The Liberty views of 2.0 time a gate's inputs one by one, as sign-off does. A chip timer that counts inputs with
  the same signal as switching together asks up to 6.4 ps more hold at five AXI inputs, and with the BUFx2 drivers
  of the constraints the views ask up to 9.5 ps less hold at `obs_*` than the routed block. The integration notes
  (Release 2.0, Liberty views) give the margin to keep at each.

## Build and test

The test command is

    make check

It runs the six unit benches of `tb/unit/` on the RTL and on the patched copies of releases 1.1 and 1.4 (`make
unit`, `make eco1-unit`, `make eco4-unit`), the testbench with its coverage and mutants under the sign-off command,
then synthesis, floorplan and placement, the floorplan and scan check on the placed design, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed DEF and the four-state check. It also runs the
bench, coverage and mutants of the patched copies of 1.1 and 1.4 (`make eco1-mutants`, `make eco4-mutants`), and
of 2.0 at 678.1 ps (`make r2-mutants`), with the floorplan check, placed equivalence and early sign-off of the
placed 2.0 (`make r2-placed-checks`), and the lockstep bench of 2.0 with its three faulty copies (`make
r2-lockstep`, `make r2-lockstep-faults`). It took 9 minutes in a clean clone of commit 143a5cd with two threads,
beside the release run of 1.4, before the parts of 2.0 were added.

`make signoff` builds release 1.0 from the sources to GDS through the timing ECO stage, runs the whole sign-off
command and the project's own checks (SLVT share, aspect ratio, utilization, bin_loop slack, clock insertion and
memory clock lead), the scan shift simulation of the routed netlist, the four-state check of the RTL and of the
synthesized and routed netlists, and the equivalence of the routed netlist. It then makes release 1.1 (`make
eco1-route`: the patched copy and its synthesis, the comparison of the rebuilt 1.0 layout with its digest, the
patch and the ECO on the routed database) and release 1.2 (`make eco2-route`: the comparison of the rebuilt 1.1
layout with its digest, then the clock and data steps of the power ECO on its routed database), release 1.3
(`make eco3-route`: the comparison of the rebuilt 1.2 layout with its digest, then the spare ECO) and release 1.4
(`make eco4-route`: the comparison of the rebuilt 1.3 layout with its digest, the setup slack of 1.3, the
mapping of the patch onto the spares and the metal-only ECO), runs the same on each with
`signoff/dpd_adapt_eco1.toml` to `signoff/dpd_adapt_eco4.toml` (1.3 and 1.4 also with the spare check, 1.4 with
the release bars), and writes, reads back and compares the hand-off views of every release in `build/handoff/`
and `build/eco1/handoff/` to `build/eco4/handoff/`. Last it builds release 2.0 from its RTL (`make r2-route`),
compares the rebuilt layout with the digest of the released 2.0 (`make r2-release-compare`), and runs sign-off with
`signoff/dpd_adapt_1474.toml` and the release bars and the own checks (`make r2-signoff-run`), the scan shift
simulation, the four-state checks, the equivalence of the routed netlist and the hand-off views of 2.0 in
`build/release2/handoff/` (`make r2-handoff`). The checks of each release run beside the build of the next,
and the time of a whole run is in `runs/release_1_4.rst`. Other targets are `make synth`, `make place`, `make cts`, `make route`,
`make routed-timing`, `make scan-shift`, `make xcheck`, `make xcheck-routed`, `make eco1-synth`, `make
eco1-route`, `make eco1-equiv`, `make eco1-xcheck-routed`, `make eco2-route`, `make eco2-equiv`, `make
eco2-xcheck-routed`, `make eco2-image`, `make eco3-route`, `make eco3-equiv`, `make eco3-xcheck-routed`, `make
check-spares`, `make check-spares-bad-inputs`, `make spare-map`, `make eco3-image`, `make eco4-route`, `make
eco4-map`, `make eco4-equiv`, `make eco4-xcheck`, `make eco4-xcheck-routed`, `make eco4-scan-shift`, `make
eco4-check-spares`, `make eco4-spare-map`, `make eco4-image`, `make handoff`, `make check-lef`, `make
eco2-check-lef`, `make eco3-check-lef`, `make eco4-check-lef` and `make check-views`.
The targets of 2.0 begin with `r2-`, among them `make r2-image`, `make r2-lockstep`, `make r2-lockstep-faults`,
`make r2-check-lef`, `make r2-spare-map`, `make r2-scan-shift`, `make r2-xcheck-routed` and `make r2-equiv`.

The build needs the installed tools that `tools/README.rst` names (synthesis, the router, the simulator and the
equivalence checker), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, the
solver z3 (for the ECO's patch), and the `signoff` command, which is the project's sign-off. Everything is built into `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, listed in `rtl/files.f` |
| `sim/macros/` | The project's own models of the three SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking top-level testbench, and unit tests in `tb/unit/` |
| `tests/cases/` | Benches of the scan shift simulation, the four-state check and the lockstep bench of 2.0 |
| `tests/spare_check/` | Damaged copies of a layout on which the spare check must fail |
| `constraints/` | Timing constraints of the functional and scan shift modes |
| `flow/` | Layout flow settings and hooks, the timing ECO stage among them, and those of 2.0 in `flow/dpd_adapt_1474/` |
| `eco/eco1/` | Release 1.1: the RTL, bench, unit bench and four-state bench patches, the ECO script, its make include and the digest of release 1.0 |
| `eco/eco2/` | Release 1.2: the clock and data steps of the power ECO, its make include and the digest of release 1.1 |
| `eco/eco3/` | Release 1.3: the spare-cell ECO, its make include and the digest of release 1.2 |
| `eco/eco4/` | Release 1.4: function patches, the spare mapping, the metal-only ECO, its make include and the digest of release 1.3 |
| `release2/` | Release 2.0: its make rules, the lockstep bench's renaming script and faults, and the digest of the released 2.0 layout |
| `scripts/` | The project's own checks and generators |
| `tools/` | Everything that names the tools, and their versions |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, hand-off views, design review and release notes |
| `runs/` | The run table and the records of the runs |

Nothing in the repository is taken from elsewhere, so it has no `tests/fixtures/`.
