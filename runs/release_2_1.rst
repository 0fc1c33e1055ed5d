Release 2.1 from a clean checkout
=================================

``make signoff`` ran in a clean clone of commit c78010d, with ``build/`` an empty folder of the clone. The clone
stood beside the locked limits, so sign-off's lock check ran in every configuration, and it stayed on that commit
for the whole run. The run started at 02:27:41 and took 171 minutes 39 seconds on 8 threads, with the checks of
each release beside the build of the next (six jobs for the sign-off command). It ended with exit status 0::

    edge-hold: the notes that stay are kept in the integration notes, and the run ends without a fault
    signoff: every part of the seven releases passed

This is the release run of 2.1. An earlier run, of commit 4683255, failed in 2.1's rules alone and is described
at the end.

Digests
-------

The run rebuilt 1.0 from the RTL to GDS, made the ECOs of 1.1 to 1.4, built 2.0 from its own synthesis and made
the ECO of 2.1 on the routed 2.0. Each rebuilt layout matched its committed digest::

    PASS layout_digest: ... base/6_final.def ... match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: ... eco1/6_final.def ... match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    PASS layout_digest: ... eco2/6_final.def ... match eco/eco3/release_1_2.digest (107699 components, 39326 nets, 241 GDS structures)
    PASS layout_digest: ... eco3/6_final.def ... match eco/eco4/release_1_3.digest (108340 components, 39430 nets, 242 GDS structures)
    PASS layout_digest: ... eco4/6_final.def ... match eco/eco4/release_1_4.digest (108340 components, 39443 nets, 242 GDS structures)
    PASS layout_digest: ... release2/.../base/6_final.def ... match release2/release_2_0.digest (110768 components, 40884 nets, 270 GDS structures)
    PASS layout_digest: ... release2/.../eco1/6_final.def ... match release21/release_2_1.digest (111522 components, 40860 nets, 269 GDS structures)

The 2.1 digest was written from the layout of the recorded sign-off run ``signoff_1474_eco1``, so the released
2.1 is the layout that run judged. A digest written again from this run's DEF and GDS of 2.1 equals
``release21/release_2_1.digest`` byte for byte.

Verdicts
--------

``signoff/pending`` held no row of ``dpd_adapt_1474`` or ``dpd_adapt_1474_eco1``, so 1.4, 2.0 and 2.1 carried the
release bars (``signoff run signoff/dpd_adapt_1474_eco1.toml -j 6 --release`` for 2.1), and no line said that
they were left out.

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
   * - ``dpd_adapt_1474_eco1`` (2.1), release bars
     - SIGNOFF PASS, 31 checks
     - pass, ``aspect_ratio`` (1.062) and ``spare_coverage`` (38.31 um) open (listed)

Sign-off of 2.1 ran 31 checks here against 30 in the recorded run, because ``record`` compares a release run with
the recorded one (16 of 16 items passed). Its figures equal those of ``signoff_1474_eco1``::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=25.274 period_ns=0.6781 setup_slack_ns=0.004196 hold_slack_ns=0.00558 ...
    PASS slvt_share_pct: 12.7% of 37827 cells (at most 17.2%)
    PASS bin_loop_setup_slack_ps: 32.8 ps at SS (at least 30)
    PASS macro_clock_lead_ps: every macro clock leads its feeding flip-flops by 25.0 ps or more at FF

Leakage is 0.366 mW, clock network power 1.846 mW, IR drop 0.45%, and the frozen counts 1 added, 25 removed,
0 moved and 3,166 nets rerouted, as in the recorded run. Beside sign-off, on every release:

- the scan shift simulation of the routed netlist printed ``scan_shift: PASS`` for all 16 chains;
- the four-state check printed ``XCHECK PASS`` on every RTL and netlist it was given;
- the routed netlists were proved equal to their RTL (``Verdict: EQUIVALENT``), 2.1's to the 2.0 RTL;
- the hand-off views were written and read back. For 2.1, ``make r21-handoff`` printed ``PASS views read-back``
  (largest differences 0.51 ps at SS and 0.44 ps at FF), ``PASS view periods`` and ``PASS compare_lef ...
  matches build/release2/handoff/dpd_adapt.lef in all 14 items``.

