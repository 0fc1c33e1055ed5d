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

The ECO
-------

The start step (``eco/eco2/clock.tcl`` with ``RECOVERY_CLOCK_STEP = 0``) records the start, times it and saves
it as ``eco21_clock.odb``. The data step (``eco/eco2/data.tcl``) then works as in 1.2, with 2.1's settings:

1. Data cells move to a higher threshold voltage, largest leakage at SS first (``scripts/cell_leakage.py``
   writes each cell's leakage from the kit's SS Liberty). A change stays only if the cell and every load of its
   outputs keep the margins and the count of slew and capacitance violations does not grow.
2. Buffers and inverters take a smaller size in the same place, in the same order.
3. Repair buffers and inverter pairs are removed where their loads can take the input net.
4. Hold at FF is repaired, the changed nets are routed, and one round of the flow's repairs takes back what the
   new wires left under a margin.

It skips the clock trees, do-not-touch cells and the flip-flops on the memories' feeder leaves, as the count
did. Four data steps ran before the last, each followed by a setting at the cause that it showed:

.. list-table:: Data steps of 2.1
   :header-rows: 1

   * - Run
     - Result
     - Cause, and the setting that followed
   * - first
     - ``bin_loop`` at 7.6 ps in the stage after repair, so it was not signed off
     - Only the cells on each ``bin_loop`` end's worst path kept that group's margin (753 cells). A cell on
       another ``bin_loop`` path kept only the setup margin. ``RECOVERY_BIN_LOOP_CONE`` gives every cell in the
       fan-in of a ``bin_loop`` end (2,003 cells) the group's margin.
   * - second
     - SIGNOFF FAIL, electrical: 32 pins at 320.1 ps against the kit's 320 ps at SS
     - The step took the select inverter ``rebuffer2977`` (42 loads) from INVx4 to INVx1, at 319.9 ps in the
       stage. ``RECOVERY_SLEW_LIMIT`` holds every pin at 310 ps in the stage.
   * - third
     - SIGNOFF FAIL, electrical: ``obs_data[24]`` meets logic with no buffer
     - The step had removed ``rebuffer3321``, the only buffer behind that input. ``RECOVERY_KEEP_PORT_BUFFERS``
       keeps every chain whose input net is a port's.
   * - fourth
     - The step stopped itself: OBS led by 27.6 ps at FF in the stage, under its floor of 27.8 ps
     - The router rewires clock nets beside the nets it routes again, and OBS's lead moved by 0.2 ps.
       ``RECOVERY_MEND_LEADS`` then tries a faster threshold voltage on the buffers that clock the memory alone,
       which keeps their pins and wires.

The second and third runs otherwise met every goal: 25.27 mW, 0.367 mW of leakage and 1.841 mW in the clock
network, with setup at +3.5 and +3.8 ps and hold at +12.2 and +13.4 ps.

A fifth run stopped on a fault of the new mending step's script (it read the count of lead misses as a
dictionary), which was fixed. The last data step kept the port buffers and mended OBS with ``u_obs_u_macro_clock4646`` as BUFx12f in SLVT::

    eco21: 10370 of 18496 data cells moved to a higher threshold voltage
    eco21: removed 21 repair buffers and 2 inverter pairs of 1116 tried
    eco21: routed   SS setup 2.7, FF hold 5.8, bin_loop SS setup 35.3
    eco21: repaired SS setup 3.6, FF hold 6.1, bin_loop SS setup 32.4
    eco21: u_obs.u_macro leads again with u_obs_u_macro_clock4646 as BUFx12f_ASAP7_75t_SL
    eco21: mended   macro u_obs.u_macro      slow least lead  34.2 (floor 30.0)  fast least lead  28.7 (floor 27.8)
    eco21: mended   SLVT share 12.73% (4816 of 37827 cells)
    eco21: 1 cells added, 25 removed, 11636 resized, 0 moved; 3108 nets rerouted, 326 others rewired

The repair round left 33 ends under the 5 ps setup margin in the stage (worst +3.6 ps) and two ``bin_loop`` ends
under 35 ps (worst +32.4 ps), which the step reports but does not stop on. ``make r21-image`` draws the changed
cells (``doc/images/release21_cells.png``): threshold swaps in yellow fill the lanes and the adder tree, and the
smaller sizes in cyan lie along the sample bus.

.. image:: ../doc/images/release21_cells.png

Result
------

``signoff_1474_eco1`` is the recorded sign-off run of this layout (work tree at commit ed40737, whose rules
made the layout): SIGNOFF PASS with 30 checks, and every own check passes but the
listed aspect ratio and spare coverage.

