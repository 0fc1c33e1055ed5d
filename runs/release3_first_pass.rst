First full pass of release 3.0
==============================

The first layout of 3.0 was built from the frozen 3.0 copy (RTL of commit a6fef50) through the flow of 1.0 with
3.0's settings (``flow/dpd_adapt_wide/``, ``constraints/dpd_adapt_wide_*.sdc``), ended with the power recovery of
1.2 and 2.1 as its last stage (``make r3-recovery``), and was judged by the sign-off command with every check and
by the own checks (``make r3-signoff-run``). Every stage ran on 8 threads. The placement is that of
``runs/release3_place.rst``.

.. image:: ../doc/images/routed_3_0.png
   :alt: Routed 3.0

Clock tree
----------

The first tree stage stopped on the lowest regfile, BIN_XRE::

    cts: u_bin_u_xre_u_macro reached 99.0 ps at best, below clknet_leaf_0_core_clk with 3 buffers, against a target of 82.2
    Error: cts: no net of the core_clk tree clocks u_bin.u_xre.u_macro 29 ps ahead of its earliest feeder

Its clock pins lie at the top of its west face, about 180 um from ``core_clk`` in the middle of the north edge,
and both L routes from the tree to them cross macros, so the only clear chains started from late tree nets.
Its 57 feeders are clocked at 117.2 to 121.5 ps at FF, so none was early. A probe on the same placement tried a
route down the channel west of the regfiles: with a BUFx16f every 80 um it reached 88.2 ps, every 60 um 94.5 ps,
every 100 um 80.7 ps. The shared tree steps now take the repeater pitch and such detours from
``MACRO_CLOCK_STEP`` and ``MACRO_CLOCK_DETOURS`` (commit 9db4064), which 1.0 and 2.0 do not set, and 3.0 sets 100 um
and offsets of 6, 10 and 15 um (``flow/dpd_adapt_wide/cts.mk``, commit 3310315). The stage's clock power
estimate then stopped on the names of the row gates, whose escaped brackets the power report's reader dropped.
It now takes each name as printed (commit 27930ef, ``flow/dpd_adapt_1474/clock_power.tcl``).

