ECO stage on a hold violation
=============================

The ECO stage (``flow/eco.tcl``) runs on the routed and filled database, between detailed routing and the
finishing stage, and its database is the one that finishing reads. It extracts the routed nets, times both
corners, and repairs only where an end is under its margin (5 ps for setup and hold, and 30 ps more for the
``bin_loop`` group at SS) or a slew, capacitance or fanout limit is broken. New and resized cells are placed with
every other cell locked, the touched nets are routed again incrementally, and fill and supply connections are
redone. With nothing under its margins it copies the database unchanged.

The margins cover the gap between the stage's extraction and sign-off's. On the final layout the flow read the
worst setup slack at SS 5.4 ps lower than sign-off (+15.8 against +21.2 ps) and the worst hold slack at FF 0.4 ps
higher (+13.9 against +13.5 ps), so 5 ps keeps both on the safe side. The final layout left nothing for it
(``signoff_outline_53``)::

    eco: before SS setup wns 15.8 tns 0.0 (0), FF hold wns 13.9 tns 0.0 (0), bin_loop SS setup wns 75.5 tns 0.0 (0)
    eco: before ends under margin: setup 0 (5.0 ps), hold 0 (5.0 ps), bin_loop 0 (35.0 ps at SS)
    eco: before limit violations: slew 0, capacitance 0, fanout 0
    eco: nothing to fix; no cell, net or wire changed

To see it act on a real violation, the same placement was routed in a build folder of its own with the hold
margin of the repairs after the clock tree and global routing set to -30 ps (``make route HOLD_SLACK_MARGIN=-30``).
Those repairs then leave every hold end that is not worse than -30 ps, and routing moved some of them further. The
routed layout came to the ECO stage with 81 failing hold ends at FF::

    eco: before SS setup wns 15.2 tns 0.0 (0), FF hold wns -19.1 tns -778.8 (81), bin_loop SS setup wns 74.7 tns 0.0 (0)
    eco: before ends under margin: setup 0 (5.0 ps), hold 147 (5.0 ps), bin_loop 0 (35.0 ps at SS)
    eco: 26 cells resized, 561 added (561 buffers), 0 removed, 0 moved by the repair
    eco: 1035 nets rerouted (32 wires taken off here, the rest new or unwired by the repair)
    eco: 3 other nets rewired by the router
    eco: 0 router violations left
    eco: after  SS setup wns 15.2 tns 0.0 (0), FF hold wns 8.7 tns 0.0 (0), bin_loop SS setup wns 74.7 tns 0.0 (0)
    eco: after  ends under margin: setup 0 (5.0 ps), hold 0 (5.0 ps), bin_loop 0 (35.0 ps at SS)

.. list-table:: Figures of the ECO stage's own extraction, ``make route`` on 4 threads
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold WNS at FF, core_clk / axi_clk / bin_loop
     - -19.1 / -8.7 / +5.8 ps
     - +8.7 / +9.8 / +16.2 ps
   * - hold TNS at FF (failing ends)
     - -778.8 ps (81)
     - 0 (0)
   * - setup WNS at SS, core_clk / axi_clk / bin_loop
     - +15.2 / +249.4 / +74.7 ps
     - +15.2 / +241.2 / +74.7 ps
   * - cells / buffers
     - 34,022 / 1,648
     - 34,583 / 2,209
   * - router markers
     -
     - 0

The list of every change is written to ``reports/asap7/dpd_adapt/base/5_4_eco_changes.rpt`` in the flow's build
folder (561 added, 26 resized, 1,035 rerouted and 3 rewired nets). The whole ``make route`` of that variant took
1 minute 45 seconds on 4 threads.

Sign-off's timing, electrical and clock checks (``--only slack,electrical,clocks``, with a scratch copy of the
configuration that names the variant's files) passed on the repaired layout, with +20.5 ps of setup slack at SS
and +8.6 ps of hold slack at FF::

    PASS  electrical   13 of 13 items passed, 73 s
    PASS  slack        42 of 42 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 218 s
    figures: period_ns=0.8138 setup_slack_ns=0.020474 hold_slack_ns=0.008629

Not done on that variant: the rest of sign-off, the equivalence check of its netlist and the SLVT share. It was
made to show the stage at work and is not kept. The stage makes one round; an end still under its margin afterwards is
printed and does not stop it, while a router violation or an open net does (seen once, with the router's passes
cut to none, in a trial on the 1.3:1 layout).
