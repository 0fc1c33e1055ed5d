First routed layout
===================

``make route`` takes the placed design (``place_bin_loop_select``, +23.2 ps before the tree)
through the clock tree, global and detailed routing, fill and GDS in about a minute on 8 threads.
The clock tree hook reads ``constraints/dpd_adapt_flow.sdc`` once the tree stands. That file reads
the functional constraints and leaves scan_en free, so that the shift paths along the chains get
hold repair with the rest, and every later stage keeps it. Before its repair the tree showed 80
hold misses at FF, the worst -30.1 ps, and 1,190 ends under the 20 ps margin. The repair added
1,304 hold buffers there, and global routing's repair 205 more.

The figures come from each stage's own parasitics: placement estimates after the tree, global
routes, and the flow's extraction for the routed layout. TNS was 0 in every group at both corners
after each stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Routed
   * - setup WNS at SS, core_clk / axi_clk / bin_loop
     - +17.1 / +271.0 / +96.3 ps
     - +13.7 / +263.4 / +88.5 ps
     - +17.9 / +272.0 / +88.3 ps
   * - hold WNS at FF, core_clk / axi_clk / bin_loop
     - +20.0 / +20.2 / +20.4 ps
     - +20.0 / +20.1 / +20.0 ps
     - +14.7 / +16.0 / +20.3 ps
   * - core_clk insertion, mean at SS / FF
     - 236.7 / 142.8 ps
     - 240.9 / 147.0 ps
     - 227.5 / 137.4 ps
   * - axi_clk insertion, mean at SS / FF
     - 232.9 / 140.8 ps
     - 235.3 / 142.6 ps
     - 228.6 / 138.2 ps
   * - core_clk skew at SS / FF
     - 17.9 / 18.0 ps
     - 25.5 / 20.4 ps
     - 19.0 / 14.3 ps
   * - port registers, furthest from the mean at SS
     - 12.1 ps
     - 19.1 ps
     - 9.4 ps
   * - macro lead at FF
     - 35.3 to 42.1 ps
     - 36.2 to 46.2 ps
     - 33.0 to 39.4 ps
   * - cells / buffers (in clock trees)
     - 35,117 / 2,789 (287)
     - 35,322 / 2,994 (287)
     - 35,322 / 2,994 (287)
   * - design area, utilization
     - 16,733 um², 43%
     - 16,817 um², 43%
     - 16,817 um², 43%
   * - overflow / router markers
     -
     - 0
     - 0 after 6 passes

Placement had left 33,858 cells and 1,360 buffers. The scan_en tree has 335 buffers and inverters,
no net of it drives more than 44 loads, and its slowest edge at a scan enable is 176 ps at SS.
Antenna checks found nothing, as the kit has no antenna rules. Fill placed 95,879 cells.

Sign-off (``make routed-timing``) passed its slack, electrical and clock checks::

    PASS  electrical   13 of 13 items passed, 85 s
    PASS  slack        42 of 42 items passed, 85 s
    PASS  clocks       16 of 16 items passed, 267 s
    figures: period_ns=0.8138 setup_slack_ns=0.021204 hold_slack_ns=0.012748

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - worst setup slack, func, SS
     - +21.2 ps, u_adder_tree.filter_re[0] to u_bin.energy_high[15]
   * - worst hold slack, func and shift, FF
     - +12.7 ps, obs_data[14] to u_capture.obs_input_data[14]
   * - worst setup slack, shift, SS
     - +130.5 ps
   * - core_clk and axi_clk mean arrival, SS
     - 228.3 ps and 227.8 ps
   * - core_clk and axi_clk mean arrival, FF
     - 138.2 ps and 137.8 ps
   * - port registers, furthest from the mean
     - 10.6 ps (at most 40.7 ps)
   * - clock skew, clock slew at TT
     - 21.1 ps, 24.2 ps (at most 60 ps)

The flow's last figures came within 4 ps of sign-off's for setup and 2 ps for hold. Sign-off's
routing and macros checks passed as well (``route_regfile_lef``). Its drc, lvs, power, ir and
constraint checks were not run on this layout, the routed netlist was not compared with the RTL,
and no chain was shifted through it in simulation.
