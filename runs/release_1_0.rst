Release 1.0
===========

A clean clone of commit 14c529d, beside the folder of locked limits, was built and judged in one go with an empty
build folder: ``make signoff``, then ``make record-excerpts``, then ``signoff run signoff/dpd_adapt.toml
--release`` on the same build. The whole sequence took 33 minutes 45 seconds on 8 threads, of which ``make
signoff`` took about 21 minutes.

``make signoff`` ended with exit code 0. The sign-off command gave SIGNOFF PASS with 30 checks passed, the lock
and record checks among them, and the own checks passed except the aspect ratio, which is open as listed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, antenna, levels, faults
    OPEN aspect_ratio: 1.057 against about 1.3:1, long along the bus (listed in signoff/pending)
    PASS bin_loop_setup_slack_ps: 83.0 ps at SS (at least 30)
    PASS macro_clock_lead_ps: every macro clock leads its feeding flip-flops by 25.0 ps or more at FF
    PASS macro_clock_lead_ps: every macro clock leads its feeding flip-flops by 25.0 ps or more at SS
    scan_shift: PASS
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    PASS views read-back of build/handoff

The release run gave the same verdict, with the release bars::

    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Figures of the release build against the README's
   :header-rows: 1

   * - Figure
     - README (``signoff_outline_53``, 21c4da0)
     - ``release_1_0`` (14c529d)
   * - setup slack, SS
     - +21.2 ps
     - +21.2 ps
   * - hold slack, FF
     - +13.5 ps
     - +13.5 ps
   * - die area
     - 31,329 um²
     - 31,329 um²
   * - power at SS
     - 23.9 mW
     - 23.898 mW
   * - wire length
     - 277,438 um
     - 277,440 um
   * - iteration
     - 6,206 cycles
     - 6,206 cycles

The layout is the same as that of ``signoff_outline_53``: the flow's inputs did not change between the two
commits, and every figure of the record check came within its 2%. The figures of the own checks in the README
come from this run.
