Release 1.4: the automatic table pass on the spares of 1.3
==========================================================

Release 1.4 adds ``AUTO_TABLE`` (bit 2 of ``CAPTURE_CONFIG``) as a change in the metal layers alone on the routed
1.3 layout. Eleven spare gates and two spare flip-flops of 1.3 carry the change, every cell and fill cell of 1.3
keeps its place, and M5 to M7 and V4 to V6 keep every shape. This record gives the function's checks, the mapping,
the route and what it took to close, and the sign-off figures.

Function and tests
------------------

The patches in ``eco/eco4/`` apply to the 1.1 copy of the sources (``make eco4-sources``). The RTL patch adds the
register ``auto_table`` in ``register_file`` and its copy ``auto_copy`` in ``sequencer``, and a capture that
completes with the copy set moves straight to the table pass. The bench patch adds the runs ``auto_table``,
``auto_table_edges`` and ``auto_table_resets`` (``tb/README.rst`` of the copy lists what each checks) and changes one
expected value, the read-back of ``CAPTURE_CONFIG`` after a write of all ones in the run ``axi``.

.. list-table::
   :header-rows: 1

   * - Check on the 1.4 copy
     - Result
   * - sign-off's bench, coverage and mutants of ``dpd_adapt_eco4`` (``build/eco4/signoff_h2``)
     - passed: 843 of 843 lines, 305 of 305 branches, 28 of 30 mutants caught (19 of 20 in control logic); the
       three survivors are those of 1.1 and change no port
   * - the new runs on the 1.1 RTL
     - ``axi``, ``auto_table``, ``auto_table_edges`` and ``auto_table_resets`` fail, as they must
   * - ``make eco4-unit``
     - six unit benches passed (1,155 checks in ``tb_axi_regs``, 2,983 in ``tb_top_smoke``)
   * - ``make eco4-xcheck`` (four-state, RTL and synthesized netlist)
     - ``XCHECK PASS``, 12,688 cycles judged, no unknown control output
   * - cycles from ``CAPTURE_DONE`` to ``TABLE_DONE`` of an automatic pass
     - 2,065, the same as a commanded pass from its start in the core; the bench holds the pass to that figure

Start
-----

``eco/eco4/release_1_3.digest`` was written from the 1.3 layout that make rebuilt in this work tree. The files of the
release run ``release_1_3`` were no longer on the machine, so the digest was compared with a rebuild and not with
that run's own files. The rebuilt 1.3 matches it (108,340 components, 39,430 nets, 242 GDS structures), and a copy
of the 1.3 DEF with one inverter moved by one site fails it in ``components``.

Mapping
-------

``eco/eco4/map_patch.py`` (``make eco4-map``) simulates the next state of every register of the routed 1.3
netlist and of the synthesized 1.4 netlist on 4,096 random states, with shared values for registers and memory
outputs. Eighteen registers differ: the sequencer's ``state[1]``, ``pass_started``, ``pass_start``,
``table_pass_start``, ``lane_clear[0..6]``, ``pass[1:0]``, ``filter_mode``, ``accumulate_enable``, ``replay_gate``
and ``bin_gate``, and the register file's ``response_data[2]``. The sequencer's part reduces to two nets of the 1.3
netlist, the complements of the next state's bit 1 and of the start of a pass (``_32636_`` and ``_32100_``), which
the script finds by their function; each is ANDed with the complement of the automatic start. The read-back of bit
2 enters the data cone of ``response_data[2]`` at a one-load net whose setup slack at SS on the 1.3 layout
(``eco/eco4/slacks.tcl``) leaves room for one more gate: ten nets can take it, and ``_06353_`` with 109.3 ps is
taken, ANDed with the complement of the read term. The first net tried there, ``eco1__06408_``, is as good by slack,
but its one pin was shut in by held metal (see below).

.. list-table::
   :header-rows: 1

   * - Spare
     - Function in the patch
     - Wire to its pins (estimate)
   * - ``spare_c42_flop``
     - ``AUTO_TABLE``, clock from ``clknet_leaf_27_core_clk`` (ungated, register file sinks), scan chain 5
     -
   * - ``spare_c41_flop``
     - the copy, clock from ``clknet_leaf_3_core_clk`` (ungated, register file sinks), scan chain 5
     -
   * - ``spare_c42_or2``, ``spare_c41_or2``
     - the complement of the automatic start (state CAPTURE, capture done, copy set)
     - 29.0, 26.4 um
   * - ``spare_c41_and2``, ``spare_c41_mux2`` (AO22 with B1 and B2 tied low)
     - the next state's bit 1 and the start of a pass, ANDed with that complement
     - 41.0, 41.3 um
   * - ``spare_c42_inv``, ``spare_c42_oai22``, ``spare_c42_mux2``
     - the copy's next state: ``AUTO_TABLE`` at a capture start, held otherwise, cleared by the core reset
     - 4.4, 34.2, 26.4 um
   * - ``spare_c43_or2``, ``spare_c42_aoi22``
     - ``AUTO_TABLE``'s next state from the ``CAPTURE_CONFIG`` load enable (reset included) and request bit 2
     - 59.6, 29.1 um
   * - ``spare_c37_or2``, ``spare_c37_mux2`` (AO22 as AND)
     - the complement of the read term, and the read-back ANDed into ``_06353_``
     - 85.2, 23.6 um

