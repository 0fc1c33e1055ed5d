Release 1.4 from a clean checkout
=================================

``make signoff`` ran in a clean clone of commit 143a5cd, with ``build/`` an empty folder of the clone. The clone
stayed on that commit for the whole run. The run took 122 minutes 10 seconds on 8 threads, with the checks of each
release beside the build of the next (six jobs for the sign-off command), and ended with exit status 0
(``signoff: every part of the five releases passed``).

It rebuilt release 1.0 from the RTL to GDS, made the ECOs of 1.1 to 1.4, and matched each start with the committed
digest of the release before it::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco1/6_final.def and build/flow/results/asap7/dpd_adapt/eco1/6_final.gds match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco2/6_final.def and build/flow/results/asap7/dpd_adapt/eco2/6_final.gds match eco/eco3/release_1_2.digest (107699 components, 39326 nets, 241 GDS structures)
    PASS layout_digest: build/flow/results/asap7/dpd_adapt/eco3/6_final.def and build/flow/results/asap7/dpd_adapt/eco3/6_final.gds match eco/eco4/release_1_3.digest (108340 components, 39430 nets, 242 GDS structures)
    eco1: 617 cells added, 551 removed, 13 resized, 1 moved; 1426 nets rerouted, 102 others rewired
    eco2: 0 cells added, 94 removed, 7064 resized, 0 moved; 2996 nets rerouted, 554 others rewired
    eco3: 832 cells added, 0 removed, 0 resized, 0 moved; 104 nets routed new, 36 rerouted
    eco4: 89 pins rewired; 13 nets routed new, 23 existing nets rerouted; 105 pieces of wire removed at cut pins, 833 added (443.8 um of segments)
    eco4: 0 cells added, removed, resized or moved; 0 faults of held wiring

The ECO of 1.4 closed its route on the fourth try, as in the work tree (``eco1__35621_/B``, ``eco1__35840_/C1`` and
``eco1__35808_/C1`` shut in by held metal), and its final DEF equals the one of run ``signoff_eco4`` byte for byte.

Every configuration gave SIGNOFF PASS: ``dpd_adapt`` with 29 checks, ``dpd_adapt_eco1`` to ``dpd_adapt_eco4``
with 30 each, the record among them. ``dpd_adapt_eco4`` ran with the release bars (``--release``), and its frozen
check passed in 11 of 11 items, with base layers and the held layers M5 to M7 and V4 to V6, and its nine goals
with the figures of ``signoff_eco4`` (23.006 mW, 1.471 mW of clock power, no cell added, removed, resized or moved,
36 nets rerouted against 57). The clone did not stand beside the locked limits, so sign-off's lock check was not
applicable in this run. The lock check of all five configurations at commit 143a5cd passed in a separate clone
beside them (``signoff run ... --only lock``, 2 or 3 of 3 items each).

The own checks passed on every release with ``aspect_ratio`` open, and on 1.3 and 1.4 also ``spare_coverage``
(38.21 and 39.66 um, listed). The scan shift of each routed netlist passed on all 16 chains, the four-state checks
passed, each routed netlist was proved equal to its RTL (1.4 to the 1.4 RTL), the hand-off views of each release
read back, and the LEFs of 1.1 to 1.4 equal that of 1.0 in all 14 items.

The excerpts of the sign-off output of 1.4 are in ``runs/signoff_excerpts_eco4.txt``, from ``signoff_eco4`` in
the work tree. Later commits than 143a5cd add the spare check's bad-input target of 1.4 and change documents only.
