Release notes
=============

Versions 1.5 and 2.2, and 3.0 from its new freeze: the reset crossings
----------------------------------------------------------------------

Versions 1.5, 2.2 and 3.0 carry the repair of the reset crossings, and they are the releases that the project
hands off. Releases 1.0 to 1.4, 2.0 and 2.1 are built as the starts of their ECOs and keep their own sign-off.

In 1.4, 2.1 and the first 3.0 the output of a reset synchronizer, which asserts between clock edges, reached
flip-flops of the other clock domain that it does not clear, and the readies and ``tx_out_valid`` were gated by
such outputs. An AXI reset alone could leave the register file waiting for ever, a core reset alone could let the
AXI slave take two writes for one response, and the readies and ``tx_out_valid`` fell between the edges at which
the chip samples them. Now the block's core reset is a register on ``axi_clk`` after the ``axi_clk`` synchronizer,
which every unit, the register file and the AXI slave share, so the whole block takes a core reset at one
``axi_clk`` edge. The register file takes the AXI reset from a register on ``core_clk``, ``tx_out_valid`` comes
from the stage 2 register that the ``core_clk`` synchronizer clears, and the table unit finishes a table write
that the slave has answered with OKAY. The interface description, Resets, gives the edges, and the run record is
``runs/reset_crossings.rst``.

Version 1.5 (``dpd_adapt_eco5``) is a functional ECO on the routed 1.4 (``make eco5-route``): 78 cells of the
patch, the core reset's register moved to the ``axi_clk`` tree and an ``axi_clk`` chain, and the AXI reset's loads
in the register file moved to the new register. Version 2.2 (``dpd_adapt_1474_eco2``) is the same ECO on the
routed 2.1 (``make r22-route``). Both keep the pins and outline of their starts. Version 3.0 was built again from
its RTL, now the 1.5 copy with the 3.0 patch (frozen at commit 3274669), with the same outline, and its spare
clusters stand on their lattice places, every site within 18.68 um of one (``runs/release3_spares.rst``).

The recorded sign-off runs ``signoff_eco5`` and ``signoff_1474_eco2`` (work tree at commit e09c4e1) and
``signoff_wide_spares`` (work tree at commit 29ba8d8) gave SIGNOFF PASS with 30 checks for each of the three, and
every own check passed or stayed open as listed. Scan shift passes through all 16 chains of each routed netlist, the four-state check passes on each,
and each is proved equal to its RTL. The unit bench ``tb_reset_edges`` fails on 1.4 and passes on 1.5, the locked
bench passes on 1.5 with 1.5's patch of its reset checks (``eco/eco5/bench.patch``), and the lockstep bench finds
3.0 equal to 1.5 in 47 runs.

.. list-table:: The three releases against their starts
   :header-rows: 1

   * - Figure
     - 1.5 (1.4)
     - 2.2 (2.1)
     - 3.0 (first 3.0)
   * - setup at SS, hold at FF
     - +13.9 ps, +5.8 ps (+13.7 ps, +5.7 ps)
     - +4.2 ps, +6.1 ps (+4.2 ps, +5.6 ps)
     - +10.0 ps, +5.5 ps (+10.0 ps, +6.4 ps)
   * - power at SS, clock network
     - 23.01 mW, 1.47 mW (23.01 mW, 1.47 mW)
     - 25.29 mW, 1.846 mW (25.27 mW, 1.846 mW)
     - 24.34 mW, 1.773 mW (24.27 mW, 1.735 mW)
   * - ECO changes
     - 79 cells added, 96 removed, 317 nets rerouted
     - 76 added, 79 removed, 1 moved, 309 nets
     - new layout, same outline
   * - longest scan chain, full shift
     - 367 cycles (368)
     - 354 cycles (353)
     - 402 cycles

The abstract of 1.5 equals that of 1.0, and that of 2.2 equals that of 2.1, in all 14 items. The chip must hold the
receiver of ``irq`` in ``axi_rst_n``, as the AXI master is, since ``irq`` falls as soon as that reset asserts. 3.0
keeps only +5.5 ps of hold at FF, 3.0 ps of clock slew and 0.027 mW of clock network power to spare. ``make
signoff`` has not been run from a clean checkout since the repair.

Version 3.0, first full pass
----------------------------

This section describes 3.0 as first frozen at commit a6fef50, before the reset crossings were repaired. Its
layout is replaced by the one above.

Version 3.0 is a derivative of 1.4 with the capture memories built from ``fakeram7_256x256`` macros, eight samples
a row behind a row register, and the bins of OBS in a ``fakeram_256x64``, so that its core is 1.3:1 at 53%. It
has the function of 1.4 at 1228.8 MHz and is a new implementation from RTL, signed off as ``dpd_adapt_wide``. Its
memory list is not the requirements' (eight macros, no 2048x39), and the IR-drop figures of its two new macros are
derived (the specification, Release 3.0, Memory list and IR-drop figures). Its RTL is frozen at commit a6fef50,
and its outline from that netlist is 196.992 x 152.820 um (30,104 um²), 1.297:1.

The first full pass (``runs/release3_first_pass.rst``) placed, routed and recovered the layout, and the recorded
sign-off run ``signoff_wide`` gave SIGNOFF PASS on 30 checks with every own check passed: setup +10.0 ps at SS,
hold +6.4 ps at FF, ``bin_loop`` +34.6 ps, 24.27 mW against 24.5 mW, clock network 1.735 mW against 1.80 mW, SLVT
5.6%, IR drop 0.53%, aspect ratio 1.297 and the worst site 19.84 um from a spare cluster. The layout keeps the hold
margins at the chip's edge itself (15.64 ps at the ``obs_*`` inputs, 24.31 ps at the AXI handshake inputs), so
neither hold note of 2.0 applies. The lockstep bench (``runs/release3_lockstep.rst``) found every port equal to
1.4's in 47 runs, with the reads that the early-end rule allows skipped and counted.

Not yet done for 3.0: the lock of its die area, the release bars, the hand-off views with their read-back, and a
release run from a clean checkout. Setup keeps +10.0 ps, hold +6.4 ps and the clock slew 2.9 ps to spare, and the
spare coverage holds by 0.16 um. The memories' timing is typical only, so figures at the memories are estimates.

