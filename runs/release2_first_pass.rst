First full pass of release 2.0
==============================

The first layout of 2.0 was built from the 2.0 copy of the sources, which equals the 1.4 copy because the survey
(``runs/release2_survey.rst``) found no class that needed an RTL change. Synthesis at 678.1 ps and the 1.0 flow
with 2.0's settings (``flow/dpd_adapt_1474/``, ``constraints/dpd_adapt_1474_*.sdc``) took it to GDS, and the
sign-off command judged it with every check. Each stage ran on 8 threads, and a rerun on 4 threads gave the same
figures.

Placement
---------

Synthesis gave 32,047 cells (sign-off counts 32,021 logic cells, against 31,572 for the 1.4 copy at 813.8 ps).
The floorplan sized the core at 53.1% from that netlist (``runs/release2_floorplan.rst``). After placement and
repair, with scan flip-flops, clock gates, 5% OCV and the uncertainties, the worst setup slack at SS was -25.1 ps
(TNS -46.4 ps, 2 endpoints, both the capture tap's chain select into ``u_capture.sample_data``), ``bin_loop`` +25.3
ps and axi_clk +141.2 ps. The targets before routing were -34 ps and -4 ps, so routing started from this placement.

Routing and sign-off
--------------------

The first routed trial had no spares. Its clock tree left -38.1 ps of setup and -32.1 ps of hold, which the
repair after the tree closed, and it routed with no overflow and no marker at +8.9 ps of setup at SS and +9.2 ps
of hold at FF.

The spares were then added after the placement repair, while the placement regions of the sample bus stages and
the memories' pin bands were still in force. The legalizer keeps every cell outside a region's group out of that
region, so the cluster meant for the west strip ended 74 um from its place, and the spare check failed at
74.39 um. The hook now adds the spares once the regions are dropped, before the clock tree, and every cluster
lies within 1.22 um of its place.

The first sign-off run (``signoff_1474_first``, on the layout with the misplaced spares) failed the power and IR
checks before they started, because the configuration named the workload run ``test=workload`` while every 2.0
run carries its period in its name (``test=workload,period_ns=0.6781``), and it had no record row yet. The own
timing checks had read 1.0's constraints and gave ``bin_loop`` 180.8 ps at 813.8 ps. Both were fixed, and the
checks now read the release's own functional constraints.

The recorded run ``signoff_1474`` (work tree after commit 47c32a5) gave SIGNOFF FAIL with 29 checks passed and
one failed, the goal on clock power::

    PASS  slack        42 of 42 items passed, 128 s
    PASS  power        4 of 4 items passed, 521 s
    PASS  ir           2 of 2 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 711 s
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL dpd_adapt_1474 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``signoff_1474``
   * - worst setup slack, func, SS
     - at least 0
     - +17.5 ps
   * - ``bin_loop`` setup slack at SS
     - at least 30 ps
     - +47.6 ps
   * - worst hold slack, func, FF
     - at least 0
     - +11.5 ps
   * - global routing overflow, router markers, DRC
     - 0
     - 0, 0, 0
   * - power at SS on the workload run at 678.1 ps
     - at most 27.5 mW
     - 26.77 mW (15.04 mW in the memories)
   * - clock network power
     - at most 2.2 mW
     - 2.556 mW (missed)
   * - static IR drop
     - 3% per rail
     - 0.49% (3.1 mV)
   * - SLVT share
     - at most 32%
     - 15.8% of 37,993 cells
   * - utilization after routing
     - 
     - 57.1% (design area 17,104 um²)
   * - mutants, control mutants
     - sign-off's bars
     - 93.3%, 95.0%
   * - spare coverage
     - every site within 20 um
     - 38.31 um, only in the column between OBS and RES (listed)
   * - macro clock lead over the feeding flip-flops
     - at least 25 ps at every corner
     - 24.1 ps at FF and 18.6 ps at SS for OBS (listed)

The clock network takes 2.556 mW because the tree is built with 1.0's settings at 1.2 times the clock. Release 1.2
reached 1.47 mW at 1228.8 MHz by resizing clock and repair buffers on the routed 1.1 layout, and 2.0 has not taken
those sizes yet. OBS's clock reached a mean lead of 31.1 ps at FF instead of the designed 40 ps, and its earliest
feeding flip-flop is 24.1 ps behind it. Hold at FF still passes at sign-off. Both misses stand in
``signoff/pending`` for the closure of 2.0.

The own checks on the routed 2.0 beside sign-off all passed:

- ``make r2-scan-shift`` printed ``scan_shift: PASS`` for all 16 chains, with the 52 spare flip-flops off every
  chain;
- ``make r2-xcheck`` and ``make r2-xcheck-routed`` printed ``XCHECK PASS`` on the RTL, the synthesized and the
  routed netlist;
- ``make r2-equiv`` proved the routed netlist equal to the 2.0 RTL (``Verdict: EQUIVALENT (exit 0)``).

In CI the placed 2.0 passed the floorplan and scan check, equivalence with the RTL and the early sign-off run
(``make r2-placed-checks``, 3.5 minutes on 4 threads).
