Clock tree of release 2.0
=========================

The first full pass of 2.0 (``runs/release2_first_pass.rst``, sign-off run ``signoff_1474``) failed only on the
clock power goal, 2.556 mW against 2.2 mW, and OBS led its earliest feeding flip-flop by 24.1 ps at FF and 18.6 ps
at SS against the 25 ps that hold at a memory input needs. Both came from the tree stage, which 2.0 had taken
from 1.0 unchanged: every buffer a BUFx12f in SLVT, and the repeaters and delay steps that the hooks add
BUFx16f in SLVT, at 1.2 times the clock of 1.0. This record covers the tree stage that 2.0 now has of its own
(``flow/dpd_adapt_1474/``) and the sign-off of the layout that it built.

Where the clock power went
--------------------------

Sign-off's per-instance power of ``signoff_1474``, sorted by ``scripts/power_breakdown.py``, was read before the
first trial. The gated part of each figure follows the workload: the clock gates pass core_clk in 30% of the
cycles (``u_gate_bin``), 7.5% (``u_gate_capture``), 32% (``u_gate_replay``) and 15% (``u_gate_table``), from the
power of each gated buffer against its full-rate power.

.. list-table:: Clock network of the first pass, mW at SS on the workload run
   :header-rows: 1

   * - Part
     - Cells
     - Ungated
     - Behind a gate
     - Total
   * - leaves (every one BUFx12f SLVT)
     - 199
     - 0.616 (34 cells)
     - 0.870 (165 cells)
     - 1.486
   * - trunk (BUFx12f and BUFx16f SLVT)
     - 66
     - 0.693 (42 cells)
     - 0.148 (24 cells)
     - 0.840
   * - buffers at the memories
     - 7
     - 0.209
     -
     - 0.209
   * - clock gates
     - 4
     - 0.022
     -
     - 0.022

The ungated part, 1.52 mW, runs at the full rate whatever the workload does, so it weighs most: the trunk above
the gates, the leaves of the sample bus, the register file and the AXI side, and the memories' buffers. The
power recovery of 1.2 took its leaves and trunk to 0.65 of their power by size and threshold voltage, so the
expectation for 2.0 built with the same cells was about 0.97 mW of leaves (0.52 mW saved), 0.55 mW of trunk
(0.29 mW saved), and the rest unchanged: about 1.74 mW in all, against the goal of 2.2 mW.

An estimate at the tree stage
-----------------------------

``flow/dpd_adapt_1474/clock_power.tcl`` prints the clock network's power at the end of the tree stage. The
timer clocks every tree cell at the full rate, so the internal and switching power of each cell behind a gate is
scaled by that gate's share of cycles (``CLOCK_GATE_DUTY`` in the settings). On the first pass it read 2.588 mW
after the tree stage and 2.526 mW on the routed layout with the flow's extraction, against sign-off's 2.556 mW.
A tree was routed only once this estimate met 2.2 mW.

Trials at the tree stage
------------------------

Each trial ran the tree stage alone on the placement of the first pass, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Estimate
     - Result
   * - first pass
     - 1.0's stage
     - 2.588 mW
     - setup +11.7 ps at SS and hold +20.0 ps at FF after the stage's repair
   * - A
     - the tree builder picks from 1.2's trunk cells, and its leaves from 1.2's leaf cells (BUFx4f, BUFx5, BUFx8
       SLVT, BUFx6f, BUFx8, BUFx10 LVT), each sized by its load
     - 2.019 mW
     - 219 leaves, skew 9.8 ps before the hooks, setup +12.1 ps
   * - B
     - trunk list only, leaves picked by the builder
     - not reached
     - the stage stopped: no net of the tree clocked ``u_bin.u_xre`` 30 ps ahead of its registers
   * - C
     - A, with the hooks' repeaters and delay steps at 1.2's sizes (BUFx12f LVT in place of BUFx16f SLVT), and
       each macro's lead measured from its earliest feeder at both corners
     - 1.902 mW
     - every macro at least 30.5 ps ahead at FF; ``u_ref`` missed the 32 ps aim, because a delay step overshot
   * - D
     - C, with the lead checked at FF as well as at SS after every try
     - 1.904 mW
     - every macro 32.7 ps or more ahead at FF and 40.3 ps at SS, setup +11.7 ps

D became the stage of 2.0 (commit 2e2fc1a) and was routed with ``make r2-route`` on 8 threads in 2 minutes 11
seconds. The timing ECO found nothing to fix.

OBS's clock lead
----------------

The hook of 1.0 hangs each memory 40 ps ahead of the mean arrival of its feeding flip-flops at FF, and accepts a
net that brings it up to 5 ps later than that. In the first pass OBS was clocked at 90.1 ps, 35.3 ps ahead of the
mean of its 77 feeders. Those feeders hang on three trees: the capture's write data and addresses behind
``u_gate_capture`` (127 to 134 ps at FF after the tree stage), the register file's firmware address on ungated
leaves (123 to 127 ps), and the replay's read address behind ``u_gate_replay`` (121.9 to 123.4 ps). The replay's
address registers came 10 ps ahead of the mean, so the lead over the earliest feeder was about 26 ps before
routing. The routed wires of OBS's repeater chain took 4 ps more at FF, and at SS the repeaters and the register
tree scaled apart, so the lead fell to 24.1 ps at FF and 18.6 ps at SS. The memories of the bins have their
feeders within 3 to 8 ps of each other and kept 31.5 ps or more.