Version 2.1
-----------

Version 2.1 is version 2.0 with its timing surplus taken back as leakage. The function, RTL, ports, pins,
outline and cycle behaviour are those of 2.0, and its LEF equals 2.0's in every item, so it takes 2.0's place at
the chip. It is an ECO on the routed 2.0 layout (``make r21-route``), signed off as ``dpd_adapt_1474_eco1``.

The ECO runs the steps of 1.2's recovery with 2.1's settings (``release21/release21.mk``). The stage now takes
its parasitics from the open extractor that sign-off uses, because the router's own extraction read 8% more wire
capacitance and put setup up to 9.7 ps under sign-off's. Before any change, a count on the start found 11,665
cells whose threshold swap or smaller size keeps the margins together, carrying 0.539 mW of leakage, and the
goals were set from it. The clock trees keep 2.0's cells. The data step moved 10,370 cells to a higher threshold
voltage, sized 1,624 buffers and inverters down and removed 23 repair buffers and inverter pairs, and gave OBS's
clock buffer an SLVT cell to keep its lead.

.. list-table:: Version 2.1 against 2.0 (sign-off runs ``signoff_1474_closed`` and ``signoff_1474_eco1``)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - Goal or limit
   * - power at SS, workload run
     - 26.63 mW
     - 25.27 mW
     - at most 26.23 mW
   * - leakage
     - 0.869 mW
     - 0.366 mW
     - at most 0.465 mW
   * - clock network power
     - 1.845 mW
     - 1.846 mW
     - at most 1.85 mW
   * - SLVT share
     - 30.9%
     - 12.7%
     - at most 17.2%
   * - setup at SS, hold at FF
     - +21.5, +12.7 ps
     - +4.2, +5.6 ps
     - 0 or more
   * - ``bin_loop`` setup at SS
     - +65.8 ps
     - +32.8 ps
     - at least 30 ps
   * - least memory lead at FF (OBS)
     - 27.0 ps
     - 27.9 ps
     - at least 27.0 ps
   * - static IR drop
     - 0.32%
     - 0.45%
     - at most 3%

Sign-off gave SIGNOFF PASS with 30 checks, and the own checks pass but the aspect ratio and spare coverage,
which 2.1 keeps from 2.0. Scan shift through all 16 chains, the four-state check of the routed netlist and its
equivalence with the 2.0 RTL pass. The hand-off views read back within 0.52 ps. The integration notes drop the
6.4 ps hold note at the five AXI handshake inputs, which the block now keeps, and keep the 10 ps note at
``obs_*``, where the block has 5.80 ps with the BUFx2 driver.

Four data steps failed before the last, each on a cause that led to a setting: a ``bin_loop`` margin that
reached only the worst paths, a select net at 320.1 ps of slew, a removed port buffer at ``obs_data[24]``, and
OBS's lead moved by the router's rewiring. The record is ``runs/release21_power_recovery.rst``.

``release_2_1``, a ``make signoff`` of a clean checkout of commit c78010d, rebuilt the seven releases in 171
minutes 39 seconds on 8 threads (`Release 2.1 from a clean checkout <../runs/release_2_1.rst>`__). Releases 1.0
to 2.1 matched their committed digests, and every configuration gave SIGNOFF PASS, 1.4, 2.0 and 2.1 with the
release bars. The own checks passed but the listed aspect ratio and spare coverage, and 2.1's figures equal those
of ``signoff_1474_eco1``. ``make signoff`` compares the rebuilt 2.1 with the digest of its released layout (``make
r21-release-compare``), and the comparison fails on a copy with one component moved (``make
r21-release-compare-bad-input``). An earlier run, of commit 4683255, signed off 1.0 to 2.0 but failed in 2.1's
data step, whose leakage table no rule made in an empty build. Commit ef47dbd mends that rule.

Weaknesses of 2.1:

- Setup at SS keeps +4.2 ps and hold at FF +5.6 ps, so a later fix has little room.
- The count that set the goals ran before the settings that the failed data steps brought, and the goals were
  not changed after it.
- The ``obs_*`` inputs keep 5.80 ps of hold with the constraints' driver, so the chip must keep the 10 ps note.

Version 2.0
-----------

Version 2.0 runs the design of 1.4 at 1474.56 MHz. ``core_clk`` runs at 678.1 ps and ``axi_clk`` at 1356.2 ps
(737.28 MHz). The function, the register map, the responses and every cycle count are those of 1.4, so firmware
sees no change but time. ``TABLE_DONE`` of an automatic pass, for example, still comes 2,065 cycles after
``CAPTURE_DONE``. The RTL is the patched RTL of 1.4 without a change. The layout is new, built from that RTL with
settings and a clock tree stage of its own (``flow/dpd_adapt_1474/``), and it is signed off as ``dpd_adapt_1474``.

The survey at 678.1 ps and the first full pass called for no RTL change, so the RTL of 2.0 was frozen at commit
5717271. The outline was sized at 53% from the netlist of 2.0. It is a core of 178.416 x 167.940 um and a die of
182.736 x 172.260 um (31,478 um², against the locked goal of 31,550 um²), with every pin on its edge and in its
order. ``make r2-image`` draws the `placement <images/routed_2_0.png>`__ and a `close view of the clock tree at
OBS <images/clock_2_0_obs.png>`__ from the routed layout.

For you as integrator, these things change:

- The clock periods above. The port budgets stay in picoseconds, so less of each period is left inside the block
  (the specification, Release 2.0).
- The die is 182.736 x 172.260 um, 0.864 um wider at the east edge. The west, south and north pins lie where they
  lie in 1.0, and each east pin keeps its distance from the east edge. Apart from the outline, the LEF equals that
  of 1.0, so the chip's top takes 2.0 in a slot widened to the east.
- The Liberty views at SS, TT and FF are new, and so is the clock insertion. Balance the chip's tree against the
  latency of the 2.0 views.
