Own checks on bad inputs
========================

The four own checks of ``signoff/own_checks.mk`` measure what the sign-off command does not: the SLVT share of
the cells, the utilization, the setup slack of the ``bin_loop`` group at SS and the lead of each macro clock over
the flip-flops that feed the macro. Each was run once on a damaged or unfinished input to see it fail, and then
on the routed layout (``6_final.def`` with sha256 ``452f1028faf3c52c...``). None of the damaged copies is kept.

Failures
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Exit code
   * - SLVT share
     - placed netlist with every RVT cell renamed to its SLVT twin
     - ``FAIL slvt_share_pct: 67.4% of 34019 cells (at most 32%)``
     - 1
   * - SLVT share
     - DEF cut short, without its COMPONENTS section
     - ``FAIL slvt_share_pct: cannot read truncated.def: no COMPONENTS section``
     - 1
   * - Utilization
     - the routed layout, a real miss that ``signoff/pending`` lists
     - ``FAIL utilization_pct: 43.0% of the core (planned 53%)``
     - 1
   * - Utilization
     - a DEF that does not exist
     - ``no layout build/own_checks/trial/none.def``
     - 1
   * - bin_loop slack
     - routed layout with the SPEF's capacitance unit raised from 1 to 4 pF
     - ``FAIL bin_loop_setup_slack_ps: -183.8 ps at SS (at least 30)``
     - 1
   * - bin_loop slack
     - a layout after clock tree synthesis, not routed
     - ``the layout has no routed net and no parasitics were given``
     - 1
   * - bin_loop slack
     - routed layout with every ``loop_sum_`` register renamed
     - the SDC's ``group_path`` finds no cell (STA-0391)
     - 1
   * - Macro clock lead
     - a trial clock tree that left the macro clock pins unconnected
     - ``fail: u_ref.u_macro/clk has no clock`` for each of the 10 pins, ``FAIL macro_clock_lead_ps: 10 failures at FF``
     - 1
   * - Macro clock lead
     - a second trial tree, timed with placement estimates
     - ``fail: u_ref.u_macro/clk leads its earliest feeding flip-flop by -2.2 ps (at least 25)`` and five more
     - 1

On the routed layout
--------------------

The same checks passed on the routed layout, but for the utilization, which is a listed miss. The timing checks
extracted the layout themselves with the kit's rules. With sign-off's own SS parasitics the bin_loop slack was the
same 96.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - SLVT share
     - 6.7% of 35,322 cells
     - at most 32%
   * - Utilization (cells, taps and macros over the core)
     - 43.0%
     - 53% planned
   * - bin_loop setup slack at SS
     - +96.1 ps over 264 endpoints
     - at least 30 ps
   * - core_clk insertion delay at its registers, FF and SS
     - 138.2 ps and 228.2 ps (mean)
     -
   * - axi_clk insertion delay at its registers, FF and SS
     - 137.8 ps and 227.8 ps (mean)
     -
   * - Macro clock lead at FF, mean over the feeding flip-flops
     - 33.6 ps (REF) to 38.8 ps (BIN_XIM)
     - 40 ps designed
   * - Macro clock lead at FF, least over the feeding flip-flops
     - 26.8 ps (REF) to 36.5 ps (BIN_EN)
     - at least 25 ps

The skew of the port registers and the bench's iteration count are not among the own checks, because the
sign-off command judges both (``clocks``, and the goal on ``bench_max_iteration_cycles``). The whole sign-off
run with the own checks behind it (``make signoff-run``) was not run on this layout.