.. list-table:: Sign-off of 2.0 (``signoff_1474_closed``) and of 2.1 (``signoff_1474_eco1``), and the own checks
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - Asked for
   * - power at SS, workload run at 678.1 ps
     - 26.63 mW
     - 25.27 mW
     - at most 26.23 mW (goal)
   * - leakage
     - 0.869 mW
     - 0.366 mW
     - at most 0.465 mW (goal)
   * - internal, switching power
     - 6.44, 4.32 mW
     - 5.73, 4.18 mW
     -
   * - clock network power
     - 1.845 mW
     - 1.846 mW
     - at most 1.85 mW (goal)
   * - SLVT share (own check)
     - 30.9%
     - 12.7%
     - at most 17.2% (2.1's bound)
   * - setup at SS, func / shift
     - +21.5 / +136.0 ps
     - +4.2 / +120.1 ps
     - 0 or more
   * - hold at FF
     - +12.7 ps
     - +5.6 ps
     - 0 or more
   * - ``bin_loop`` setup at SS (own check)
     - +65.8 ps
     - +32.8 ps
     - at least 30 ps
   * - least memory lead, FF / SS (own check)
     - 27.0 / 30.3 ps (OBS)
     - 27.9 / 33.5 ps (OBS)
     - 25 ps, OBS at least 27.0 ps at FF
   * - clock slew, skew, port registers from the mean
     - 30.9, 14.3, 7.2 ps
     - 30.0, 15.8, 8.0 ps
     - 60 ps; -; 30 ps
   * - insertion ``core_clk`` / ``axi_clk`` at SS
     - 202.9 / 209.0 ps
     - 203.3 / 208.9 ps
     - within 10 ps of each other
   * - static IR drop
     - 0.32% (2.02 mV)
     - 0.45% (2.83 mV)
     - at most 3% per rail
   * - placed cells, utilization
     - 37,851, 57.1%
     - 37,827, 56.9%
     -
   * - cells added / removed / moved, nets rerouted
     -
     - 1 / 25 / 0, 3,166
     - at most 50 / 150 / 10, 4,900 (goals)
   * - workload energy
     - 2,465 nJ
     - 2,339 nJ
     -

.. list-table:: Power by class on the workload at SS (``scripts/power_breakdown.py`` on sign-off's per-instance table), mW
   :header-rows: 1

   * - Class
     - 2.0
     - 2.1
   * - flip-flops
     - 4.170 (leakage 0.194)
     - 3.805 (leakage 0.055)
   * - other logic
     - 3.165 (leakage 0.491)
     - 2.547 (leakage 0.234)
   * - inverters
     - 1.258
     - 1.077
   * - repair buffers (rebuffer, load_slew)
     - 0.727
     - 0.566
   * - clock leaves, trunk and memory buffers
     - 1.831
     - 1.831
   * - memories (specification's figures)
     - 15.04
     - 15.04

Leakage fell by 0.503 mW, against the 0.404 mW that the goal took from the count. Internal power fell by
0.71 mW as well, mostly in the flip-flops and the lanes, so the block came to 25.27 mW, 0.96 mW under its goal.
The price is margin: setup at SS fell from +21.5 to +4.2 ps and hold at FF from +12.7 to +5.6 ps.

Own checks
----------

On the routed 2.1 (work tree at commit 8c5f6ef, the same layout), the layout matched
``release21/release_2_1.digest``,
and ``make r21-release-compare-bad-input`` failed as it must on a copy with one component moved. The hand-off,
scan, four-state, equivalence and edge-hold results are in the hand-off section of this record.

What is weak, and what was not checked
--------------------------------------

- Hold at FF is down to +5.6 ps and setup at SS to +4.2 ps. A later fix has little room left.
- The count that set the goals ran before the ``bin_loop`` cone, the slew limit, the kept port buffers and the
  lead mending were added, so the final step differs from the counted one. The goals were not changed.
- The stage reads hold up to 0.8 ps higher than sign-off, measured only on the 2.0 start.
- The mending step swaps only buffers that clock one memory alone, and was exercised on OBS alone.
- The power of each step on the workload was not measured one step at a time; the stage prints its own power
  at the timer's default activity.
- The memories' timing is typical only, with sign-off's 10% derate, so the leads and ``bin_loop`` are estimates.

Hand-off
--------

``make r21-handoff`` wrote the views of 2.1, each Liberty view in a session of its own, and read them back
(work tree at commit 8c5f6ef): within 0.52 ps of the routed block at SS and 0.44 ps at FF over 1,652 port
values, with both modes' periods as in 2.0. ``scripts/compare_lef.py``, without ``--outline-may-differ``, found
the 2.1 abstract equal to 2.0's in all 14 items, and ``make r21-check-lef-bad-inputs`` fails on two pins
swapped, on ``irq`` moved to the south edge and on an outline one site wider. The chains are 2.0's: 87, 352 and
353 x 14 flip-flops, with the 52 spare flip-flops on none.

``make r21-edge-hold`` judged the integration notes' two hold notes on the routed block at FF, with the
functional constraints:

.. list-table:: Hold at the chip's edge at FF (ps)
   :header-rows: 1

   * - Inputs
     - 2.0
     - 2.1
     - Needed to drop the note
   * - five AXI handshake inputs, worst, inputs switching together
     - 19.58 (``s_axi_rready``)
     - 18.16 (``s_axi_arvalid``)
     - 0 or more
   * - ``obs_*``, worst, with the BUFx2 driver
     - 13.94 (``obs_data[1]``)
     - 5.80 (``obs_data[17]``)
     - 9.5 or more

The AXI note is dropped for 2.1. The ``obs_*`` note stays: the data step kept only its 5 ps hold margin on
those paths, so the block now has 5.80 ps there, and a chip that reads the view without the driver needs the
10 ps that the notes ask for.