- The scan chains were stitched anew. Chain 0 holds 87 ``axi_clk`` flip-flops, chain 1 holds 352 and chains 2 to
  15 hold 353 each, so a test program of 1.x does not apply.

The integration notes (Release 2.0) give the slot, the insertion, the views, the chains and the spare map in
full.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 2.0
   * - Iteration of the workload
     - 6,206 cycles, 5.05 us
     - 6,206 cycles, 4.21 us
   * - Power at SS, workload run
     - 23.01 mW
     - 26.63 mW
   * - Clock network power
     - 1.47 mW
     - 1.845 mW
   * - Setup slack at SS, hold slack at FF
     - +13.7 ps, +5.7 ps
     - +21.5 ps, +12.7 ps
   * - ``bin_loop`` setup slack at SS
     - +45.9 ps
     - +65.8 ps
   * - Clock insertion at SS, ``core_clk`` / ``axi_clk``
     - 206.6 / 202.5 ps
     - 202.9 / 209.0 ps
   * - Clock insertion at FF, ``core_clk`` / ``axi_clk``
     - 126.1 / 123.4 ps
     - 125.8 / 124.1 ps
   * - SLVT share
     - 5.5%
     - 30.9%
   * - Free spare gates, free spare flip-flops
     - 665, 50
     - 676, 52

The figures of 2.0 are those of ``signoff_1474_closed``, the recorded sign-off run in the work tree at commit
081d09a, on the layout that the clock stage of commit 2e2fc1a built. It gave SIGNOFF PASS with the release bars,
31 checks passed. ``make r2-handoff`` wrote the hand-off views of that layout and read them back (run
``release2_handoff``). The records of 2.0 are `First full pass of release 2.0 <../runs/release2_first_pass.rst>`__,
`Clock tree of release 2.0 <../runs/release2_clock_tree.rst>`__, `Hand-off views of release 2.0
<../runs/release2_handoff.rst>`__ and `Lockstep bench of release 2.0 <../runs/lockstep_bench.rst>`__. On the same
layout (work tree at commit 4c400a8) the scan shift simulation passes on all 16 chains with the spares off them,
the four-state check of the routed netlist passes, and the routed netlist is proved equal to the RTL of 2.0
(``make r2-scan-shift``, ``make r2-xcheck-routed``, ``make r2-equiv``).

Version 2.0 closed both misses of its first pass, the clock power goal and the memory clock lead. The clock
network, now built by a tree stage of its own from 1.2's cells, draws 1.845 mW against the goal of 2.2 mW and the
2.556 mW of the first pass (``signoff_1474``). Each memory's clock is now aimed at its earliest feeding flip-flop
and measured at FF and at SS. OBS keeps the least lead, 27.0 ps at FF and 30.3 ps at SS, more than the 25 ps
asked for at both corners. ``make signoff`` compares the rebuilt 2.0 with the digest of its released layout
(``make r2-release-compare``), and the comparison fails on a copy with one component moved (``make
r2-release-compare-bad-input``).

``release_2_0``, a ``make signoff`` of a clean checkout of commit 19e5dc9, rebuilt the six releases in 147 minutes
26 seconds on 8 threads (`Release 2.0 from a clean checkout <../runs/release_2_0.rst>`__). Releases 1.0 to 1.4 and
2.0 matched their committed digests, so the Makefile's variables for 2.0 left 1.0 to 1.4 as they were. Every
configuration gave SIGNOFF PASS, 1.4 and 2.0 with the release bars, and the own checks passed but the listed
aspect ratio and spare coverage. The commits after 19e5dc9, up to 7e00438, add the lockstep bench to ``make
check``, redraw the pictures of 2.0 and change documents. None of them touches a rule or script that ``make
signoff`` runs.

Targets of 2.0
~~~~~~~~~~~~~~

The figures come from ``signoff_1474_closed`` (commit 081d09a) and the own checks in the same work tree, except
where the table names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, 2.0
     - 2.0
     - Run
   * - core_clk setup at SS
     - 678.1 ps, 24 ps uncertainty, 5% OCV
     - +21.5 ps
     - ``signoff_1474_closed``
   * - Hold at FF
     - 8 ps uncertainty
     - +12.7 ps
     - ``signoff_1474_closed``
   * - Shift mode setup at SS
     - 10 ns
     - +136.0 ps on the worst path
     - ``signoff_1474_closed``
   * - bin_loop setup at SS
     - 30 ps of slack
     - +65.8 ps
     - own check, ``signoff_1474_closed``
   * - Port registers
     - within 30 ps of the mean
     - 7.2 ps
     - ``signoff_1474_closed``
   * - Clock slew, skew
     - 60 ps
     - 30.9 ps, 14.3 ps
     - ``signoff_1474_closed``
   * - Clock insertion, core_clk / axi_clk
     - equal trees
     - 202.9 / 209.0 ps at SS, 125.8 / 124.1 ps at FF
     - ``signoff_1474_closed``
   * - Memory clock lead
     - at least 25 ps over the earliest feeding flip-flop
     - 27.0 ps at FF and 30.3 ps at SS (OBS, the least)
     - own check, ``signoff_1474_closed``
   * - Iteration time
     - at most 6,400 cycles
     - 6,206 cycles, 4.21 us
     - bench run ``test=workload,period_ns=0.6781`` in ``signoff_1474_closed``
   * - Same-bin test, capture error report
     - as in 1.4
     - pass on the RTL and on the synthesized and routed netlists (bench 15 of 15, gate-level 22 of 22)
     - ``signoff_1474_closed``
   * - Cycle behaviour
     - equal to 1.4's at every output port in every cycle
     - 27 runs equal, and each of three faulty copies caught. The 2.0 patch is empty, so the bench compares two equal copies of the 1.4 RTL. Its 27 equal runs show that the copy and the renaming kept the function, and its three faulty copies show that it can catch a fault of one cycle. Both stay in ``make check`` (``make r2-lockstep``, ``make r2-lockstep-faults``), so CI compares any later 2.0 RTL change with 1.4
     - ``lockstep_bench`` (commit 47c8cc9)
   * - Outline
     - about 1.3:1, long along the bus
     - 1.062, core 178.416 x 167.940 um (listed miss)
     - own check ``aspect_ratio``, ``signoff_1474_closed``
   * - Starting utilization
     - 53%
     - 53.1% at the floorplan, 57.1% routed
     - ``r2_place_first``; ``signoff_1474_closed``
   * - Die area
     - at most 31,550 um² (locked goal)
     - 31,478 um²
     - ``signoff_1474_closed``
   * - SLVT share
     - at most 32% of cells
     - 30.9%
     - own check, ``signoff_1474_closed``
   * - Static IR drop
     - 3% per rail at SS
     - 0.32% (2.02 mV)
     - ``signoff_1474_closed``
   * - Power at SS, workload at 678.1 ps
     - at most 27.5 mW (goal)
     - 26.63 mW, 15.04 mW of it in the memories
     - ``signoff_1474_closed``
   * - Clock network power
     - at most 2.2 mW (goal)
     - 1.845 mW, against 2.556 mW in the first pass
     - ``signoff_1474_closed``, ``signoff_1474``
   * - Size
     - compared with 1.4's 31,572 logic cells
     - 32,021 logic cells, and 832 spare and tie cells in 52 clusters
     - ``signoff_1474_closed``
   * - Pin compatibility
     - 2.0 takes the place of 1.0 in a wider slot
     - the abstract equals 1.0's but for the outline, 0.864 um wider at the east edge
     - ``make r2-check-lef``, ``release2_handoff`` (commit 4e004f0)
   * - Mutants
     - sign-off's bars
     - 28 of 30, 19 of 20 (93.3%, 95%)
     - ``signoff_1474_closed``
   * - DRC, LVS
     - no error beyond a stock block's
     - pass, with 0 overflow and 0 router violations
     - ``signoff_1474_closed``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars, 31 checks; the same in the release run, with the layout equal to its digest
     - ``signoff_1474_closed``; ``release_2_0`` (commit 19e5dc9)
   * - Spare cells
     - every site within 20 um of a cluster
     - 52 clusters, none used. Worst site 38.31 um, only in the column between OBS and RES (listed miss)
     - own check ``r2-check-spares``, ``signoff_1474_closed``

