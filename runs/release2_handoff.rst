Hand-off views of release 2.0
=============================

``make r2-handoff THREADS=4 SIGNOFF_CORES=4`` wrote the views of 2.0 by the rules of 1.0, with the functional and
shift constraints of 2.0, read them back, checked the periods of the written constraints, compared the LEF with
that of 1.0 and printed the figures of the integration notes. It passed in 4 min 31 s at commit 4e004f0, on the
layout with the rebuilt clock tree (``6_final.def`` with sha256 ``b42c57f67037384e...``). The layout's files
were hashed before and after the views and were unchanged::

    PASS views read-back: 1652 port values at SS within 2.0 ps of the routed block (largest 0.51 ps)
    PASS views read-back: 1652 port values at FF within 2.0 ps of the routed block (largest 0.40 ps)
    PASS views read-back: LEF and Liberty at TT read and linked
    PASS views read-back of build/release2/handoff
    r2-views: the layout was unchanged from start to end
    PASS view periods of build/release2/handoff
    PASS compare_lef: build/release2/handoff/dpd_adapt.lef matches build/handoff/dpd_adapt.lef in all 15 items
    PASS r2-handoff

The netlist read-back found 37,858 cells, each with a timing model, 5,433 scan flip-flops and all 16 chains at
their ``scan_out``. The written ``dpd_adapt_func.sdc`` defines ``core_clk`` at 678.1 ps and ``axi_clk`` at
1356.2 ps, and ``dpd_adapt_shift.sdc`` both at 10,000 ps. Run on the views of 1.0, the period check failed as it
must (``period of core_clk in build/handoff/dpd_adapt_func.sdc is '813.8000', not 678.1 ps``).

Hold at the AXI handshake inputs
--------------------------------

The first two runs failed the read-back, on the first layout of 2.0 (the layout of sign-off run
``signoff_1474``) and on the rebuilt one. At SS eight hold values of five AXI inputs lay up to 6.4 ps above the
routed block's, and at FF on the rebuilt layout two of them lay up to 2.7 ps above. The lines of the rebuilt
layout::

    fail: s_axi_wvalid hold_rise: Liberty 90.4 ps, routed block 84.1 ps, +6.4 ps
    fail: s_axi_awvalid hold_rise: Liberty 106.7 ps, routed block 100.3 ps, +6.4 ps
    FAIL views read-back: 8 misses in the views at SS

The router writes the Liberty views, and its own timing of the routed block gave the view's value exactly (62.27
ps for ``s_axi_wvalid`` hold_rise on the first layout, where the read-back's timer found 56.38 ps). Both timers
read the same netlist, SPEF and constraints, and they part at gates whose inputs carry the same signal. The
router times such inputs as switching together, which shortens early delays, and the read-back's timer, which
sign-off also uses, does not. On ``AO32x1_ASAP7_75t_SL`` at the end of the ``s_axi_wvalid`` path the router
printed, for the early arcs from B2::

    Inputs that switch together: delay -4.45, slew -0.86
    Inputs that switch together: delay -5.35, slew -1.74

The views of 2.0 are therefore written with that timing turned off, as a router setting that the release names
(``VIEWS_HOOKS``), so that they describe the block as sign-off timed it. The tolerance of 2 ps stays.

.. list-table:: Largest difference between the Liberty view and the routed block (ps)
   :header-rows: 1

   * - Run
     - SS, ideal pins
     - FF, ideal pins
     - SS / FF, BUFx2 drivers (not judged)
   * - first layout, inputs switching together
     - 5.89, 8 misses
     - 1.87
     - 8.70 / 7.94
   * - rebuilt tree, inputs switching together
     - 6.37, 8 misses
     - 2.74, 2 misses
     - 10.55 / 9.58
   * - rebuilt tree, inputs one by one (kept)
     - 0.51
     - 0.40
     - 10.55 / 9.58

On the first layout, a Liberty view written by the read-back's timer from the same netlist, SPEF and constraints
was also tried. It lay 80.2 ps from the routed block at SS (``irq`` early) and was not kept.

The five inputs (``s_axi_arvalid``, ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_rready``)
therefore need up to 6.4 ps more hold under a timer that counts inputs switching together, and the integration
notes ask a chip timed that way for that margin. With the BUFx2 drivers the view asks up to 10.6 ps more setup and
9.5 ps less hold at ``obs_data[16]`` than the routed block, against 8.7 and 7.5 ps in 1.0.

Hold at the chip's edge
-----------------------