The hook of 2.0 aims each memory's clock 32 ps ahead of its earliest feeder at FF, then measures the lead at FF
and at SS, and where either falls short it takes the buffers out and aims earlier by the shortfall, up to three
times. Where 32 ps is out of reach it accepts 29 ps, which routing is known to keep above 25 ps. The stage stops
with an error if no net of the tree gives 29 ps. The 1.0 hook's own fallback to 30 ps acted in the first pass
for ``u_bin.u_xre``, whose mean lead of 40 ps was out of reach below every net (``reached 88.8 ps at best, below
core_clk with 4 buffers, against a target of 80.4``). The 29 ps fallback of 2.0 did not act in this run.

Routed, OBS leads its earliest feeder by 27.0 ps at FF and 30.3 ps at SS (own check ``macro_clock_lead_ps``),
after 32.7 ps at the tree stage, so routing took 5.7 ps of it at FF. It stays the memory with the least lead.

Sign-off
--------

The first whole run on the routed layout (``signoff_1474_tree``) failed only because the pending row of the clock
power goal was still listed and nothing failed under it. With the rows of the clock power goal and of the macro
clock lead taken off ``signoff/pending``, the recorded run ``signoff_1474_closed`` (work tree at commit 081d09a,
with the release bars) gave::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt_1474: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``signoff_1474``
     - ``signoff_1474_closed``
   * - clock network power at SS, workload run
     - at most 2.2 mW
     - 2.556 mW
     - 1.845 mW
   * - leaves, trunk, memory buffers, clock gates
     -
     - 1.486, 0.840, 0.209, 0.022 mW
     - 1.090, 0.550, 0.191, 0.015 mW
   * - power at SS, workload run
     - at most 27.5 mW
     - 26.77 mW
     - 26.63 mW
   * - worst setup slack, func, SS
     - at least 0
     - +17.5 ps
     - +21.5 ps
   * - ``bin_loop`` setup slack at SS (own check)
     - at least 30 ps
     - +47.6 ps
     - +65.8 ps
   * - worst hold slack, FF
     - at least 0
     - +11.5 ps
     - +12.7 ps
   * - clock slew, skew, port registers from the mean (sign-off)
     - 60 ps, none, 30 ps
     - not recorded
     - 30.9 ps, 14.3 ps, 7.2 ps
   * - mean insertion of core_clk and axi_clk, SS and FF
     - within 20 ps of each other
     - 187.8 and 187.6 ps, 119.4 and 118.9 ps
     - 202.9 and 209.0 ps, 125.8 and 124.1 ps
   * - least macro clock lead (own check)
     - at least 25 ps at FF and SS
     - 24.1 ps at FF, 18.6 ps at SS (OBS)
     - 27.0 ps at FF, 30.3 ps at SS (OBS)
   * - SLVT share (own check)
     - at most 32%
     - 15.8%
     - 30.9%
   * - static IR drop
     - 3% per rail
     - 0.49%
     - 0.32%

The stage's own figures measure the skew over every register clock pin, not at one sink of each leaf: 14.0 ps of
core_clk at SS and 12.5 ps at FF over 5,296 sinks at the end of the flow.

Power by group beside 1.2
-------------------------

The groups come from sign-off's per-instance power, sorted by ``scripts/power_breakdown.py``: the memories at the
specification's figure per macro, the logic (flip-flops, gates and inverters), the clock network, the hold
buffers and the other repair buffers (rebuffering, slew, port and input and output buffers). Leakage is counted
in each group and given in full on its own line. 1.2's figures come from its sign-off in the release run
``release_2_0``, which rebuilt the layout of ``signoff_eco2`` and gave the same 22.95 mW. At 1.2 times the clock,
the dynamic power of 1.2's logic would be about 6.85 mW.

.. list-table:: Power at SS on the workload run, mW
   :header-rows: 1

   * - Group
     - 1.2 at 813.8 ps
     - 2.0 at 678.1 ps (``signoff_1474_closed``)
   * - memories
     - 15.04
     - 15.04
   * - logic
     - 5.74 (32,409 cells)
     - 8.59 (34,473 cells)
   * - clock network
     - 1.47
     - 1.85
   * - hold buffers
     - 0.10 (1,310 cells)
     - 0.15 (1,638 cells)
   * - other repair buffers
     - 0.62 (1,310 cells)
     - 1.00 (1,451 cells)
   * - total
     - 22.95
     - 26.63
   * - leakage, in the groups above
     - 0.20
     - 0.87

What it cost, and what was not done
-----------------------------------

The repair after the new tree swapped the threshold voltage of 17,791 cells, against 10,090 after the tree of the
first pass, and reached the same slack (+11.7 ps at the tree stage). The SLVT share rose from 15.8% to 30.9%, 1.1
points under the limit, and the other logic's power rose from 2.58 to 3.17 mW, most of it SLVT leakage (0.25 to
0.49 mW). The clock saved 0.71 mW and the logic spent 0.59 mW of it, so the total fell by 0.14 mW only. Two trials
of a power recovery at the end of the tree stage (``repair_timing -recover_power`` with a setup margin of 15 and
of 5 ps, routed into ``build/release2/trialF`` and ``trialG``) changed no cell and left 30.7% SLVT, and were not
kept. A recovery by slack on the routed layout, as the ECO of 1.2 did, was not tried for 2.0.

The estimate of the tree stage was 1.904 mW and sign-off measured 1.845 mW. The sign-off figures rest on the
memories' typical-only timing with sign-off's derate and on the specification's power per macro, so the leads,
``bin_loop`` and the power are estimates, as in every release.
