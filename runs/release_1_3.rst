Release 1.3 from a clean checkout
=================================

``make signoff`` ran in a clean clone of commit faf3705, beside the project's shared files so that sign-off's
lock check could run, with ``build/`` linked to an empty folder. The clone stayed on that commit for the whole
run, and every later commit changes documents only. The run took 167 minutes 33 seconds on 8 threads, with the checks
of each release beside the build of the next (six jobs for the sign-off command), and ended with exit status
0 (``signoff: every part of the four releases passed``).

It rebuilt release 1.0 from the RTL to GDS, made the ECOs of 1.1, 1.2 and 1.3, and matched each start with the
committed digest of the release before it::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco1/6_final.def and build/flow/results/asap7/dpd_adapt/eco1/6_final.gds match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco2/6_final.def and build/flow/results/asap7/dpd_adapt/eco2/6_final.gds match eco/eco3/release_1_2.digest (107699 components, 39326 nets, 241 GDS structures)
    eco1: 617 cells added, 551 removed, 13 resized, 1 moved; 1426 nets rerouted, 102 others rewired
    eco2: 0 cells added, 94 removed, 7064 resized, 0 moved; 2996 nets rerouted, 554 others rewired
    eco3: 832 cells added, 0 removed, 0 resized, 0 moved; 104 nets routed new, 36 rerouted

The ECO's log of 1.3 equals that of the work tree line for line, apart from the path of the change list, and the
final DEF of 1.3 equals the one of run ``signoff_eco3`` byte for byte.

Each of the four configurations gave SIGNOFF PASS: ``dpd_adapt`` with 30 checks, ``dpd_adapt_eco1``,
``dpd_adapt_eco2`` and ``dpd_adapt_eco3`` with 31 each, the record among them. The 1.3 run measured the nine
goals as ``signoff_eco3`` did (23.001 mW, 832 cells added, 140 nets rerouted, nothing moved, resized or removed).
On every release the own checks passed with ``aspect_ratio`` open, and on 1.3 also ``spare_coverage`` open
(38.21 um, listed). The scan shift of each routed netlist passed on all 16 chains. The four-state checks passed,
every routed netlist was proved equal to its RTL, the hand-off views of each release read back, and the LEFs of
1.1, 1.2 and 1.3 equal that of 1.0 in all 14 items.

The release bars of 1.3 were run with ``signoff run signoff/dpd_adapt_eco3.toml --release`` on the work tree's
build, whose 1.3 layout is the same (a DEF equal byte for byte), and ended with ``SIGNOFF PASS dpd_adapt_eco3: 31
passed; not applicable: antenna, levels, faults``. The excerpts of the sign-off output of 1.3 are in
``runs/signoff_excerpts_eco3.txt``.

Earlier attempts
----------------

Two release runs before this one failed, and both are fixed in the Makefile.

- The first (commit 005da38) ran the finishing stage of 1.0 twice at once. The rule that writes the GDS and the
  DEF named both as plain targets, and the new parallel make built each of them with its own copy of the recipe.
  The rules that write several files of one stage are now grouped targets.
- The second (commit 6ef37ff) ran the sign-off of 1.1 and 1.2 before their layouts existed. The release checks
  named the ECO layouts as prerequisites ahead of the include files that define those names, so the names were
  empty. It was stopped after 50 minutes. The includes now come first.
