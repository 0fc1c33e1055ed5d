Release 2.0 from a clean checkout
=================================

``make signoff`` ran in a clean clone of commit 19e5dc9, with ``build/`` an empty folder of the clone. The clone
stood beside the locked limits, so sign-off's lock check ran in every configuration, and it stayed on that commit
for the whole run. The run started at 16:22:58 and took 147 minutes 26 seconds on 8 threads, with the checks of
each release beside the build of the next (six jobs for the sign-off command). It ended with exit status 0::

    PASS r2-handoff
    signoff: every part of the six releases passed

Releases 1.0 to 1.4
-------------------

The run rebuilt release 1.0 from the RTL to GDS and made the ECOs of 1.1 to 1.4. Each start matched the committed
digest of the release before it, and the rebuilt 1.4 matched the digest of the released 1.4 layout::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco1/6_final.def and build/flow/results/asap7/dpd_adapt/eco1/6_final.gds match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco2/6_final.def and build/flow/results/asap7/dpd_adapt/eco2/6_final.gds match eco/eco3/release_1_2.digest (107699 components, 39326 nets, 241 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco3/6_final.def and build/flow/results/asap7/dpd_adapt/eco3/6_final.gds match eco/eco4/release_1_3.digest (108340 components, 39430 nets, 242 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco4/6_final.def and build/flow/results/asap7/dpd_adapt/eco4/6_final.gds match eco/eco4/release_1_4.digest (108340 components, 39443 nets, 242 GDS structures)

So the variables that part one of 2.0 added to the Makefile (the flow's settings file, constraints, placed
equivalence and early sign-off folders) left 1.0 to 1.4 as they were. The 1.4 ECO closed its route on its fourth
try, as in every earlier build, after three pins shut in by held metal.

Release 2.0
-----------

After the checks of 1.4 the run synthesized the 2.0 copy at 678.1 ps and took it to GDS with the flow's settings of
2.0. The rebuilt layout matched the committed digest of 2.0, which had been written from the layout of the
recorded sign-off run ``signoff_1474_closed``, so the released layout is the one that run judged::

    PASS layout_digest: build/release2/flow/results/asap7/dpd_adapt/base/6_final.def and build/release2/flow/results/asap7/dpd_adapt/base/6_final.gds match release2/release_2_0.digest (110768 components, 40884 nets, 270 GDS structures)

A digest written again from this run's DEF and GDS equals the committed ``release2/release_2_0.digest`` byte for
byte. ``signoff/pending`` held no row of ``dpd_adapt_1474``, so the run of 2.0 carried the release bars
(``signoff run signoff/dpd_adapt_1474.toml -j 6 --release``), and no line said that they were left out.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
   * - ``dpd_adapt`` (1.0)
     - SIGNOFF PASS, 30 checks
     - pass, ``aspect_ratio`` open (listed)
   * - ``dpd_adapt_eco1`` (1.1)
     - SIGNOFF PASS, 31 checks
     - pass, ``aspect_ratio`` open (listed)
   * - ``dpd_adapt_eco2`` (1.2)
     - SIGNOFF PASS, 31 checks
     - pass, ``aspect_ratio`` open (listed)
   * - ``dpd_adapt_eco3`` (1.3)
     - SIGNOFF PASS, 31 checks
     - pass, ``aspect_ratio`` and ``spare_coverage`` open (listed)
   * - ``dpd_adapt_eco4`` (1.4), release bars
     - SIGNOFF PASS, 31 checks
     - pass, ``aspect_ratio`` and ``spare_coverage`` open (listed)
   * - ``dpd_adapt_1474`` (2.0), release bars
     - SIGNOFF PASS, 31 checks
     - pass, ``aspect_ratio`` (1.062) and ``spare_coverage`` (38.31 um) open (listed)

The 2.0 figures equal those of ``signoff_1474_closed``: setup +21.5 ps at SS, hold +12.7 ps at FF, 26.63 mW on
the workload run, 1.845 mW of clock network power, ``bin_loop`` +65.8 ps, SLVT 30.9% and a least macro clock lead
of 25 ps or more at FF and SS. Beside sign-off, on every release:

- the scan shift simulation of the routed netlist printed ``scan_shift: PASS`` for all 16 chains;
- the four-state check printed ``XCHECK PASS`` on every RTL and netlist it was given;
- the routed netlists were proved equal to their RTL (``Verdict: EQUIVALENT``);
- the hand-off views were written and read back, and the LEF of every release agreed with 1.0's. For 2.0,
  ``make r2-handoff`` printed ``PASS views read-back``, ``PASS view periods`` (678.1 and 1356.2 ps, shift at
  10 ns) and ``PASS compare_lef ... in all 15 items`` with the wider outline allowed.

Not checked in this run
-----------------------

- The comparisons with a digest were seen to fail on altered copies in the work tree, not in this run
  (``make eco4-release-compare-bad-input``, ``make r2-release-compare-bad-input``).
- The lockstep bench of 2.0 is part of ``make check``, not of ``make signoff``, and did not run here.
- The memories' timing is typical only, so the leads, ``bin_loop`` and every path into or out of a memory are
  estimates, as in every release.