What stays open in 2.0
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.062 (core 178.416 um wide), for the same reason as in every release.
- The column between the capture memories u_obs and u_res lies up to 38.31 um from a spare cluster, against the
  20 um of the plan. The clusters of 2.0 follow the rules of 1.3 and are placed before the clock tree.
- The SLVT share lies 1.1 points under the limit of 32%. The repair after the new clock tree swapped the
  threshold voltage of 17,791 cells, and the other logic's power rose from 2.58 to 3.17 mW, so the clock's saving
  of 0.71 mW lowered the total by 0.14 mW only. Two power recovery trials at the tree stage changed no cell, and a
  recovery by slack on the routed layout, as 1.2 made, was not tried.
- OBS leads its earliest feeding flip-flop by 27.0 ps at FF, 2 ps over the 25 ps that hold at the memory needs.
- The Liberty views time a gate's inputs one by one, as sign-off does. A chip timer that counts a gate's inputs
  with the same signal as switching together asks up to 6.4 ps more hold at five AXI inputs than the views. With
  the BUFx2 drivers of the constraints, the views ask up to 9.5 ps less hold at ``obs_*`` than the routed block,
  so the ``obs_*`` inputs need 10 ps of hold margin, or flat timing. The integration notes (Release 2.0, Liberty
  views) name the pins.
- The memories' timing is typical only, so every figure that rests on it is an estimate.

Version 1.4
-----------

Version 1.4 adds the automatic table pass. Bit 2 of ``CAPTURE_CONFIG`` is now ``AUTO_TABLE``: a capture that
starts with it set and completes starts its table pass by itself, in the cycle in which it sets ``CAPTURE_DONE``,
and ``BUSY`` stays set until ``TABLE_DONE``. The interface description gives the function, the cycle counts and the
cases at the edges. Software that writes 1 to bit 2 of ``CAPTURE_CONFIG``, which 1.3 ignored, now turns the
automatic pass on; write 0 there to keep the behaviour of 1.3.

The change is made in the metal layers alone on the spare cells of 1.3 (``eco/eco4/``), and its function patch is
applied to a copy of the RTL. It uses 11 spare gates and two spare flip-flops, changes the masks of M1 to M4 and V1
to V3 only, and keeps every other mask of 1.3, the base layers and M5 to M7 and V4 to V6 among them. No cell was
added, removed, resized or moved, fill included. Its LEF equals that of 1.0, so the chip's top takes it in place of
any earlier release. The two new flip-flops join scan chain 5, which grows from 366 to 368, and the `spare map of
1.4 <spare_map_1_4.rst>`__ marks which spares are used.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Power at SS, workload run
     - 23.00 mW
     - 23.01 mW
   * - Clock network power
     - 1.47 mW
     - 1.47 mW
   * - Setup slack at SS, hold slack at FF
     - +13.8 ps, +5.7 ps
     - +13.7 ps, +5.7 ps
   * - ``bin_loop`` setup slack at SS
     - +45.9 ps
     - +45.9 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 832, 0, 0, 0; 140
     - 0, 0, 0, 0; 36
   * - Free spare gates, free spare flip-flops
     - 676, 52
     - 665, 50

The figures of 1.4 are those of ``signoff_eco4``, the recorded run of ``dpd_adapt_eco4`` in the work tree at
commit 92f4ae4, on the layout that the ECO scripts of commit c8529b9 built, and of its own checks in the same work
tree. 1.4 holds the power goals of 1.2 (23.40 mW, and 1.80 mW of clock power) at 23.01 and 1.47 mW.
``release_1_4``, a ``make signoff`` from a clean checkout of commit 143a5cd, rebuilt the five releases, gave SIGNOFF
PASS for each, 1.4 with the release bars, and reproduced the 1.4 layout byte for byte (`Release 1.4 from a clean
checkout <../runs/release_1_4.rst>`__). ``make signoff`` also compares the rebuilt 1.4 with the committed digest of
the released 1.4 layout (``eco/eco4/release_1_4.digest``, ``make eco4-release-compare``) before the 1.4 checks, and
the comparison was seen to fail on a copy with one component moved (``make eco4-release-compare-bad-input``). The
change is recorded in `Release 1.4: the automatic table pass on the spares of 1.3
<../runs/eco4_metal_only.rst>`__.