The edge-hold check of 2.1 dropped the AXI note and kept the ``obs_*`` note, as the integration notes say::

    PASS edge_hold axi_handshake_hold: worst hold slack 18.16 ps at FF >= 0.00 ps, note can be dropped (6.4 ps more hold at the five AXI handshake inputs)
    FAIL edge_hold obs_hold: worst hold slack 5.80 ps at FF < 9.50 ps, note stays (10 ps of hold at the obs_* inputs)

The second line is the listed weakness of 2.1, not a fault of the run. The check is run with its notes allowed to
stay, and it fails only when a kept note is missing from the integration notes.

Not checked in this run
-----------------------

- The comparisons with a digest were seen to fail on altered copies in the work tree, not in this run
  (``make eco4-release-compare-bad-input``, ``make r2-release-compare-bad-input``,
  ``make r21-release-compare-bad-input``).
- The lockstep bench of 2.0 is part of ``make check``, not of ``make signoff``, and did not run here.
- The memories' timing is typical only, so the leads, ``bin_loop`` and every path into or out of a memory are
  estimates, as in every release.

First run
---------

``make signoff`` ran in a clean clone of commit 4683255, beside the locked limits, with ``build/`` an empty folder
of the clone. It started at 23:38:25 and ended after 148 minutes 58 seconds on 8 threads with exit status 2::

    signoff: failed parts:
    build/release21/power_sources.toml
    r21-edge-hold
    r21-equiv
    r21-handoff
    r21-release-compare
    r21-route
    r21-scan-shift
    r21-signoff-run
    r21-xcheck-routed

Releases 1.0 to 2.0 in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every part of 1.0 to 2.0 passed. The rebuilt 1.0 to 1.4 and 2.0 matched their digests, which shows that the one
copy of each shared layout step and 1.2's recovery steps with their new settings left those layouts as
released::

    PASS layout_digest: ... base/6_final.def ... match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: ... eco1/6_final.def ... match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    PASS layout_digest: ... eco2/6_final.def ... match eco/eco3/release_1_2.digest (107699 components, 39326 nets, 241 GDS structures)
    PASS layout_digest: ... eco3/6_final.def ... match eco/eco4/release_1_3.digest (108340 components, 39430 nets, 242 GDS structures)
    PASS layout_digest: ... eco4/6_final.def ... match eco/eco4/release_1_4.digest (108340 components, 39443 nets, 242 GDS structures)
    PASS layout_digest: ... release2/.../base/6_final.def ... match release2/release_2_0.digest (110768 components, 40884 nets, 270 GDS structures)

The six configurations gave SIGNOFF PASS, 1.4 and 2.0 with the release bars (``--release``). Scan shift passed
on all six, the four-state checks and routed equivalence passed, the hand-off views were read back, and every
abstract matched 1.0's (2.0 with its allowed outline).

Release 2.1 in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data step of 2.1 did not start: its input hash names the leakage table of the SS cells, which no rule made
first in an empty build (``sha256sum: build/release21/leakage_ss.txt: No such file or directory``). In the work
tree the table had been left by the count. Every later part of 2.1 failed for want of its layout. The release
bars of 2.1 therefore did not run, and this run does not release 2.1.

Commit ef47dbd makes the hash depend on the table. In a clean clone at that commit, ``make THREADS=8 r2-route``
and then ``make THREADS=8 r21-release-compare`` rebuilt 2.0 and 2.1 from the sources, and both matched their
digests::

    PASS layout_digest: ... release2/.../base/6_final.def ... match release2/release_2_0.digest (110768 components, 40884 nets, 270 GDS structures)
    PASS layout_digest: ... release2/.../eco1/6_final.def ... match release21/release_2_1.digest (111522 components, 40860 nets, 269 GDS structures)

That rebuild ran only the layout and the digest comparison, not the sign-off, the release bars or the other
checks of 2.1. The run described above is that whole ``make signoff`` of one commit with 2.1 inside.
