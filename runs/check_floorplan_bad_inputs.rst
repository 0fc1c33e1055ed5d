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
