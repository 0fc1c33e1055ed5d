Floorplan check on bad inputs
=============================

The floorplan and scan check (``make check-floorplan``) was run once on damaged copies of a placed DEF to see that
it fails. Neither copy is kept.

With REF turned to R90 and ``tx_in_data[5]`` moved to the east edge it exited 1::

    FAIL: u_ref.u_macro stands R90
    FAIL: u_ref.u_macro leaves the core
    FAIL: u_ref.u_macro has no hard placement blockage over its halo
    FAIL: 1241 cells inside the halo of u_ref.u_macro
    FAIL: tx_in_data[5] is on the east edge, not west
    check_floorplan: 5 failures

With the wildcard connection of VDD removed from the DEF's special nets it exited 1::

    FAIL: PHY_EDGE_ROW_0_1_Left_5015/VDD is not on VDD
    ...
    FAIL: 41605 supply pins are not on their supply
    check_floorplan: 6 failures

A missing input, such as an unset ``TECH_LEF``, also ends it with exit code 1. On the placed design of the same
commit it printed ``check_floorplan: passed``.

Outline
-------

Once the check held the core to 53% utilization and to the least height that the memories allow, it was run on a
placed DEF of the earlier 1.3:1 outline (core 225.504 x 173.340 um, written from that layout's placed database).
It exited 1 with the two outline failures and passed everything else::

    design: die 229.824 x 177.660 um, core 225.504 x 173.340 um
    FAIL: utilization 42.6% of the core, outside 53% to 65%
    FAIL: core height 173.340 um, not the least that the macros allow (167.940 um)
    ok: core aspect 1.301, long along the bus
    check_floorplan: 2 failures

The check reads placed designs only. On a routed DEF it stops with an error where it looks for M8 and M9 shapes in
the signal wires, which ends it with exit code 1.