On every release from 1.0 to 1.4 the scan shift simulation of the routed netlist passes on all 16 chains, the
four-state check passes on the RTL and on the synthesized and routed netlists (`Four-state check of the routed
netlists <../runs/xcheck_routed.rst>`__), and the routed netlist is proved equal to its RTL. Each ECO starts only
from a rebuilt layout that equals the committed digest of the release before it. ``make handoff`` writes and reads
back the hand-off views of every release, and the abstracts of 1.1 to 1.4 equal that of 1.0 (`Hand-off views
<handoff.rst>`__).

What stays open in 1.4
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in every release.
- The four clusters with a used spare are no longer complete, so the worst site lies 39.66 um from a complete
  free cluster, against 38.21 um in 1.3.
- The route keeps 16 dead ends of held wire at cut pins, which sign-off's routing check accepts. Held metal shut in
  three pins on the way, and the ECO's make rule found the route on its fourth try, with the read-back on its
  second choice of net. The read-back's wire from the ``AUTO_TABLE`` flip-flop to cluster c37 runs about 60 um on
  M2 to M4, since no nearer net of the read path had the slack.
- The memories' timing is typical only, so every figure that rests on it is an estimate.

Figures of 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~

The table gives every release of the first speed grade at 813.8 ps with the runs of its figures. Each version
below names its runs and their commits.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - Runs (1.0, 1.1, 1.2, 1.3, 1.4)
   * - core_clk setup at SS
     - 813.8 ps, 24 ps uncertainty, 5% OCV
     - +21.2 ps
     - +19.7 ps
     - +13.8 ps
     - +13.8 ps
     - +13.7 ps
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Hold at FF
     - 8 ps uncertainty
     - +13.5 ps
     - +14.3 ps
     - +5.7 ps
     - +5.7 ps
     - +5.7 ps
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Shift mode setup at SS
     - 10 ns
     - +7,625 ps on register paths, +165.7 ps on the reset recovery
     - +164.5 ps on the worst path
     - +139.0 ps on the worst path
     - +137.9 ps on the worst path
     - +138.3 ps on the worst path
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - bin_loop setup at SS
     - 30 ps of slack
     - +83.0 ps
     - +59.8 ps
     - +45.9 ps
     - +45.9 ps
     - +45.9 ps
     - sign-off's setup report, ``signoff_outline_53``; own check, ``release_1_1``; ``signoff_eco2``; own check, ``signoff_eco3``; own check, ``signoff_eco4``
   * - Port registers
     - within 30 ps of the mean
     - 10.6 ps at most (FF)
     - 9.9 ps
     - 12.7 ps
     - 12.7 ps
     - 12.7 ps
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Clock slew
     - 60 ps
     - 22.3 ps
     - 25.8 ps
     - 36.5 ps
     - 36.5 ps
     - 36.5 ps
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Clock insertion, core_clk / axi_clk
     - equal trees
     - 190.2 / 190.1 ps at SS, 121.9 / 124.6 ps at FF
     - 192.0 / 190.2 ps at SS, 123.1 / 124.6 ps at FF
     - 206.5 / 202.5 ps at SS, 126.0 / 123.4 ps at FF
     - 206.5 / 202.5 ps at SS, 126.0 / 123.4 ps at FF
     - 206.6 / 202.5 ps at SS, 126.1 / 123.4 ps at FF
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Iteration time
     - at most 6,400 cycles
     - 6,206 cycles
     - 6,206 cycles
     - 6,206 cycles
     - 6,206 cycles
     - 6,206 cycles, also with an automatic pass
     - bench run ``test=workload``
   * - Same-bin test
     - bit-exact against the model
     - passes on the RTL and on the synthesized and routed netlists
     - the same
     - the same
     - the same
     - the same, also with an automatic pass
     - bench run ``test=same_bin``, sign-off gatesim
   * - Capture error report
     - each case of the interface description
     -
     - passes against the model on the RTL and both netlists
     - the same
     - the same
     - the same
     - bench runs ``test=error_info``, ``test=error_info_access``
   * - Outline
     - about 1.3:1, long along the bus
     - 1.057, core 177.552 x 167.940 um (listed miss)
     - the same outline
     - the same outline
     - the same outline
     - the same outline
     - own check ``aspect_ratio``, ``release_1_0``, ``release_1_1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Starting utilization
     - 53%
     - 53.0% at the floorplan, 56.3% routed
     - 56.4% routed
     - 56.1% routed
     - 56.5% routed
     - 56.5% routed
     - own check, ``release_1_0``, ``release_1_1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Die area
     - at most 31,400 um²
     - 31,329 um²
     - 31,329 um²
     - 31,329 um²
     - 31,329 um²
     - 31,329 um²
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - SLVT share
     - at most 32% of cells
     - 5.5%
     - 5.5%
     - 3.6%
     - 5.5%
     - 5.5%
     - own check, ``release_1_0``, ``release_1_1``; ``signoff_eco2``; own check, ``signoff_eco3``; own check, ``signoff_eco4``
   * - Static IR drop
     - 3% per rail at SS
     - 0.29% on VDD, 0.33% on VSS (2.1 mV) with feed points every 21.6 um
     - 0.33% (2.1 mV)
     - 0.22% (1.4 mV)
     - 0.22% (1.4 mV)
     - 0.22% (1.4 mV)
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Power at SS
     -
     - 23.9 mW, 15.0 mW of it in the memories
     - 23.9 mW, 15.0 mW in the memories
     - 22.95 mW, 1.47 mW of it in the clock network (goals 23.40 and 1.80 mW)
     - 23.00 mW, 1.47 mW in the clock network (goals 23.40 and 1.80 mW)
     - 23.01 mW, 1.47 mW in the clock network (goals 23.40 and 1.80 mW)
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Size
     - about 31,000 cells (plan), at most 62,000
     - 30,891 logic cells, LANES = 7
     - 31,166 logic cells in the patched synthesis
     - 31,166 logic cells, as 1.1
     - 31,166 logic cells and 832 spare and tie cells
     - 31,572 logic cells in the patched synthesis, and 832 spare and tie cells, 13 of them used
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - ECO
     - goals from the patch's size
     -
     - 617 cells added, 551 removed, 1 moved, 2,202 nets rerouted
     - 0 cells added, 94 removed, 7,064 resized, 0 moved, 3,395 nets rerouted
     - 832 cells added, 0 removed, 0 resized, 0 moved, 140 nets rerouted (goals 832, 0, 0, 0 and 208)
     - 0 cells added, removed, resized or moved, 36 nets rerouted (goals 0, 0, 0, 0 and 57); M5 to M7 and V4 to V6 unchanged
     - ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Pin compatibility
     - 1.1 takes the place of 1.0
     -
     - the abstracts agree in all 14 items
     - the abstract agrees with 1.0 in all 14 items
     - the abstract agrees with 1.0 in all 14 items
     - the abstract agrees with 1.0 in all 14 items
     - ``make check-lef``, ``eco1_lef_compare``; ``make eco2-check-lef``, ``release_1_2``; ``make eco3-check-lef``, ``release_1_3``; ``make eco4-check-lef``, ``release_1_4``
   * - Mutants
     - sign-off's bars, 26 of 30 and 14 of 20 in control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - DRC, LVS
     - no error beyond a stock block's
     - pass
     - pass
     - pass
     - pass
     - pass
     - ``signoff_outline_53``, ``signoff_eco1``; ``signoff_eco2``; ``signoff_eco3``; ``signoff_eco4``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks; 30 with the record check and the release bars
     - SIGNOFF PASS, 30 checks with the frozen check and goals; 31 with the record check and the release bars
     - SIGNOFF PASS, 31 checks with the frozen check, seven goals and the record, in ``release_1_2``
     - SIGNOFF PASS, 31 checks with the frozen check, nine goals and the record, in ``release_1_3``
     - SIGNOFF PASS, 30 checks with the frozen check (base layers and the held layers M5 to M7, V4 to V6), nine goals and the record; also with the release bars in ``release_1_4``
     - ``signoff_outline_53``, ``release_1_0``; ``signoff_eco1``, ``release_1_1``; ``signoff_eco2``, ``release_1_2``; ``signoff_eco3``, ``release_1_3``; ``signoff_eco4``, ``release_1_4``
   * - Spare cells
     - about 2% of logic cells and 1% of flip-flops, every site within 20 um of a cluster
     -
     -
     -
     - 52 clusters: 676 gates, 52 flip-flops, 104 ties; every site within 19.47 um except one column of seven sites at 38.2 um (listed miss)
     - 13 used; 48 free complete clusters, worst site 39.66 um from one (listed miss)
     - own check ``check-spares``, ``signoff_eco3``; own check ``eco4-check-spares``, ``signoff_eco4``

