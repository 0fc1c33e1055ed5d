Release 2.1 from a clean checkout: first run
============================================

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

Releases 1.0 to 2.0
-------------------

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

Release 2.1
-----------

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
checks of 2.1. A whole ``make signoff`` of one commit with 2.1 inside is still to be run. The run of the six
releases took 149 minutes, so seven need about three hours.
