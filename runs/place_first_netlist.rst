First placement of the synthesized netlist
==========================================

The first synthesized netlist (28,051 cells, 4,965 registers) was floorplanned and placed with
the project's flow at 813.8 ps, at the slow and fast corners. The figures below are from that
run, before the clock tree.

The standard cells take 4,038 um², so the core area is (4,038 + 11,365) / 0.53 = 29,063 um². The
height that the area gives (150 um) is below what the memories need (166.6 um, a halo and 20
rows), so the core is 168.048 x 173.340 um and the aspect ratio is 0.969. The long side lies
north to south until the netlist grows to about 4,600 um² of cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 172.368 x 177.660 um
   * - core
     - 168.048 x 173.340 um
   * - utilization at the floorplan (cells and macros over core)
     - 52.9%
   * - utilization after placement and repair
     - 55.5%
   * - global placement overflow
     - 0.092
   * - scan flops, chains
     - 4,959 on 16 chains (87 on axi_clk, 324 or 325 on each core_clk chain)
   * - worst setup slack, slow corner
     - +16.0 ps (core_clk), bin_loop +88.3 ps, axi_clk +246.7 ps
   * - worst setup slack, fast corner
     - +254.4 ps
   * - worst hold slack, fast corner (ideal clocks)
     - -0.8 ps, at TABLE and RES input pins
   * - SLVT share
     - 5.4% of the cells

Before the repair after placement, 44 endpoints missed setup, the worst by 295.2 ps at the capture
tap (u_capture.sample_data[14]), and the repair closed them all. It resized 18,049 cells, most of
them between flavours, and rebuilt 36 cones of logic. Floorplan and placement took 10 s and 22 s
on 8 threads. The design was routed once more as
a trial, with the stock clock tree and routing steps, and left no marker.

Hold is repaired after the clock tree, and the macros' inputs need about 50 ps there. The
functional constraints hold scan_en at 0, so the shift paths along the chains were not timed.