The second tree stage built every macro's lead, 34.4 ps or more at FF and 45.1 ps or more at SS, and left setup at
+17.3 ps and hold at +20.0 ps (the flow's own margin) after its repair. Routing ended with no marker and no
antenna violation, and the flow's timing ECO found nothing to fix.

Since the tree steps are shared, 1.0 to 2.1 were rebuilt in the work tree after the change, on 4 threads, and all
seven layouts matched their digests (``make eco4-release-compare r21-release-compare`` and ``make r2-route
r2-release-compare``, 18 and 7 minutes).

Power recovery
--------------

The recovery took 2.1's margins first. With 5 ps of setup margin it ended at -0.5 ps at SS, because rerouting the
changed nets took 21 ps from the start's +25.3 ps and the repair round 4.6 ps more. 3.0 runs at 1.2's clock, so
it now takes 1.2's 10 ps (commit 504dc03):

.. list-table::
   :header-rows: 1

   * - Step (SS setup, FF hold, bin_loop, in ps)
     - 5 ps margin
     - 10 ps margin
   * - start (the routed layout)
     - +25.3, +14.0, +94.3
     - +25.3, +14.0, +94.3
   * - after the swaps, routed
     - +4.1, +8.1, +32.7
     - +8.8, +8.3, +34.3
   * - after the repair round
     - -0.5, +7.8, +32.1
     - +9.8, +8.3, +34.4
   * - changes
     - 8,600 resized, 96 removed
     - 8,490 resized, 96 removed, 3 added, 1 moved
   * - SLVT share
     - 14.03% to 5.47%
     - 14.03% to 5.60%

The hold figures of the stage include the edge margins of the layout's constraints, so the 9.5 ps at the
``obs_*`` inputs and the 6.4 ps at the AXI handshake inputs stayed with every change.

Sign-off
--------

The first sign-off run gave 29 checks passed and two errors. ``frozen`` could not read its start, the routed 1.0,
with 3.0's LEF list, which has no 2048x39. The start is now the routed 1.0 without its three 2048x39 instances
(``scripts/start_without_macros.py``), on which ``frozen`` passes with 3.0's ports and pin order equal to 1.0's.
The script stops with an error on a layout that holds no instance of the named master, as it did when given the
routed 3.0. A start of 1.0's pins alone was tried first, and the check refused it because it holds no cell.
``record`` had no row of ``dpd_adapt_wide``.

The recorded run ``signoff_wide`` (work tree at commit 6a11d69 with ``--record``, 17 minutes 50 seconds) wrote the
14 figures of ``dpd_adapt_wide`` to ``runs/signoff.csv`` and ended::

    PASS  frozen       2 of 2 items passed, 131 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  power        4 of 4 items passed, 525 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  drc          3 of 3 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd_adapt_wide: 30 passed; not applicable: antenna, levels, faults, record

``runs/signoff_excerpts_wide.txt`` holds the summary with the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``signoff_wide``
   * - setup at SS, func
     - 0 or more
     - +10.0 ps
   * - hold at FF, func
     - 0 or more
     - +6.4 ps
   * - ``bin_loop`` setup at SS
     - at least +30 ps
     - +34.6 ps
   * - aspect ratio, long along the bus
     - 1.3 within 0.05
     - 1.297
   * - utilization
     - 53% at the floorplan
     - 53.0% at sizing, 56.9% routed
   * - logic cells
     - ceiling 67,000
     - 34,122
   * - SLVT share
     - at most 32%
     - 5.6% of 39,854 cells
   * - static IR drop
     - 3% per rail
     - 0.37% VDD, 0.53% VSS (3.36 mV)
   * - power at SS, workload at 813.8 ps
     - at most 24.5 mW
     - 24.27 mW (15.81 mW in the memories, leakage 0.26 mW)
   * - clock network power
     - at most 1.80 mW
     - 1.735 mW
   * - memory clock lead over the earliest feeder
     - 25 ps at FF and SS
     - 33.1 ps at FF and 43.4 ps at SS (BIN_XIM)
   * - port registers
     - within 30 ps of the mean
     - 15.2 ps
   * - clock slew
     - 60 ps
     - 57.1 ps
   * - clock insertion at SS, ``core_clk`` / ``axi_clk``
     - 
     - 193.6 / 206.3 ps
   * - spare coverage
     - 20 um everywhere
     - 19.84 um, no listed column
   * - edge hold at FF
     - ``obs_*`` 9.5 ps, handshake 0 ps beyond the driver-free view
     - 15.64 ps, 24.31 ps: both notes dropped
   * - iteration
     - at most 6,400 cycles
     - 6,206
   * - mutants
     - sign-off's bars
     - 28 of 30, 19 of 20

Beside sign-off, ``make r3-scan-shift`` printed ``scan_shift: PASS`` through all 16 chains (6,166 scan
flip-flops, the 63 spare flip-flops off every chain), ``make r3-xcheck-routed`` printed ``XCHECK PASS`` on the
routed netlist (12,688 cycles, no unknown control output), and ``make r3-equiv`` proved the routed netlist equal
to the 3.0 RTL (``Verdict: EQUIVALENT (exit 0)``).

A clean clone of commit d7f7507 rebuilt 3.0 from the sources through the recovery (``make r3-recovery
r3-release-compare``, 8 threads, 7 minutes 18 seconds) equal to the digest of this layout
(``release3/release_3_0.digest``)::

    PASS layout_digest: build/release3/flow/results/asap7/dpd_adapt/recovery/6_final.def and
    build/release3/flow/results/asap7/dpd_adapt/recovery/6_final.gds match release3/release_3_0.digest
    (111450 components, 43728 nets, 260 GDS structures)

Worst paths by class
--------------------

``make r3-path-classes`` times the routed layout with sign-off's parasitics and the functional constraints, and
prints the worst path of each class (slack in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - capture memory read data (slot 0 and window reads)
     - +115.5, REF to the register file's memory word
     - +119.8
   * - capture memory inputs
     - +32.1, the pass to RES's enable
     - +23.0
   * - regfile and TABLE read data
     - +459.3
     - +131.3
   * - regfile and TABLE inputs
     - +209.4
     - +24.8
   * - ``tx_in_*`` inputs
     - +195.5
     - +8.9
   * - ``obs_*`` inputs
     - +108.1
     - +15.7
   * - AXI inputs
     - +361.5
     - +11.6
   * - ``tx_out_*`` outputs
     - +90.2
     - +55.0
   * - AXI outputs and ``irq``
     - +273.0
     - +67.6
   * - ``bin_loop``
     - +34.6
     - +19.4
   * - ``core_clk`` to ``axi_clk``
     - +151.1
     - +16.9
   * - ``axi_clk`` to ``core_clk``
     - +13.3, a request address to the memory word
     - +32.5
   * - every ``core_clk`` path
     - +10.0, inside the multiplier of ``table_apply``
     - +6.4, a scan input to a lane result's scan pin

No class needed an RTL change: the worst setup path is a multiplier stage of ``table_apply`` and the slot-0 path
keeps +115.5 ps, so the RTL stays frozen at commit a6fef50.

Open and weak
-------------

- Setup keeps +10.0 ps and hold +6.4 ps, and the clock slew is 57.1 ps of the 60 allowed, so later changes have
  little room.
- The spare coverage holds by 0.16 um (19.84 um against 20 um).
- The memories' timing is typical only, derated by 10%, and their power and IR-drop figures for the two new
  shapes are derived, so every figure that rests on them is an estimate.
- The record row of ``dpd_adapt_wide`` was written by this run, and no later run has been compared with it. The
  release bars, the hand-off views and a release run from a clean checkout have not been run for 3.0.
- The drc check ran its deck on 64 of the die's 320 windows, as for every release.
