Release notes
=============

Version 2.0
-----------

Version 2.0 runs the design of 1.4 at 1474.56 MHz. ``core_clk`` runs at 678.1 ps and ``axi_clk`` at 1356.2 ps
(737.28 MHz). The function, the register map, the responses and every cycle count are those of 1.4, so firmware
sees no change but time. ``TABLE_DONE`` of an automatic pass, for example, still comes 2,065 cycles after
``CAPTURE_DONE``. The RTL is the patched RTL of 1.4 without a change. The layout is new, built from that RTL with
settings and a clock tree stage of its own (``flow/dpd_adapt_1474/``), and it is signed off as ``dpd_adapt_1474``.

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
``release2_handoff``). The records of 2.0 are *First full pass of release 2.0*, *Clock tree of release 2.0*,
*Hand-off views of release 2.0* and *Lockstep bench of release 2.0*. On the same layout the scan shift simulation
passes on all 16 chains with the spares off them, the four-state check of the routed netlist passes, and the
routed netlist is proved equal to the RTL of 2.0.

``release_2_0``, a ``make signoff`` of a clean checkout of commit 19e5dc9, rebuilt the six releases in 147 minutes
(*Release 2.0 from a clean checkout*). Releases 1.0 to 1.4 and 2.0 matched their committed digests, every
configuration gave SIGNOFF PASS, 1.4 and 2.0 with the release bars, and the own checks passed but the listed
aspect ratio and spare coverage.

What stays open in 2.0
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.062, for the same reason as in every release.
- The column between the capture memories u_obs and u_res lies up to 38.31 um from a spare cluster, against the
  20 um of the plan.
- The SLVT share lies 1.1 points under the limit of 32%. The repair after the new clock tree swapped the
  threshold voltage of 17,791 cells, and the other logic's power rose from 2.58 to 3.17 mW. No recovery by slack
  on the routed layout was tried.
- OBS leads its earliest feeding flip-flop by 27.0 ps at FF, 2 ps over the 25 ps that hold at the memory needs.
- A chip timer that counts a gate's inputs with the same signal as switching together asks up to 6.4 ps more hold
  at five AXI inputs than the views. The ``obs_*`` inputs need 10 ps of hold margin, or flat timing. The
  integration notes (Release 2.0, Liberty views) name the pins.
- The memories' timing is typical only, so every figure that rests on it is an estimate.

Version 1.4
-----------

Version 1.4 adds the automatic table pass. Bit 2 of ``CAPTURE_CONFIG`` is now ``AUTO_TABLE``: a capture that
starts with it set and completes starts its table pass by itself, in the cycle in which it sets ``CAPTURE_DONE``,
and ``BUSY`` stays set until ``TABLE_DONE``. The interface description gives the function, the cycle counts and the
cases at the edges. Software that writes 1 to bit 2 of ``CAPTURE_CONFIG``, which 1.3 ignored, now turns the
automatic pass on; write 0 there to keep the behaviour of 1.3.

The change is made in the metal layers alone on the spare cells of 1.3 (``eco/eco4/``). It uses 11 spare gates and
two spare flip-flops, changes the masks of M1 to M4 and V1 to V3 only, and keeps every other mask of 1.3, the base
layers and M5 to M7 and V4 to V6 among them. No cell was added, removed, resized or moved, fill included. Its LEF
equals that of 1.0, so the chip's top takes it in place of any earlier release. The two new flip-flops join scan
chain 5, which grows from 366 to 368, and the spare map of 1.4 (``doc/spare_map_1_4.rst``) marks which spares are
used.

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

The figures of 1.4 are those of ``signoff_eco4``. ``release_1_4`` rebuilt the five releases from a clean checkout
and gave SIGNOFF PASS for each, 1.4 with the release bars (``runs/release_1_4.rst``). The records of the change are
in ``runs/eco4_metal_only.rst``.

What stays open in 1.4
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in every release.
- The four clusters with a used spare are no longer complete, so the worst site lies 39.66 um from a complete
  free cluster, against 38.21 um in 1.3.
- The memories' timing is typical only, so every figure that rests on it is an estimate.

Version 1.3
-----------

Version 1.3 adds spare cells, so that a later fix of a few dozen gates and a few flip-flops can be made in the
metal layers alone. It has the function, RTL, testbench, ports, pins and timing of 1.2, and its LEF equals that
of 1.0, so the chip's top takes it in place of any earlier release. The change is a placement ECO on the routed
1.2 layout in ``eco/eco3/``: 52 clusters, each with 13 SLVT gates (inverter, buffer, NAND2, NOR2, AND2, OR2, XOR2,
XNOR2, AOI21, OAI21, AOI22, OAI22 and an AO22 as multiplexer), a scan flip-flop and two tie cells, stand in free
sites where fill stood. No cell of 1.2 moved, changed size or went. Every spare input is tied low, every output
is open, and the spare flip-flops stay off the scan chains with their clocks tied. The spare map is in
``doc/spare_map.rst`` and ``doc/spare_map.csv``, and the hand-off notes say how a metal-only change uses it.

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

