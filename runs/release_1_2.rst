Release 1.2 from a clean checkout
=================================

``make signoff`` ran in a clean clone of commit 178df6c, beside the project's shared files so that sign-off's
lock check could run, with ``build/`` linked to an empty folder. Before the run reached release 1.2, the clone
was moved to commit 4d3f407, whose changes are the bounds on the ECO's cells in ``signoff/dpd_adapt_eco2.toml``,
the recorded figures of ``dpd_adapt_eco2`` in ``runs/signoff.csv``, the picture target and documents, so every
layout of the run comes from the inputs of 178df6c. The run took 132 minutes 33 seconds on 8 threads, with a
second sign-off run and the hand-off views of the work tree beside it for part of the time, and ended with exit
status 0.

It rebuilt release 1.0 from the RTL to GDS and matched the committed digest of 1.0, made the ECO of 1.1 and
matched the committed digest of 1.1, and made the ECO of 1.2 on that::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco1/6_final.def and build/flow/results/asap7/dpd_adapt/eco1/6_final.gds match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    eco2: 0 cells added, 94 removed, 7064 resized, 0 moved; 2996 nets rerouted, 554 others rewired

The ECO's log equals that of the work tree's build line for line, and the final DEF of 1.2 equals the work tree's
byte for byte (the GDS differs only in its dates).

.. list-table::
   :header-rows: 1

   * - Part of ``make signoff``
     - 1.0 (``dpd_adapt``)
     - 1.1 (``dpd_adapt_eco1``)
     - 1.2 (``dpd_adapt_eco2``)
   * - Sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, frozen and goals among them
     - SIGNOFF PASS, 31 checks: frozen (logic, ports, pins, pin order, outline), seven goals and the record
       among them
   * - Own checks
     - pass, aspect ratio open
     - pass, aspect ratio open
     - pass, aspect ratio open (SLVT 3.6%, utilization 56.1%, ``bin_loop`` +45.9 ps, every memory lead
       25 ps or more at FF and SS)
   * - Scan shift of the routed netlist, 16 chains
     - pass
     - pass
     - pass
   * - Four-state check: RTL, synthesized and routed netlist
     - pass
     - pass
     - routed netlist pass (RTL and synthesis are those of 1.1)
   * - Equivalence of the routed netlist with the RTL
     - equivalent
     - equivalent
     - equivalent to the patched RTL of 1.1
   * - Hand-off views read back; LEF against 1.0
     - pass
     - pass; equal in all 14 items
     - pass; equal in all 14 items

The goals of 1.2 as sign-off measured them: ``power_mw`` 22.95 (at most 23.40), ``clock_power_mw`` 1.47 (at most
1.80), ``cells_added`` 0 (at most 50), ``cells_removed`` 94 (at most 141), ``cells_moved`` 0 (at most 10), and the
two goals of the specification, the iteration time and the die area. The excerpts of the sign-off output are in
``runs/signoff_excerpts_eco2.txt``.

The release bars were then run on the same build with ``signoff run signoff/dpd_adapt_eco2.toml --release`` (24
minutes), which ended with ``SIGNOFF PASS dpd_adapt_eco2: 31 passed; not applicable: antenna, levels, faults``.