``spare_c42_buf`` is kept free for hold on the data path of ``AUTO_TABLE``. The script proves the mapped netlist
against the 1.4 netlist by simulation at every register over 16,384 random states, and the equivalence checker
later proves the routed netlist equal to the 1.4 RTL. The mix holds no buffer above x2 and no delay cell, so a hold
repair can only add a BUFx2 and its wire, or a string of spare gates, from the clusters within reach, and a drive
repair is limited to the x1 and x2 cells of the mix. The routed patch needed neither, since no path misses.

The bound on ``nets_rerouted`` was derived from the mapped patch before the first sign-off run: 23 nets of 1.3 that
the patch joins or cuts (12 that its gates join, six tie nets of used spares, two clock leaves, one scan link, two
scan-enable nets) and 13 new nets, 36 in all, and one neighbour for each of the 21 new routes, which the ECO puts
back if the router moves it: 57.

.. image:: ../doc/images/eco4_patch.png
   :alt: The 13 used spares and the 13 new nets of release 1.4, with M1 to M4 shown

The metal-only route
--------------------

``eco/eco4/metal.tcl`` (``make eco4-route``) applies the mapped connections to the routed 1.3 database in the
order of the plan, and its router calls stand in ``tools/eco_route.tcl``.

- A cut pin loses only the pieces of M1 to M3 and V1 to V3 that lead to it alone (``eco/eco4/wires.tcl``). The
  pruning stops one piece short of a held via, so that the via keeps a segment and its area. A tie net left with
  its tie alone, as those of the two spare flip-flops, loses its wire on M4 too, since a via left alone there breaks
  the area rule and M4 is a layer that the change alters anyway.
- The router's top layer is M4. It would route anew every net with wire above M4 and it moves wires of other nets
  to make way, so every net but those of the patch that gain pins on M1 to M4 is held off the route by taking its
  pins off while the router runs. A pin that joins a held net gets a branch net of its own with the held net's
  nearest pin, whose own metal on M1 and M2 is lifted for the route; the branch is merged into the net afterwards.
- Where held metal shuts a pin in, the make rule tries again: a branch then starts from the next pin of its net,
  and where the pin is the read-back's own, the mapping takes the next net for the read term. From a clean build
  the route closed on its fourth try (``build/eco4/tries.log``).
- After the route, every piece of every net of 1.3 must still be covered by metal (pieces are compared along their
  tracks, so a split segment compares equal), new metal must lie on M1 to M4, the supply wiring and every cell
  must be unchanged, the router's check must find no rule violation, and every net of the patch must join its pins
  through wire and pin shapes. A wire written again keeps its path's non-default rule.

The ECO's own figures, from ``build/eco4/metal.log``:

.. code-block:: text

   eco4: 89 pins rewired; 13 nets routed new, 23 existing nets rerouted; 105 pieces of wire removed at cut pins,
     833 added (443.8 um of segments)
   eco4: 0 cells added, removed, resized or moved; 0 faults of held wiring
   eco4: router markers by kind: DeadEnd 16
   eco4: 0 rule violations, 0 nets of the patch with pins not joined
   eco4: metal  SS setup 5.5, FF hold 5.1, bin_loop SS setup 31.8
   eco4: leaf clknet_leaf_27_core_clk slew 40.7 to 42.9 ps at SS, 18.4 to 19.5 ps at FF
   eco4: leaf clknet_leaf_3_core_clk slew 39.3 to 45.2 ps at SS, 18.0 to 20.9 ps at FF
   eco4: largest arrival change over all 5385 register sinks 2.79 ps (u_register_file.memory_word[2]$_DFFE_PP_/CLK
     at slow)
   eco4: spare_c42_flop data slack setup 136.8 ps at SS, hold 27.4 ps at FF

The dead ends are the ends of held wire left at cut pins. The router's own timer reads the same worst setup,
hold and ``bin_loop`` slack before and after the change (+5.5, +5.1 and +31.8 ps), and the hold slack of
``AUTO_TABLE``'s data path, which carries the 28 ps of the constraints between the clocks, is +27.4 ps at FF.

Tries that failed
-----------------

