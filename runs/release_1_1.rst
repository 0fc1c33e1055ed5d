Release 1.1
===========

A clean clone of commit 7dbdb6c, beside the folder of locked limits, was built and judged with an empty build
folder on 8 threads: ``make signoff``, then ``signoff run signoff/dpd_adapt_eco1.toml --release`` on the same
build. ``make signoff`` rebuilt release 1.0 from its RTL, judged it, compared the rebuilt layout with the
committed digest of the release, made the ECO of 1.1 on it and judged that too. It took 37 minutes 45 seconds
and ended with exit code 0.

Release 1.0 gave its recorded verdict again::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, antenna, levels, faults
    OPEN aspect_ratio: 1.057 against about 1.3:1, long along the bus (listed in signoff/pending)
    PASS bin_loop_setup_slack_ps: 83.0 ps at SS (at least 30)
    scan_shift: PASS
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)

The start of the ECO equalled the released layout, and the ECO made the same changes as in the work tree::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    eco1: 617 cells added, 551 removed, 13 resized, 1 moved; 1426 nets rerouted, 102 others rewired

Release 1.1 passed with its frozen check, its goals and its record (``signoff_eco1``)::

    PASS  frozen       4 of 4 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt_eco1: 31 passed; not applicable: antenna, levels, faults
    OPEN aspect_ratio: 1.057 against about 1.3:1, long along the bus (listed in signoff/pending)
    PASS bin_loop_setup_slack_ps: 59.8 ps at SS (at least 30)
    PASS slvt_share_pct: 5.5% of 35399 cells (at most 32%)
    PASS utilization_pct: 56.4% of the core (planned 53%)
    scan_shift: PASS
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    PASS views read-back of build/eco1/handoff
    PASS compare_lef: build/eco1/handoff/dpd_adapt.lef matches build/handoff/dpd_adapt.lef in all 14 items

Every sign-off figure of 1.1 equalled the recorded run's (setup +19.7 ps at SS, hold +14.3 ps at FF, 617 cells
added, 551 removed, 1 moved, 2,202 nets rerouted, 294,443 um of wire, 23.94 mW).

The release bars on the same build gave the same verdict::

    SIGNOFF PASS dpd_adapt_eco1: 31 passed; not applicable: antenna, levels, faults

``runs/signoff_excerpts_eco1.txt`` holds the summary of that build's ``make signoff`` for 1.1 and its worst
``bin_loop`` path (``make record-excerpts`` with the 1.1 names).
