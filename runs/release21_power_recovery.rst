Release 2.1: leakage and power recovery as an ECO on the 2.0 layout
===================================================================

Release 2.1 takes back the timing surplus of the routed 2.0 layout as leakage, without a change of function,
RTL, netlist of reference, pins or outline. ``make r21-route`` compares the rebuilt 2.0 with
``release2/release_2_0.digest``, then runs the steps of 1.2's recovery (``eco/eco2/clock.tcl`` and
``eco/eco2/data.tcl``) with 2.1's settings from ``release21/release21.mk`` into the flow variant ``eco1`` of
2.0's work folder. The finishing stage of the flow then writes the final database, DEF, netlist and GDS.

Correlation of the stage with sign-off
--------------------------------------

The stage's timing was compared with sign-off's on the 2.0 start (``signoff_1474_closed``), end by end.
``release21/correlate.tcl`` loads the start as the stage does (both corners in one session, the flow's written
constraints) and writes the worst slack of every end, setup at SS and hold at FF, 11,320 and 11,314 ends. It
ran once on the stage's own parasitics and once on sign-off's SPEF of the same layout. The worst ends that
sign-off reports (five by group in ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``) were read
beside them.

.. list-table:: Worst slack of the 2.0 start (ps)
   :header-rows: 1

   * - Figure
     - stage, own extraction
     - stage, sign-off's SPEF
     - sign-off
   * - setup at SS, ``core_clk``
     - 15.5
     - 21.2
     - 21.5
   * - setup at SS, ``bin_loop``
     - 59.9
     - 65.7
     - 65.8
   * - setup at SS, ``axi_clk`` (flip-flop ends)
     - 180.2
     - 181.2
     - 181.3
   * - hold at FF, ``core_clk``
     - 13.8
     - 13.3
     - 12.7
   * - hold at FF, ``axi_clk``
     - 16.2
     - 16.0
     - 16.2
   * - hold at FF, ``bin_loop``
     - 21.1
     - 20.4
     - 20.4

On sign-off's SPEF, the stage's ends agree with sign-off's reported ones within 0.4 ps at setup
(``g_lane[2].u_lane.u_multiplier.saved_sum_im[10]`` 21.2 against 21.5 ps, ``u_bin.energy_high[14]`` 22.7
against 22.8 ps, the next three equal) and read hold 0.6 to 0.8 ps higher at the worst ``core_clk`` ends
(``u_bin.bin_valid[49]`` 13.6 against 12.8 ps). The whole gap of the stage is therefore in the extraction. Over
every end, the stage's own extraction read setup lower by 2.9 ps on average in ``core_clk`` (24.4 ps at most),
3.6 ps in ``bin_loop`` (10.2 ps at most) and 1.5 ps in ``axi_clk``, and hold 0.7 ps higher on average.

The router's own extractor gave the 2.0 layout 45.59 pF of wire capacitance against 42.16 pF in sign-off's
SPEF (8.1% more, 13% at the median net) and 1.7% less resistance. The open extractor that sign-off uses, run on
the DEF with the kit's via resistances (``scripts/extract_views_spef.tcl``, which the hand-off views already
use), gave a SPEF whose every net has sign-off's capacitance and resistance. The stage now takes its
parasitics from there (``RECOVERY_EXTRACTION = open``), which costs 20 s a round. The start then read::

    eco21: start    SS setup 21.2, FF hold 13.3, bin_loop SS setup 65.7

Margins
-------

With the open extractor the stage reads setup at most 0.4 ps low and hold up to 0.8 ps high. A setup margin of
5 ps keeps sign-off near 5 ps before the wires of changed nets are known, and a hold margin of 5 ps keeps it at
4.2 ps or more. ``bin_loop`` keeps 30 ps above the setup margin (35 ps in the stage) for the own check's 30 ps.
Each memory keeps the least lead over its earliest feeding flip-flop at FF and SS of 30 ps, or its start's
where that was less: OBS starts at 27.8 ps at FF in the stage (27.0 ps in the own check of
``signoff_1474_closed``). The two clocks' insertion and the port registers are not touched, because the trees
keep their cells (see the count). Removals keep 10 ps more setup, as in 1.2.

Count
-----

Before any change was kept, ``make r21-count`` tried every threshold swap (SLVT to RVT or LVT, LVT to RVT) and
every smaller buffer and inverter on the start, with those margins checked at the cell and at every load of
its outputs, in the data step's order (largest leakage at SS first). It skips the clock trees, the 832
do-not-touch spare and tie cells, and the 1,203 flip-flops on the 59 leaves that clock the memories' feeders,
whose clock-pin load sets the memories' leads. Each change alone, 19,843 cells pass, which only bounds the
count, since swaps on one path add up. Kept together, 11,665 cells pass:

.. list-table:: Changes counted together on the start, with the power they carry on the workload (signoff_1474_closed)
   :header-rows: 1

   * - Change
     - Cells
     - Leakage
     - Internal
   * - SLVT to RVT
     - 4,550
     - 0.377 mW
     - 1.020 mW
   * - SLVT to LVT
     - 2,361
     - 0.124 mW
     - 0.364 mW
   * - LVT to RVT
     - 3,452
     - 0.034 mW
     - 0.489 mW
   * - smaller buffer or inverter
     - 1,637
     - 0.034 mW
     - 0.159 mW
   * - every counted cell, once
     - 11,665
     - 0.539 mW
     - 1.988 mW

6,911 of them leave SLVT, 18.26 points of the share (30.93% at the start). The clock trees carry only
0.029 mW of leakage (259 cells) and were built from 1.2's cells, so the clock step was left out
(``RECOVERY_CLOCK_STEP = 0``).

The goals in ``signoff/dpd_adapt_1474_eco1.toml`` follow from the count, set before the first ECO run:
leakage at most 0.869 - 0.75 x 0.539 = 0.465 mW, power at most 26.63 - 0.40 = 26.23 mW, and the SLVT share
that the own check counts over every cell at most 30.93 - 0.75 x 18.26 = 17.2% (``R21_SLVT_LIMIT``). The
bounds of the ECO's changes are derived there too.
