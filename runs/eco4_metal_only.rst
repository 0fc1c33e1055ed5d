Release 1.4: the automatic table pass on the spares of 1.3
==========================================================

Release 1.4 adds ``AUTO_TABLE`` (bit 2 of ``CAPTURE_CONFIG``) as a change in the metal layers alone on the routed
1.3 layout. The function, its tests and the mapping onto the spares are done. The metal-only route does not yet
close, so 1.4 has no layout and no sign-off run. This record gives what was run, what it showed and what is open.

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
   * - ``signoff run signoff/dpd_adapt_eco4.toml --only lock,design,bench`` (work tree, 2026-12-24)
     - lock, design and bench passed, 11 runs, ``bench_iteration_cycles`` 6,206
   * - the same with ``coverage,mutants`` added (``build/eco4/signoff_h2``)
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

The synthesized 1.4 copy has 31,598 cells and 5,387 registers against 31,192 and 5,385 for 1.1; the two new
registers are ``u_register_file.auto_table`` and ``u_sequencer.auto_copy``.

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
and ``bin_gate``, and the register file's ``response_data[2]``. The change to the sequencer reduces to two nets of
the 1.3 netlist, the complements of the next state's bit 1 and of the start of a pass, which the script finds by
their function (``_32636_`` and ``_32100_``). Each gets an AND with the complement of the automatic start. The
read-back enters the data cone of ``response_data[2]``.

Eleven gates and two flip-flops, chosen by estimated wire with moves until none shortens it:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function in the patch
   * - ``spare_c42_flop``
     - ``AUTO_TABLE``, clocked from ``clknet_leaf_27_core_clk`` (ungated, register file sinks), scan chain 5
   * - ``spare_c41_flop``
     - the copy, clocked from ``clknet_leaf_3_core_clk`` (ungated, register file sinks), scan chain 5
   * - ``spare_c42_or2``, ``spare_c41_or2``
     - the complement of the automatic start (state CAPTURE, capture done, copy set)
   * - ``spare_c41_and2``, ``spare_c41_mux2`` (AO22 with B1 and B2 tied low)
     - the next state's bit 1 and the start of a pass, ANDed with that complement
   * - ``spare_c42_inv``, ``spare_c42_oai22``, ``spare_c42_mux2``
     - the copy's next state: ``AUTO_TABLE`` at a capture start, held otherwise, cleared by the core reset
   * - ``spare_c43_or2``, ``spare_c42_aoi22``
     - ``AUTO_TABLE``'s next state from the ``CAPTURE_CONFIG`` load enable (reset included) and request bit 2
   * - ``spare_c36_or2``, ``spare_c36_and2``
     - the read term, ANDed into the net ``eco1__06403_`` of the read word's bit 2

``spare_c42_buf`` is kept free for hold on the data path of ``AUTO_TABLE``. The script proves the mapped netlist
against the 1.4 netlist by simulation at every register over 16,384 random states. Equivalence on a routed 1.4
netlist (the equivalence checker and sign-off's ``equiv``) has not run, because there is no routed 1.4 netlist. The bound on
``nets_rerouted`` has not been derived, and ``signoff/dpd_adapt_eco4.toml`` still carries the frozen start and
goals of 1.3.

The metal-only route
--------------------

``eco/eco4/metal.tcl`` (``make eco4-route``) applies the mapped connections to the routed 1.3 database. A cut pin
loses the pieces of M1 to M3 and V1 to V3 that lead only to it (``eco/eco4/wires.tcl``), and the script then checks
that every other piece of every net is still covered by metal, that new metal lies on M1 to M4, that the supply
wiring and every cell of 1.3 are unchanged, and it stops otherwise. Each try below takes about ten seconds.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - The router completes the nets that gained pins, new nets asked to keep to M2 to M4
     - no router violation, but 350 faults of held wiring: five new nets left M2 to M4 for M5 to M7, and nets that
       gained a branch took new wire on M5 to M7
   * - The same, with the nets that gained pins asked to keep to M2 to M4 as well
     - 686 faults: the router laid the two clock leaves and other such nets again
   * - Blockages over the core on M5 to M7, every net with wires dont_touch
     - 39,692 violations: dont_touch does not hold a wire for the router, which moved held nets all over the die
   * - The router's top layer at M4, every net with wires dont_touch
     - 5,635 nets with wire above M4 were routed anew, 41,607 violations
   * - Top layer M4, the pins taken off every net with wire above M4 while the router runs (ports too), a branch
       net for each pin that joins such a net, direct joins to other nets, branches merged afterwards
     - 16 violations left: 11 dead ends and one minimum-area pad of ``eco1__06403_``, and four minimum-area pads on
       M3 at the tie pins of the two spare flip-flops

The last try stops on the router's violations before the check of held wiring, which therefore did not run on it.
What remains is where a cut pin's net climbs above M4 near the
pin: the cut may take only M1 to M3, so the via stack above it is left with a pad too small for the minimum-area
rule, and the rest of the net's wire stays without a load. Every net of the read word's bit 2 that can take the
read term (ten of them, the outputs of the answer mux and the OR of the answer terms) has wire on M5 to M7, so no
choice of cut avoids it there. The two spare flip-flops' tie nets reach their pins through M4 in the same way.
Releasing M4 to the cuts cleared the tie pads, and the router's own mending step after the merge joined the
branches but removed hanging wire on M5, which the held layers forbid, so neither is used. The router-specific
calls of the script stand in ``tools/eco_route.tcl``.

Open
----

- The route of 1.4: the read-back of ``AUTO_TABLE`` and the two tie nets, as above. Ways not yet tried are a cut
  that stops at the first segment of enough area below the held layers, and a read-back through a register of its
  own whose output joins the answer on M1 to M4.
- Everything that needs the 1.4 layout: timing at SS and FF (28 ps of hold on the ``AUTO_TABLE`` path), clock
  slew and arrival at every sink before and after, the ``nets_rerouted`` bound, ``signoff/dpd_adapt_eco4.toml``'s
  frozen start and goals, scan shift with the new chain lengths, the four-state check and equivalence on the
  routed netlist, the spare check and spare map of 1.4, hand-off views, and ``make signoff`` of five releases.