Version 1.3
-----------

Version 1.3 adds spare cells, so that a later fix of a few dozen gates and a few flip-flops can be made in the
metal layers alone. It has the function, RTL, testbench, ports, pins and timing of 1.2, and its LEF equals that
of 1.0, so the chip's top takes it in place of any earlier release. The change is a placement ECO on the routed
1.2 layout in ``eco/eco3/``: 52 clusters, each with 13 SLVT gates (inverter, buffer, NAND2, NOR2, AND2, OR2, XOR2,
XNOR2, AOI21, OAI21, AOI22, OAI22 and an AO22 as multiplexer), a scan flip-flop and two tie cells, stand in free
sites where fill stood. No cell of 1.2 moved, changed size or went. Every spare input is tied low, every output
is open, and the spare flip-flops stay off the scan chains with their clocks tied. The `spare map
<spare_map.rst>`__ is also given as ``doc/spare_map.csv``, and the hand-off notes say how a metal-only change uses
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Power at SS, workload run
     - 22.95 mW
     - 23.00 mW
   * - Clock network power
     - 1.47 mW
     - 1.47 mW
   * - Setup slack at SS, hold slack at FF
     - +13.8 ps, +5.7 ps
     - +13.8 ps, +5.7 ps
   * - ``bin_loop`` setup slack at SS
     - +45.9 ps
     - +45.9 ps
   * - Spare gates, spare flip-flops
     - none
     - 676, 52
   * - SLVT share
     - 3.6%
     - 5.5%

The figures of 1.3 are those of ``signoff_eco3``, the recorded run of ``dpd_adapt_eco3`` in the work tree at
commit e84d107, and of its own checks in the same work tree. 1.3 holds the power goals of 1.2 at 23.00 and
1.47 mW with its spares. ``release_1_3``, a ``make signoff`` from a clean checkout of commit faf3705, rebuilt the four
releases and ran sign-off and the own checks on each (`Release 1.3 from a clean checkout
<../runs/release_1_3.rst>`__). The scan shift simulation of the 1.3 routed netlist passes on all 16 chains with the
spares off them, the four-state check passes on it, and it is proved equal to the patched RTL of 1.1. The details
are in `Release 1.3: spare cells as a placement ECO on the 1.2 layout <../runs/eco3_spare_cells.rst>`__.

What stays open in 1.3
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in every release.
- The column of seven sites between the capture memories u_obs and u_res lies up to 38.2 um from a spare
  cluster, against the 20 um of the plan. Both memories and their halos stand between it and any row that can
  hold a complete cluster, so no cluster can be nearer than 22.6 um. Every other site is within 19.47 um.
- The spares are SLVT and leak 48 uW in all, and the SLVT share rises from 3.6% to 5.5%.
- A spare flip-flop gets its clock only when a fix joins it to a leaf, whose sinks must then be measured (`Hand-off
  views <handoff.rst>`__, Spare cells and metal-only changes).
- The memories' timing is typical only, so every figure that rests on it is an estimate.
- Hold at FF keeps the +5.7 ps of 1.2.

Version 1.2
-----------

