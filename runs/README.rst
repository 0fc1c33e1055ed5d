Runs
====

One row for each run that decided something. Slack is the worst setup slack at SS and the worst hold slack at FF,
in ps, with the run's own parasitics (placement estimates before routing). Overflow is global routing's; a
placement-only run gives the placer's density overflow in parentheses. Area is the design area that the flow
reports, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - ``floorplan_regfile_pins`` (generated trial netlist, not kept)
     - routed
     - not judged
     - not judged
     - not judged
     - 0
     - 1,049, then 0
     - not kept
   * - ``place_first_netlist`` (LANES = 6, outline at 53%)
     - placed
     - +16.0
     - 0
     - -0.8 (ideal clocks)
     - (0.092)
     - not run
     - 15,400, 55.5%
   * - ``place_outline_lanes7`` (LANES = 7, 1.3:1 outline)
     - placed
     - +14.8
     - 0
     - not reported
     - (0.095)
     - not run
     - 16,600, 43%
   * - ``place_bin_loop_select`` (one loop select for each sum)
     - placed
     - +23.2
     - 0
     - -7.1 (ideal clocks)
     - (0.095)
     - not run
     - 16,618, 43%
   * - ``cts_placement_regions`` (tree step alone, trial on the first seven-lane placement)
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not kept
   * - ``cts_macro_clocks``, ``route_port_buffers``, ``route_regfile_lef``, ``route_first_layout``
     - routed
     - +17.9
     - 0
     - +14.7
     - 0
     - 0
     - 16,817, 43%
   * - ``signoff_first_full`` (whole sign-off, second run)
     - signed off by the command
     - +21.2
     - 0
     - +12.7
     - 0
     - 0
     - 16,817, 43%
   * - ``floorplan_outline_53`` (53% outline, LVT tree)
     - routed
     - +24.1
     - 0
     - +13.6
     - 0
     - 0
     - 16,850, 56.5%
   * - ``cts_slvt_tree`` (SLVT tree on the same placement)
     - routed
     - +13.9
     - 0
     - +10.5
     - 0
     - 0
     - 16,760, 56.2%
   * - ``eco_hold_repair`` (repairs after the tree at a -30 ps hold margin, then the ECO stage)
     - routed, ECO
     - +15.2
     - 0
     - -19.1, then +8.7
     - 0
     - 0
     - 16,730, 56.1%
   * - ``signoff_outline_53`` (whole sign-off, first run, commit e6b93bd)
     - sign-off failed: record, and the own memory clock check at SS
     - +21.1
     - 0
     - +13.1
     - 0
     - 0
     - 16,790, 56.3%
   * - ``signoff_outline_53`` (whole sign-off, second run, commit 21c4da0, recorded)
     - signed off by the command
     - +21.2
     - 0
     - +13.5
     - 0
     - 0
     - 16,790, 56.3%
   * - ``release_1_0`` (``make signoff`` and the release bars, commit 14c529d)
     - signed off by the command, release bars passed
     - +21.2
     - 0
     - +13.5
     - 0
     - 0
     - 16,790, 56.3%
   * - ``eco1_start_digest`` (release 1.0 rebuilt three times, and four altered starts)
     - routed 1.0, digest compared
     - not judged
     - not judged
     - not judged
     -
     -
     - not judged
   * - ``eco1_first_match`` (release 1.1 ECO, matches by random patterns only, not kept)
     - ECO routed, sign-off equivalence failed on 189 registers
     - +5.1 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - not kept
   * - ``signoff_eco1`` (release 1.1, whole sign-off of ``dpd_adapt_eco1`` in the work tree at commit 85e4037,
       recorded)
     - signed off by the command
     - +19.7
     - 0
     - +14.3
     - 0
     - 0
     - 16,806, 56.4%
   * - ``release_1_1`` (``make signoff`` of both releases and the release bars of 1.1, commit 7dbdb6c)
     - both signed off by the command, release bars passed
     - +19.7
     - 0
     - +14.3
     - 0
     - 0
     - 16,806, 56.4%
   * - ``rebuild_683a2f5`` (``make signoff`` of 1.0 and 1.1 in the work tree at commit 683a2f5, sign-off command
       1.6d)
     - both signed off again by the command, own checks as recorded
     - +19.7 (1.1)
     - 0
     - +14.3 (1.1)
     - 0
     - 0
     - 16,806, 56.4%
   * - ``eco2_first_data`` (release 1.2 data step checked at the changed cell only, on the 1.1 start, not kept)
     - ECO routed
     - -20.3 (flow)
     - -142.1 (flow)
     - +5.7 (flow)
     - 0
     - 0
     - not kept
   * - ``signoff_eco2`` (release 1.2, whole sign-off of ``dpd_adapt_eco2`` in the work tree on the layout of commit
       178df6c, recorded)
     - all checks passed but the record, which had no rows yet
     - +13.8
     - 0
     - +5.7
     - 0
     - 0
     - 16,734, 56.1%
   * - ``release_1_2`` (``make signoff`` of all three releases, clean checkout of 178df6c, at 4d3f407 for 1.2)
     - all three signed off by the command
     - +13.8 (1.2)
     - 0
     - +5.7 (1.2)
     - 0
     - 0
     - 16,734, 56.1%
   * - ``eco3_first_signoff`` (release 1.3, first sign-off of ``dpd_adapt_eco3``, tie nets named as their ties,
       stopped)
     - layout clean, the netlist reader refused a net and a cell of one name (``runs/eco3_spare_cells.rst``)
     - +13.8
     - 0
     - +5.7
     - 0
     - 0
     - not kept
   * - ``signoff_eco3`` (release 1.3, whole sign-off of ``dpd_adapt_eco3`` in the work tree at commit e84d107,
       recorded)
     - all checks passed, the record's rows were written
     - +13.8
     - 0
     - +5.7
     - 0
     - 0
     - 16,834, 56.5%
   * - ``release_1_3`` (``make signoff`` of all four releases, clean checkout of faf3705)
     - all four signed off by the command
     - +13.8 (1.3)
     - 0
     - +5.7 (1.3)
     - 0
     - 0
     - 16,834, 56.5%
   * - ``eco4_metal_only`` (release 1.4, metal-only route on the 1.3 layout, work tree, tries of the method)
     - routed; the ECO's held-wiring check and the router's rule check clean (``runs/eco4_metal_only.rst``)
     - +5.5 (router's timer)
     - 0
     - +5.1 (router's timer)
     - not judged
     - 0
     - 16,834, 56.5%
   * - ``signoff_eco4`` (release 1.4, whole sign-off of ``dpd_adapt_eco4`` in the work tree at commit 92f4ae4,
       recorded)
     - all checks passed, the record's rows were written
     - +13.7
     - 0
     - +5.7
     - 0
     - 0
     - 16,834, 56.5%

   * - ``release_1_4`` (``make signoff`` of all five releases, clean checkout of 143a5cd)
     - all five signed off by the command, 1.4 with the release bars
     - +13.7 (1.4)
     - 0
     - +5.7 (1.4)
     - 0
     - 0
     - 16,834, 56.5%

   * - ``r2_survey`` (release 2.0, routed 1.4 and synthesized 1.0 timed at 678.1 ps, ``runs/release2_survey.rst``)
     - timed only
     - -130.2 (routed 1.4), -73.1 (1.0 netlist, ideal clocks)
     - -171,804 and -17,614
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``r2_place_first`` (release 2.0, the 1.4 RTL synthesized at 678.1 ps, placed, ``runs/release2_first_pass.rst``)
     - placed
     - -25.1 (``bin_loop`` +25.3)
     - -46.4
     - not judged (ideal clocks)
     - not judged
     - not run
     - 16,727, 56%
   * - ``r2_route_nospares`` (release 2.0, routed trial without spares, the flow's extraction)
     - routed, GDS
     - +8.9
     - 0
     - +9.2
     - 0
     - 0
     - 16,727 placed
   * - ``signoff_1474_first`` (release 2.0, whole sign-off on the layout whose west spare cluster was misplaced)
     - power and IR stopped on the workload run's name, no record row, spare coverage 74.39 um
     - +17.4
     - 0
     - +11.1
     - 0
     - 0
     - 57.1%
   * - ``signoff_1474`` (release 2.0, whole sign-off of ``dpd_adapt_1474`` in the work tree after commit 47c32a5,
       recorded)
     - SIGNOFF FAIL on the clock power goal alone (2.556 mW against 2.2 mW), 29 checks passed
     - +17.5
     - 0
     - +11.5
     - 0
     - 0
     - 17,104, 57.1%

   * - ``lockstep_bench`` (release 2.0 against 1.4, every output port in every cycle, ``runs/lockstep_bench.rst``, at
       commit 47c8cc9)
     - 27 of 27 runs passed in 29.5 s; each of the three faulty copies failed it (49.6 s)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged

   * - ``release2_handoff`` (release 2.0, hand-off views of the rebuilt clock tree, read back and compared with
       1.0's LEF, ``runs/release2_handoff.rst``, at commit 4e004f0)
     - views read back within 0.51 ps at SS and 0.40 ps at FF, with a gate's inputs timed one by one, and the LEF
       equal to 1.0's but for the wider outline. Both bad abstracts failed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``r2_cts_trials`` (release 2.0, tree stage alone on the first pass's placement, trials A to D,
       ``runs/release2_clock_tree.rst``)
     - clock tree; clock power estimate from 2.588 to 1.904 mW; trial B stopped at a memory's lead
     - +11.7 (D)
     - 0
     - +20.0 (D)
     - not run
     - not run
     - 57.0% to 56.8%
   * - ``r2_route_tree`` (release 2.0, the tree stage of commit 2e2fc1a routed, the flow's extraction)
     - routed, GDS; the timing ECO found nothing to fix
     - +15.5
     - 0
     - +13.8
     - 0
     - 0
     - 57.1%
   * - ``r2_recover_trials`` (release 2.0, a power recovery after the tree stage at setup margins of 15 and 5 ps,
       ``build/release2/trialF`` and ``trialG``, not kept)
     - routed; no cell changed, SLVT 30.7%
     - +15.4, +15.8
     - 0
     - +12.8
     - 0
     - 0
     - 57.1%
   * - ``signoff_1474_tree`` (release 2.0, whole sign-off of the routed ``r2_route_tree`` at commit 2e2fc1a)
     - SIGNOFF FAIL on the goals only: nothing failed under the pending row of the clock power (1.845 mW)
     - +21.5
     - 0
     - +12.7
     - 0
     - 0
     - 57.1%
   * - ``signoff_1474_closed`` (release 2.0, the same layout with the release bars, work tree at commit 081d09a,
       recorded)
     - SIGNOFF PASS, 31 checks; own checks pass but for the listed aspect ratio and spare coverage
     - +21.5
     - 0
     - +12.7
     - 0
     - 0
     - 57.1%
   * - ``release_2_0`` (``make signoff`` of all six releases, clean checkout of 19e5dc9, 147 minutes,
       ``runs/release_2_0.rst``)
     - all six signed off by the command, 1.4 and 2.0 with the release bars; 1.0 to 1.4 and 2.0 equal to their
       digests
     - +21.5 (2.0)
     - 0
     - +12.7 (2.0)
     - 0
     - 0
     - 57.1% (2.0)
   * - ``r21_count`` (release 2.1, the count on the 2.0 start before any change, ``make r21-count``, commit
       3be1e2c's rules with the count modes of 3199ac6, ``runs/release21_power_recovery.rst``)
     - 19,843 cells alone, 11,665 together keep the margins, 0.539 mW of leakage
     - +21.2 (stage)
     - 0
     - +13.3 (stage)
     - not routed
     - not routed
     - 57.1%
   * - ``r21_data_first`` (release 2.1, data step with ``bin_loop`` kept on its worst paths only, commit 3199ac6)
     - routed; not signed off, ``bin_loop`` at +7.6 ps in the stage
     - +3.5 (stage)
     - 0
     - +10.5 (stage)
     - 0
     - 0
     - 56.9%
   * - ``signoff_1474_eco1_slew`` (release 2.1, data step with the ``bin_loop`` cone, commit 7ce823d, recorded run
       later replaced)
     - SIGNOFF FAIL, electrical: 32 pins at 320.1 ps of slew
     - +3.5
     - 0
     - +12.2
     - 0
     - 0
     - 56.9%
   * - ``signoff_1474_eco1_port`` (release 2.1, with the slew limit of 310 ps, commit 92063ef)
     - SIGNOFF FAIL, electrical: ``obs_data[24]`` meets logic with no buffer
     - +3.8
     - 0
     - +13.4
     - 0
     - 0
     - 56.9%
   * - ``r21_data_lead`` (release 2.1, with the port buffers kept, commit f350a12)
     - routed; the stage stopped itself on OBS's lead, 27.6 ps at FF against its floor of 27.8 ps
     - +3.6 (stage)
     - 0
     - +6.1 (stage)
     - 0
     - 0
     - 56.9%
   * - ``signoff_1474_eco1`` (release 2.1, with OBS's lead mended, work tree at commit ed40737, recorded)
     - SIGNOFF PASS, 30 checks; own checks pass but for the listed aspect ratio and spare coverage
     - +4.2
     - 0
     - +5.6
     - 0
     - 0
     - 56.9%
   * - ``release_2_1_first`` (``make signoff`` of seven releases, clean checkout of 4683255, 149 minutes,
       ``runs/release_2_1.rst``)
     - 1.0 to 2.0 signed off and equal to their digests; every part of 2.1 failed, its leakage table not made
     - +21.5 (2.0)
     - 0
     - +12.7 (2.0)
     - 0
     - 0
     - 57.1% (2.0)
   * - ``r21_rebuild`` (clean clone of ef47dbd, ``make r2-route`` and ``make r21-release-compare`` only)
     - 2.0 and 2.1 equal to their digests
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 56.9% (2.1)
   * - ``release_2_1`` (``make signoff`` of seven releases, clean checkout of c78010d, 172 minutes,
       ``runs/release_2_1.rst``)
     - seven configurations SIGNOFF PASS, 1.4, 2.0 and 2.1 with the release bars; all seven layouts equal to their
       digests
     - +4.2 (2.1)
     - 0
     - +5.6 (2.1)
     - 0
     - 0
     - 56.9% (2.1)
   * - ``eco_shared_steps`` (the ECO change steps in ``flow/eco_changes.tcl``, commit d634e6a, rebuild of 1.0 to
       2.1 in the work tree on 4 threads, 22 minutes, ``runs/eco_shared_steps.rst``)
     - all seven layouts equal to their digests; ECO log lines and changes files as before
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 56.9% (2.1)
   * - ``release3_rtl`` (3.0 copy: bench, coverage, mutants, four-state check and cell count, commit a6fef50,
       ``runs/release3_rtl.rst``)
     - synthesized: 34,149 cells (estimate 33,500), 11 bench runs pass, 28 of 30 and 19 of 20 mutants
     - +3 (synthesis estimate)
     - not timed
     - not timed
     - not run
     - not run
     - 15,000.6 (synthesis)
   * - ``release3_lockstep`` (3.0 copy beside 1.4, 47 runs and four faulty copies, commit 0e54c8d,
       ``runs/release3_lockstep.rst``)
     - RTL simulation: 47 of 47 equal; each faulty copy caught (47, 44, 47 and 29 runs), none broken
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - ``release3_place`` (release 3.0, its own 1.3:1 floorplan placed, commit 57b6bab, ``runs/release3_place.rst``)
     - placed
     - +27.4
     - 0
     - -10.4 (ideal clocks)
     - 27 gcells at a trial global route (0.093)
     - 0 at a trial route of the placement
     - 15,966, 56%
   * - ``release3_first_tree`` (3.0, tree stage with 1.0's L routes for the macro clocks, ``runs/release3_first_pass.rst``)
     - stopped in the tree stage: BIN_XRE's clock reached 99.0 ps at FF against 82.2 ps
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - ``signoff_wide_first`` (3.0 routed with the recovery at 5 ps and then 10 ps of setup margin, commit 504dc03,
       ``runs/release3_first_pass.rst``)
     - signed off: SIGNOFF FAIL, 29 checks passed, ``frozen`` unable to read 1.0 with 3.0's LEF list, no record row
     - +10.0
     - 0
     - +6.4
     - 0
     - 0
     - 56.9% routed
   * - ``signoff_wide`` (3.0, the same layout, work tree at commit 6a11d69 with ``--record``,
       ``runs/release3_first_pass.rst``)
     - signed off: SIGNOFF PASS, 30 checks, own checks all pass (aspect 1.297, spare coverage 19.84 um, both edge
       hold notes dropped)
     - +10.0
     - 0
     - +6.4
     - 0
     - 0
     - 56.9% routed
   * - ``eco5_reset_edges`` (1.5 copy: ``tb_reset_edges`` and the locked bench with 1.5's patch of its reset
       checks, ``runs/eco5_reset_edges.rst``)
     - RTL simulation: ``tb_reset_edges`` fails 397 of its 679 checks on 1.4 and passes on 1.5; bench 15 of 15, 845 of
       845 lines, 28 of 30 and 19 of 20 mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - ``eco5_first`` (1.5, first repair: the slave and the register file on a second register of ``axi_clk``,
       ``runs/reset_crossings.rst``)
     - routed by ECO, then set aside after a review of the repair
     - +5.5 (flow)
     - 0
     - +5.4 (flow)
     - not run
     - 0
     - 56.5% routed
   * - ``eco22_first`` (2.2, first repair, 1.5's repair margins, ``runs/reset_crossings.rst``)
     - routed by ECO: 608 cells added, 3,984 nets rerouted, ``axi_clk`` at -150.6 ps (flow)
     - -150.6 (flow)
     - not kept
     - +15.3 (flow)
     - not run
     - 0
     - not kept
   * - ``signoff_eco5`` (1.5, the ECO on 1.4 with the core reset on ``axi_clk``, work tree at commit e09c4e1 with
       ``--record``, ``runs/reset_crossings.rst``)
     - signed off: SIGNOFF PASS, 30 checks; 79 cells added, 96 removed, 317 nets rerouted
     - +13.9
     - 0
     - +5.8
     - 0
     - 0
     - 56.5% routed
   * - ``signoff_1474_eco2`` (2.2, the same ECO on 2.1, work tree at commit e09c4e1 with ``--record``,
       ``runs/reset_crossings.rst``)
     - signed off: SIGNOFF PASS, 30 checks; 76 cells added, 79 removed, 309 nets rerouted
     - +4.2
     - 0
     - +6.1
     - 0
     - 0
     - 56.9% routed
   * - ``signoff_wide_resets`` (3.0 built again from the 1.5 copy, work tree at commit e09c4e1 with ``--record``,
       ``runs/reset_crossings.rst``)
     - signed off: SIGNOFF PASS, 30 checks; spare coverage 20.12 um (listed miss), both edge hold notes dropped
     - +5.8
     - 0
     - +8.2
     - 0
     - 0
     - 56.9% routed
   * - ``release3_spares_place`` (3.0's tree stage hook alone on the placed 3.0, four lattices,
       ``runs/release3_spares.rst``)
     - placed: worst site 20.034 um at 24 um (the stage stops), 18.698 um at 22 um with 64 clusters
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - ``signoff_wide_spares_locked`` (3.0 with the spares held through the tree, work tree at commit ee1924d with
       ``--record``, ``runs/release3_spares.rst``)
     - signed off: SIGNOFF FAIL, 29 checks passed, ``goals`` failed on clock network power 1.8253 mW against
       1.80 mW; spare coverage 18.68 um
     - +7.8
     - 0
     - +8.6
     - 0
     - 0
     - 57.0% routed
   * - ``release3_spares_tree`` (tree stage in scratch clones from one placement, ``runs/release3_spares.rst``)
     - tree built: 399, 418, 374 and 397 clock buffers (2.051, 2.135, 2.037 and 2.026 mW estimated)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not built
   * - ``release3_spares_lead`` (spares placed again, before the macro step's fix, ``runs/release3_spares.rst``)
     - routed; power recovery stopped: ``u_bin.u_xim.u_macro`` led its feeders by -1.6 ps at SS
     - +21.4 (flow)
     - 0
     - +14.8 (flow)
     - not run
     - 0
     - not kept
   * - ``signoff_wide_spares`` (3.0 with its spares on the lattice, work tree at commit 29ba8d8 with ``--record``,
       ``runs/release3_spares.rst``)
     - signed off: SIGNOFF PASS, 30 checks; spare coverage 18.68 um, both edge hold notes dropped
     - +10.0
     - 0
     - +5.5
     - 0
     - 0
     - 56.9% routed
   * - ``release3_lockstep_15`` (3.0 copy beside 1.5, 47 runs and four faulty copies,
       ``runs/release3_lockstep.rst``)
     - RTL simulation: 47 of 47 equal; each faulty copy caught (47, 44, 47 and 30 runs), none broken
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built

The other records (``floorplan_power_grid``, ``floorplan_pin_channel``, ``floorplan_sample_bus``) describe trials of
one floorplan choice each and are summarized in their own tables.
