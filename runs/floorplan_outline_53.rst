Outline at 53%
==============

The earlier layout kept a 1.3:1 core of 225.504 x 173.340 um, which left the utilization at 40.4% at the
floorplan and put the die at 40,830 um², against a limit of 31,400 um² that the 53% outline gives. The floorplan
script now sizes the core from 53% of the cells and macros that it measures, with the least height that the
upright memories and their halo allow and no band above them. The width follows from the area, rounded down to
the placement grid. The bin regfiles moved from 72% of the width to the east edge, just west of stage 2, so that
the lanes, the adder tree and ``bin_accumulate`` lie in one block between TABLE and the regfile pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3:1 outline (``signoff_first_full``)
     - 53% outline (this run)
   * - core
     - 225.504 x 173.340 um
     - 177.552 x 167.940 um
   * - die
     - 40,830 um²
     - 31,329 um²
   * - utilization at the floorplan
     - 40.4%
     - 53.0%
   * - aspect
     - 1.301
     - 1.057
   * - worst setup slack at SS after placement
     - +23.2 ps (``place_bin_loop_select``)
     - +20.0 ps
   * - worst setup slack at SS, routed, the flow's extraction
     - +17.9 ps
     - +24.1 ps
   * - worst hold slack at FF, routed, the flow's extraction
     - +14.7 ps
     - +13.6 ps
   * - sign-off slack, setup SS / hold FF (``make routed-timing``)
     - +21.2 / +12.7 ps
     - +33.1 / +11.2 ps
   * - global routing overflow, router markers
     - 0, 0
     - 0, 0

The first clock tree on the new outline stopped in the hook that hangs the memories on the ``core_clk`` tree::

    cts: macro u_bin.u_energy.u_macro clocked at 92.3 ps, 38.4 ahead of 69 registers, below clknet_0_core_clk, 4 buffers
    cts: macro u_bin.u_xim.u_macro clocked at 88.5 ps, 42.7 ahead of 57 registers, below clknet_0_core_clk, 3 buffers
    Error: cts: no net of the core_clk tree clocks u_bin.u_xre.u_macro 40 ps ahead of its registers

BIN_XRE, at the bottom of the stack at the east edge, lies about 190 um of wire from the clock pins, and no tree
net was early enough for repeaters from it to reach 40 ps ahead of BIN_XRE's registers. The hook now also tries
the clock pin's own net, last. BIN_XRE then hung there with four buffers, 36.5 ps ahead at FF, within the hook's
5 ps tolerance.

The south pins, the north pins and the table channel were then changed after the review of the new floorplan
(rows F5 to F8 of the design review), and the clock tree was rebuilt with SLVT buffers (``cts_slvt_tree``).
The sign-off figures of the final layout are in ``signoff_outline_53``.