Each try takes about ten seconds, so the route was worked out on the routed database itself.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - The router completes the nets that gained pins, new nets asked to keep to M2 to M4
     - new wire on M5 to M7 on five new nets and on nets that gained a branch
   * - The same, with the nets that gained pins asked to keep to M2 to M4 as well
     - the router laid the two clock leaves and other such nets again
   * - Blockages over the core on M5 to M7, every net with wires dont_touch
     - 39,692 violations: dont_touch does not hold a wire for the router, which moved held nets over the die
   * - The router's top layer at M4, every net with wires dont_touch
     - 5,635 nets with wire above M4 routed anew, 41,607 violations
   * - Top layer M4, nets with wire above M4 held off the route, cut at the read-back's load
     - 16 violations: dead ends and a pad too small on the read-back net, whose every candidate climbs to M5 to M7
       beside its load, and pads too small at the spare flip-flops' tie pins
   * - The same, cut at the read-back's driver; the router's own mending step after the merge
     - the mending step removed held wire on M5, so it is not used
   * - The same, read-back on the net of least wire (``eco1__06403_``)
     - setup -38.9 ps at SS on the read path from ``request_address[3]``, which had 7.2 ps: the read-back is now
       chosen by slack
   * - The same, scan enable taken from the scan link's own net
     - slew 324 ps against 320 ps on that scan-enable net: the scan enable is now the least loaded net within 40 um
   * - Held nets only above M4; other nets free to move
     - 47 nets of 1.3 moved by the router without need, put back; one had to keep its moved wire
   * - Sign-off's first run on the route before this one
     - ``frozen`` failed in ``layer/M5`` to ``M7`` on ``axi_clk``: a wire put back had lost its non-default rule
       and so its width; the wire surgery now keeps the rule

Sign-off
--------

``signoff_eco4``, the recorded run of ``dpd_adapt_eco4`` in the work tree at commit 92f4ae4 on the layout that
the scripts of commit c8529b9 built, gave SIGNOFF PASS with 30 checks (``runs/signoff_excerpts_eco4.txt``). The
run before it, on the route before the wire surgery kept non-default rules, failed only ``frozen`` on ``axi_clk``
(see the tries above) and, being unrecorded, the record check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (``signoff_eco3``)
     - 1.4 (``signoff_eco4``)
   * - Setup slack at SS, hold slack at FF
     - +13.8 ps, +5.7 ps
     - +13.7 ps, +5.7 ps
   * - Setup slack of the shift mode at SS
     - +137.9 ps
     - +138.3 ps
   * - ``bin_loop`` setup slack at SS (own check)
     - +45.9 ps
     - +45.9 ps
   * - Power at SS, clock network power
     - 23.00 mW, 1.47 mW
     - 23.01 mW, 1.47 mW
   * - Clock slew, skew, port registers from the mean
     - 36.5, 21.8, 12.7 ps
     - 36.5, 21.8, 12.7 ps
   * - Insertion of core_clk and axi_clk at SS (own check)
     - 206.5 and 202.5 ps
     - 206.5 and 202.5 ps
   * - SLVT share, static IR drop
     - 5.5%, 0.22%
     - 5.5%, 0.22%
   * - Cells added, removed, resized, moved; nets rerouted
     - 832, 0, 0, 0; 140
     - 0, 0, 0, 0; 36 (goal 57)
   * - Frozen items
     - 7 of 7
     - 11 of 11: ports, pins, pin order, outline, base layers, and M5, M6, M7, V4, V5, V6
   * - Mutants
     - 28 of 30, 18 of 20 in control
     - 28 of 30, 19 of 20 in control

The own checks on 1.4 passed with ``aspect_ratio`` and ``spare_coverage`` open. ``make eco4-scan-shift`` traced
both used flip-flops on chain 5 (368) and the other 50 spares off every chain, and shifted all 16 chains. ``make
eco4-equiv`` proved the routed netlist equal to the 1.4 RTL, with registers free rather than paired one to one by
name, since ``auto_table`` and ``auto_copy`` stand on cells named ``spare_c42_flop`` and ``spare_c41_flop``, and ``make eco4-xcheck-routed`` passed. The hand-off views of 1.4 read back, and its
LEF equals that of 1.0 in all 14 items (``make eco4-check-lef``). Sign-off's gate-level runs of the bench include
``auto_table``, ``auto_table_edges`` and ``auto_table_resets`` on the routed netlist, and passed.

Open
----

- ``spare_coverage``: the four clusters with a used cell no longer count as complete, so the worst site is
  39.66 um from a complete cluster, and 96,030 sites and 4,250 design cells lie beyond 20 um (in 1.3: 38.21 um,
  4,354 sites, 5 design cells). The row in ``signoff/pending`` gives both.
- The route keeps 16 dead ends of held wire at cut pins. Sign-off's routing check finds no open and no marker.
