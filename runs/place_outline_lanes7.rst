Outline and lane count
======================

The first synthesis gave 28,051 cells with six lanes, and each lane adds about 2,480. The plan's 52,000 cells are
out of reach at any lane count from 4 to 7, so ``LANES`` was set to 7, the nearest. Synthesis then gave 30,755
cells and 4,287 um² of standard cells.

At 53% the core would be 29,560 um², 151 um high at 1.3:1, but the upright 2048x39 memories need 173.1 um. The
first floorplan kept 53% and let the width follow, which gave a core of 168.0 x 173.3 um, taller than wide
(``place_first_netlist``). The floorplan script now keeps the 1.3:1 shape at the memories' height and lets the
utilization fall, since the chip's floorplan and the edge assignment depend on the shape.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 lanes, 53%
     - 7 lanes, 1.3:1
   * - core
     - 168.048 x 173.340 um
     - 225.504 x 173.340 um
   * - aspect
     - 0.969
     - 1.301
   * - utilization at the floorplan
     - 52.9%
     - 40.4%
   * - worst setup slack at SS after placement and repair
     - +16.0 ps
     - +14.8 ps
   * - bin_loop setup slack at SS
     - +88.3 ps
     - +62.2 ps

The worst core_clk path after placement (ideal clocks, placement parasitics)::

    Startpoint: u_adder_tree.side[4][15]$_DFF_P_
    Endpoint: u_bin.cross_re_low[15]$_DFF_P_
    ...
         734.3   data arrival time
         749.2   data required time
          14.8   slack (MET)

The utilization of 40.4% misses the planned 53% and stands in the pending list. The placer packs the logic into
the middle of the core at this density and leaves the south-east corner nearly empty (see the placed picture).
Whether that costs routing or timing was not judged before the clock tree.