Version 1.2 takes the timing surplus of 1.1 back as power. It has the function, RTL, testbench, ports and pins of
1.1, and its LEF equals that of 1.0, so the chip's top takes it in place of 1.0 or 1.1. The change is an ECO on the
routed 1.1 layout in ``eco/eco2/``: the clock trees' buffers take the smallest and slowest cells that keep their
arrivals shifted evenly, data cells move to RVT and to smaller sizes where their slack allows, and repair buffers
and inverter pairs that the timing no longer needs are removed. Its clock insertion is longer than that of 1.1
(integration notes).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Power at SS, workload run
     - 23.94 mW
     - 22.95 mW
   * - Clock network power
     - 2.16 mW
     - 1.47 mW
   * - Setup slack at SS
     - +19.7 ps
     - +13.8 ps
   * - Hold slack at FF
     - +14.3 ps
     - +5.7 ps
   * - ``bin_loop`` setup slack at SS
     - +59.8 ps
     - +45.9 ps
   * - Clock insertion at SS, ``core_clk`` / ``axi_clk``
     - 192.0 / 190.2 ps
     - 206.5 / 202.5 ps
   * - Port registers from the mean arrival
     - 9.9 ps
     - 12.7 ps
   * - SLVT share
     - 5.5%
     - 3.6%

The figures of 1.2 are those of ``signoff_eco2``, the recorded run of ``dpd_adapt_eco2`` on the layout of commit
178df6c, and of its own checks in the same work tree. 1.2 meets both power goals, 22.95 mW against 23.40 mW and
1.47 mW of clock power against 1.80 mW. ``release_1_2`` rebuilt the three releases from a clean checkout, gave
SIGNOFF PASS for all three, and the release bars of 1.2 then passed on the same build (`Release 1.2 from a clean
checkout <../runs/release_1_2.rst>`__). The scan shift simulation of the 1.2 routed netlist passes on all 16
chains, the four-state check passes on it, and it is proved equal to the patched RTL of 1.1. The details are in
`Release 1.2: power recovery as an ECO on the 1.1 layout <../runs/eco2_power_recovery.rst>`__.

What stays open in 1.2
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in 1.0 and 1.1.
- The memories' timing is typical only, so every figure that rests on it is an estimate.
- 1.2 spends timing margin on power. Hold at FF falls from +14.3 to +5.7 ps, setup at SS from +19.7 to +13.8 ps,
  and sign-off's clock skew rises from 16.4 to 21.8 ps. The skew grew between the sinks of a leaf once the leaf
  nets were routed again, and the ECO's clock step measures each leaf at one sink only.

Version 1.1
-----------

Version 1.1 adds the read-only register ``CAPTURE_ERROR_INFO`` at 0x0014, which tells firmware on which stream
and in which cycle the last failed capture ended (``REFERENCE``, ``OBSERVATION`` and ``CYCLE``, as the interface
description gives them). It adds no port, and ``STATUS`` behaves as in 1.0. The change is a functional ECO on the
released layout of 1.0: the 1.0 RTL, constraints and flow are unchanged, and the RTL, model and bench change is a
patch in ``eco/eco1/`` that make applies to a copy. Release 1.0 stays buildable with its verdict.

Version 1.1 is commit 7dbdb6c. ``make signoff`` from a clean checkout of that commit rebuilt release 1.0 from its
RTL to GDS, compared the rebuilt layout with the committed digest of the release, made the ECO on it, and ran
both sign-off configurations with the project's own checks on each (run ``release_1_1``, `Release 1.1
<../runs/release_1_1.rst>`__). The sign-off figures of 1.1 come from ``signoff_eco1``, the recorded run of
``dpd_adapt_eco1`` in the work tree at commit 85e4037, and its own checks' figures from ``release_1_1``.

.. list-table::
   :header-rows: 1

   * - Run on commit 7dbdb6c
     - Verdict
   * - ``make signoff``, ``dpd_adapt`` (1.0)
     - SIGNOFF PASS, 30 checks passed. Own checks passed, aspect ratio open
   * - ``make signoff``, ``dpd_adapt_eco1`` (1.1)
     - SIGNOFF PASS, 31 checks passed, the frozen check and the ECO's goals among them. Own checks passed,
       aspect ratio open
   * - ``signoff run signoff/dpd_adapt_eco1.toml --release``
     - SIGNOFF PASS

The ECO
~~~~~~~

The patch's own logic is 29 flip-flops with their count and read mux. Because the equivalence checks compare
every register's next state in every state, the ECO also re-wires the 236 register inputs of the register file
that the new decode reaches, and copies their cones from the patched netlist down to the first net that the
released layout already has, each such net proved equal by a solver. The ECO added 617 cells (588 gates and the
29 scan flip-flops), removed the 551 cells that the change left without a load, resized 13 and moved 1, and
sign-off counts 2,202 nets rerouted. Every figure is within the goals derived from the patch's size.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack at SS
     - +21.2 ps
     - +19.7 ps
   * - Hold slack at FF
     - +13.5 ps
     - +14.3 ps
   * - ``bin_loop`` setup slack at SS
     - +83.0 ps
     - +59.8 ps
   * - Port registers from the mean arrival
     - 10.6 ps
     - 9.9 ps
   * - Clock slew
     - 22.3 ps
     - 25.8 ps
   * - Power at SS
     - 23.9 mW
     - 23.9 mW
   * - Scan chains
     - 350 or 351 flip-flops on chains 1 to 15
     - chains 4 and 5 at 365 and 366

The scan shift simulation of the ECO's routed netlist passes on all 16 chains, the four-state check passes on the
patched RTL and its synthesized netlist, and the ECO's routed netlist is proved equal to the patched RTL.
The abstract of 1.1 equals that of 1.0 in outline, pins, pin shapes, pin order and layers, so the chip's top takes
1.1 in place of 1.0 without a change (`Comparison of the block's LEF abstracts <../runs/eco1_lef_compare.rst>`__).
The details are in `Release 1.1: the capture error report as a functional ECO
<../runs/eco1_capture_error_info.rst>`__.