The integration notes of 2.0 ask the chip for 6.4 ps more hold at the five AXI handshake inputs, for a timer that
times inputs switching together, and for 10 ps of hold at the ``obs_*`` inputs, which the driver-free view asks
9.5 ps less of than the routed block with the BUFx2 driver. A note can be dropped only where the routed block
keeps that margin itself. ``make r2-edge-hold`` checks this on the layout at FF. It extracts the routed DEF with
the kit's rules as the views rules do (the SPEF equals the views' FF SPEF apart from its header), and times it in
two sessions with only the FF cells loaded, one with inputs switching together (the router's default) and one
with inputs one by one (the setting of the views, which sign-off's timer also uses). Both read
``constraints/dpd_adapt_1474_func.sdc`` as it stands, with its input budgets counted from the register nearest
the mean clock arrival at FF, its 8 ps hold uncertainty and its BUFx2 driver on every input. A note can be dropped
when every handshake input passes hold under both timings, and when every ``obs_*`` input keeps at least 9.5 ps
of hold slack under both timings.

The run at commit 42feb6b on the signed-off layout (``6_final.def`` with sha256 ``b42c57f67037384e...``) took 30
s, and both notes can be dropped:

.. list-table:: Hold slack at FF, release 2.0 (ps)
   :header-rows: 1

   * - Input
     - Switching together
     - One by one
   * - ``s_axi_arvalid``
     - 22.39
     - 22.39
   * - ``s_axi_awvalid``
     - 21.49
     - 24.24
   * - ``s_axi_wvalid``
     - 30.55
     - 33.31
   * - ``s_axi_bready``
     - 24.20
     - 24.20
   * - ``s_axi_rready``
     - 19.58
     - 19.58
   * - worst of 40 ``obs_*`` inputs (``obs_data[1]``)
     - 13.94
     - 13.94

::

    PASS edge_hold axi_handshake_hold: worst hold slack 19.58 ps at FF >= 0.00 ps, note can be dropped
    PASS edge_hold obs_hold: worst hold slack 13.94 ps at FF >= 9.50 ps, note can be dropped

Timing inputs together costs 2.75 ps at ``s_axi_awvalid`` and ``s_axi_wvalid``, whose paths end at
``u_axi_slave.state[0]``, and nothing at the other three. The 6.4 ps of the notes were measured at SS, where the
views' hold values differ most, and this check times FF only. The summary is written to
``build/release2/edge_hold/edge_hold.json``. ``make r21-edge-hold`` runs the same check on the layout of 2.1 and
stops with a message while that layout does not exist.

``make r2-edge-hold-bad-input`` made the check fail twice, as it must. A copy of the constraints whose AXI inputs
have a hold budget of -25 ps in place of 0 (``set_input_delay -min -25``, the chip may change them 25 ps before
the clock edge) failed the handshake note, and a margin of 14.94 ps, 1 ps above the measured slack, failed the
``obs_*`` note::

    FAIL edge_hold axi_handshake_hold: worst hold slack -5.42 ps at FF < 0.00 ps, note stays
    FAIL edge_hold obs_hold: worst hold slack 13.94 ps at FF < 14.94 ps, note stays

The check was not run with sign-off's own timer. A first trial of its timing steps in that timer, before the
script was written, gave the five handshake inputs within 0.01 ps of the one-by-one session and ``obs_data[16]``
0.13 ps higher. The script itself ended with a segmentation fault in that timer, which was not followed up. Hold
at SS and TT, and with the chip's own drivers in place of BUFx2, was not checked.

Abstract against 1.0
--------------------

``scripts/compare_lef.py --outline-may-differ`` lists what it allowed, then judges the rest as before, with a
``pin edges`` item added::

    allowed: outline: SIZE 181.872 BY 172.26 in OLD, 182.736 BY 172.26 in NEW (width +0.864 um, height 0 um)
    PASS pin edges: 458 pins on the same edges
    PASS pin shapes: 654 port shapes of 458 pins agree in layer, size and distance from the sides they touch
    allowed: pin offsets east: the east edge moved by +0.864 um and 132 pins with it, each at its distance from that edge
    allowed: pin offsets north: none of 154 pins moved along x
    allowed: pin offsets south: none of 40 pins moved along x
    PASS pin order north: 154 pins at 218 places in the same order, VSS to VDD
    PASS pin order east: 132 pins at 132 places in the same order, tx_out_data[0] to tx_out_valid[3]
    allowed: obstruction shapes: 13 shapes cover the whole outline in each file, so they differ by the size
    PASS compare_lef: build/release2/handoff/dpd_adapt.lef matches build/handoff/dpd_adapt.lef in all 15 items

The north and south pins did not spread over the wider edge. They and the supply straps lie where they lie in
1.0, and only the east edge moved. Without the option the script printed the same output as before the change,
byte for byte, on the LEF of 1.4, the LEF of 2.0 (which fails without it) and a missing file.

``make r2-check-lef-bad-inputs`` ran the comparison on two altered copies of the 2.0 abstract, and both failed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Items that failed
   * - ``scan_in[0]`` and ``scan_in[1]`` swapped (the list of moves reads ``2 of 154 pins moved along x, by -0.576
       to +0.576 um``)
     - ``pin order north``
   * - ``irq`` moved from the north edge to the south edge
     - ``pin edges``, ``pin shapes``, ``pin order north``, ``pin order south``

Figures
-------

The rule printed the figures that the integration notes give for 2.0. The clock insertion was measured by the
own clock check on the layout of the views, with the views' SPEF. The IR drop is that of the sign-off run of the
same layout, whose report names this DEF. The chain lengths were traced in the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``signoff_1474``)
     - Rebuilt clock tree
   * - mean insertion at SS, ``core_clk`` / ``axi_clk``
     - 188.4 / 187.1 ps
     - 202.8 / 209.0 ps
   * - mean insertion at FF, ``core_clk`` / ``axi_clk``
     - 120.0 / 118.7 ps
     - 125.7 / 124.1 ps
   * - IR drop, VDD / VSS
     - 0.49% / 0.37%
     - 0.32% / 0.32%
   * - chain lengths
     - 87, 352, then 353 on chains 2 to 15
     - 87, 352, then 353 on chains 2 to 15

``make r2-spare-map`` wrote ``doc/spare_map_2_0.csv`` from the same DEF: 52 clusters of 16 cells, none used. The
spare check, run by hand on that DEF, found 9 cells farther than 20 um from a cluster (38.31 um at most), as on
the first layout.

Not checked
-----------

The GDS was copied into the hand-off folder but not opened. The TT view is read and linked but its timing is not
compared, and the clock insertion that the views carry is not compared with the trees. The views of 1.0 to 1.4
were not written again after the rules took the constraints and router settings from variables. Instead, the
expanded commands of the view rule were compared as text with those before the change, and they are equal. The
check that refuses views of a layout that changed during the run has not been seen to fail, since the layout
did not change during any run. The comparison's rule for a taller die and for POLYGON pin shapes was not tried
on a real abstract.