The figures of 1.3 are those of ``signoff_eco3``. ``release_1_3`` rebuilt the four releases from a clean
checkout and ran sign-off and the own checks on each (``runs/release_1_3.rst``). The scan shift simulation of
the 1.3 routed netlist passes on all 16 chains with the spares off them, the four-state check passes on it, and
it is proved equal to the patched RTL of 1.1. The details are in ``runs/eco3_spare_cells.rst``.

What stays open in 1.3
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in every release.
- The column of seven sites between the capture memories u_obs and u_res lies up to 38.2 um from a spare
  cluster, against the 20 um of the plan. Every other site is within 19.47 um.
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

The figures of 1.2 are those of ``signoff_eco2``. ``release_1_2`` rebuilt the three releases from a clean
checkout, gave SIGNOFF PASS for all three, and the release bars of 1.2 then passed on the same build
(``runs/release_1_2.rst``). The scan shift simulation of the 1.2 routed netlist passes on all 16 chains,
the four-state check passes on it, and it is proved equal to the patched RTL of 1.1. The details are in
``runs/eco2_power_recovery.rst``.

What stays open in 1.2
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in 1.0 and 1.1.
- The memories' timing is typical only, so every figure that rests on it is an estimate.
- Hold at FF keeps +5.7 ps, against +14.3 ps in 1.1, and the clock skew rose from 16.4 to 21.8 ps.

Version 1.1
-----------

Version 1.1 adds the read-only register ``CAPTURE_ERROR_INFO`` at 0x0014, which tells firmware on which stream
and in which cycle the last failed capture ended (``REFERENCE``, ``OBSERVATION`` and ``CYCLE``, as the interface
description gives them). It adds no port, and ``STATUS`` behaves as in 1.0. The change is a functional ECO on the
released layout of 1.0: the 1.0 RTL, constraints and flow are unchanged, and the RTL, model and bench change is a
patch in ``eco/eco1/`` that make applies to a copy.

Version 1.1 is commit 7dbdb6c. ``make signoff`` from a clean checkout of that commit rebuilt release 1.0 from its
RTL to GDS, compared the rebuilt layout with the committed digest of the release, made the ECO on it, and ran
both sign-off configurations with the project's own checks on each (run ``release_1_1``).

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
1.1 in place of 1.0 without a change (``runs/eco1_lef_compare.rst``). The details are in
``runs/eco1_capture_error_info.rst``.

What stays open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The aspect ratio of 1.057, as in 1.0, so the block is not signed off as a whole.
- The memories' timing is typical only, so every figure that rests on it is an estimate.
- Three mutants of the 1.1 draw survive (0, 15 and 98, as in 1.0), none in the new logic.
- The patch finds registers whose next state changed by random patterns and by what the new flip-flops reach. A
  change that neither shows would leave a register unpatched, and the equivalence checks would fail. They passed.
- The ``bin_loop`` slack is 23 ps lower than in 1.0, because the new read mux loads the bin read registers. It
  keeps +59.8 ps against the 30 ps asked for.
- The four-state check ran on the patched netlist from synthesis, not on the ECO's routed netlist, when 1.1 was
  released. ``make eco1-xcheck-routed`` now runs it on the 1.1 routed netlist too, and it passes
  (``runs/xcheck_routed.rst``).

Version 1.0
-----------

Version 1.0 of ``dpd_adapt`` is commit 14c529d. ``make signoff`` from a clean checkout of that commit rebuilt the
block from its RTL to GDS, gave SIGNOFF PASS with 30 checks passed, and ran the project's own checks, the scan
shift simulation, the four-state check, the equivalence of the routed netlist and the read-back of the hand-off
views, all of which passed except the aspect ratio, which is listed as open. The release bars of the sign-off
command were then run on the same build (run ``release_1_0``).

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
  would be lower than one memory. The block is therefore not signed off as a whole.
- The memories' timing is typical only, with a 10% derate, so every figure that rests on it is an estimate.
- Four mutants of the sign-off draw survive, each without an effect at the ports (``tb/README.rst``).
- BIN_XRE leads its registers by 37.2 ps at FF, not the designed 40 ps, because it lies farthest from the clock
  pins. The 25 ps that hold needs are met.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff/`` and reads each back (``doc/handoff.rst``):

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