What stays open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in 1.0, so the block is not signed off as a whole.
- The memories' timing is typical only, so every figure that rests on it is an estimate.
- Three mutants of the 1.1 draw survive (0, 15 and 98, as in 1.0), none in the new logic.
- The patch finds registers whose next state changed by random patterns and by what the new flip-flops reach, and
  proves every net that it reuses with the solver. A change that neither shows would leave a register unpatched,
  and the equivalence checks would fail. They passed.
- The ECO replaced the input cones of 236 register inputs, the 168 tap bits among them, for a change of 29
  flip-flops. The patched RTL added 0x0014 to the shared address case, and synthesis folded the new decode into
  the write enables of every register, so their next states differ in states that the design never enters. A later
  functional patch gives a new address a compare of its own that only the changed registers read, and its list of
  changed register inputs must name only those before any ECO runs (`Release 1.1: the capture error report as a
  functional ECO <../runs/eco1_capture_error_info.rst>`__, Scope of the patch). Release 1.1 stays as released.
- The ``bin_loop`` slack is 23 ps lower than in 1.0, because the new read mux loads the bin read registers. It
  keeps +59.8 ps against the 30 ps asked for.
- The four-state check ran on the patched netlist from synthesis, not on the ECO's routed netlist, when 1.1 was
  released. ``make eco1-xcheck-routed`` now runs it on the 1.1 routed netlist too, and it passes (`Four-state check
  of the routed netlists <../runs/xcheck_routed.rst>`__).

Version 1.0
-----------

Version 1.0 of ``dpd_adapt`` is commit 14c529d. ``make signoff`` from a clean checkout of that commit rebuilt the
block from its RTL to GDS, gave SIGNOFF PASS with 30 checks passed, and ran the project's own checks, the scan
shift simulation, the four-state check, the equivalence of the routed netlist and the read-back of the hand-off
views, all of which passed except the aspect ratio, which is listed as open. The release bars of the sign-off
command were then run on the same build (run ``release_1_0``, `Release 1.0 <../runs/release_1_0.rst>`__). The
sign-off figures of 1.0 come from ``signoff_outline_53`` on a clean checkout of commit 21c4da0 (`Sign-off at the
53% outline <../runs/signoff_outline_53.rst>`__), and its own checks' figures from ``release_1_0``.

The RTL was frozen at commit 2c28424. Later releases change it only through patches that make applies to a copy,
``eco/eco1/`` for 1.1 and ``eco/eco4/`` for 1.4, and 1.2 and 1.3 keep the function of 1.1. The outline is a core
of 177.552 x 167.940 um and a die of 181.872 x 172.260 um (31,329 um², within the specification's 31,400 um²).
``make routed-image`` draws the `routed layout <images/routed.png>`__.

Both verdicts of the sign-off command were SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Run on commit 14c529d
     - Verdict
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable. Own checks passed, aspect ratio open
   * - ``signoff run signoff/dpd_adapt.toml --release``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable

The release bars judge the sign-off command's checks. The aspect ratio is one of the project's own checks, which
the command does not judge, and it stays open.

What is signed off
~~~~~~~~~~~~~~~~~~

- Timing in the functional and scan shift modes at SS, TT and FF with extracted parasitics, 5% OCV and the
  specification's uncertainties: +21.2 ps of setup slack at SS and +13.5 ps of hold slack at FF. The ``bin_loop``
  group keeps +83.0 ps at SS, against the 30 ps asked for.
- The clock trees: 190 ps of insertion at SS for both clocks, port registers within 10.6 ps of their clock's
  mean, clock slew 22.3 ps, and every memory clock at least 31.7 ps ahead of the registers that feed it at FF.
- Slew, capacitance and fanout, routing, DRC with no error beyond a stock block's, LVS against the cells' pins,
  the power grid and a static drop of 0.33% at SS with feed points every 21.6 um.
- The testbench on the RTL, the synthesized and the routed netlists (six runs, three random starts and all ones),
  100% line and branch coverage and the mutant bars (28 of 30, 18 of 20 in control logic). The same-bin test
  (``test=same_bin``) is bit-exact against the model on the RTL and on both netlists. An iteration takes at most
  6,206 cycles against 6,400.
- Equivalence of the synthesized and routed netlists with the RTL, and the block's size, 30,891 logic cells.
- The die of 31,329 um² against the limit of 31,400 um², at 53.0% starting utilization.

What stays open
~~~~~~~~~~~~~~~

- The aspect ratio is 1.057 against about 1.3:1 (own check ``aspect_ratio``, listed in ``signoff/pending``). The
  upright 2048x39 memories set the core's least height at 167.94 um, and a 1.3:1 core of the area that 53% gives
  would be 151.5 um tall, lower than one memory. The area is held and the shape misses, so the block is not signed
  off as a whole.
- The memories' timing is typical only, with a 10% derate, so every figure that rests on it is an estimate.
- Four mutants of the sign-off draw survive, each without an effect at the ports: two clock gates held open and
  two changes that no port can show (`Testbench of dpd_adapt <../tb/README.rst>`__).
- BIN_XRE leads its registers by 37.2 ps at FF, not the designed 40 ps, because it lies farthest from the clock
  pins. The 25 ps that hold needs are met (`SLVT clock tree <../runs/cts_slvt_tree.rst>`__).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff/`` and reads each back (`Hand-off views <handoff.rst>`__):

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``dpd_adapt.gds``, with the memories as the kit's abstracts
   * - Abstract
     - ``dpd_adapt.lef``
   * - Timing
     - ``dpd_adapt_SS.lib``, ``dpd_adapt_TT.lib``, ``dpd_adapt_FF.lib``
   * - Netlist
     - ``dpd_adapt.v``, with the 16 scan chains
   * - Parasitics
     - ``dpd_adapt_SS.spef``, ``dpd_adapt_TT.spef``, ``dpd_adapt_FF.spef``
   * - Constraints
     - ``dpd_adapt_func.sdc``, ``dpd_adapt_shift.sdc``

The integration notes give what the chip must provide: the clock relation and the 20 ps bound between the clock
pins, the reset lengths, the pin positions, the M8 strap pitch of 21.6 um and the block's 1% share of the drop.
