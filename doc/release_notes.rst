Release notes
=============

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
