Placement of release 3.0
========================

Release 3.0 was placed from its own synthesized netlist (34,149 cells, 6,109 registers) with ``make r3-place
THREADS=8``, which runs the rules of 1.0 with the settings in ``flow/dpd_adapt_wide/`` and the layout
constraints ``constraints/dpd_adapt_wide_flow.sdc``. Every figure below comes from the placement of commit
57b6bab unless a trial is named. The clock tree, routing and the spare clusters were not built, so hold, the
designed edge margins and the spare coverage of the real layout are still open.

Outline
-------

The floorplan script measures 4,887 um² of standard cells and 10,285 um² for the eight macros in the netlist and
sizes a 1.3:1 core at 53% from them: the height is the square root of the area over 1.3 in whole rows, and the
width the area over that height, rounded down to the 0.432 um grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 192.672 x 148.500 um, from (2.16, 2.16)
   * - die
     - 196.992 x 152.820 um (30,104 um²)
   * - utilization
     - 53.0% at the floorplan script, 55.1% in the floorplan's DEF (scan flip-flops and taps), 55.9% placed
   * - aspect ratio of the core
     - 1.297, long along the sample bus

The own checks on the floorplan's DEF (``make r3-check-outline``) printed::

    PASS aspect_ratio: 1.297, long along the bus (planned about 1.3:1)
    PASS utilization_pct: 55.1% of the core (planned 53%)

Macro places
------------

The script finds each macro by its master and instance name, takes its size and pin edge from the LEF, and
prints its place and reason. x and y are the lower left corner in die coordinates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation
     - Reason
   * - REF ``u_ref.u_macro``
     - (9.936, 2.160)
     - MY, pins east
     - beside the 6.48 um band of stage 1 at the west edge, facing the capture channel
   * - OBS ``u_obs.u_macro``
     - (54.864, 2.160)
     - R0, pins west
     - across the 9.504 um capture channel from REF
   * - RES ``u_res.u_macro``
     - (90.288, 2.160)
     - MY, pins east
     - back to back with OBS, its halo against OBS's
   * - OBS_BIN ``u_obs_bin.u_macro``
     - (54.864, 88.560)
     - R0, pins west
     - on OBS, pins above the capture channel, since the OBS row register writes both
   * - TABLE ``u_table_apply.u_table.u_macro``
     - (133.920, 34.560)
     - R0, pins west
     - across the 8.208 um table channel from RES, centred on RES's pin face
   * - BIN_XRE, BIN_XIM, BIN_EN
     - (178.848, 21.600), (178.848, 62.640), (178.848, 103.680)
     - R0, pins west
     - in the stack at the east edge, beside stage 2

The stack of OBS and OBS_BIN ends at 131.64 um with its halo, 17 um below the core's top. OBS and RES stand
0.014 um apart between their halos, less than a site, so no row is left between them, and the step that removes
rows narrower than a spare cluster found none. On the tap-cell stage of 2.0 the same step removed the 622 rows
of 0.378 um between its OBS and RES, with their 1,244 taps (a session that wrote nothing back).

Pins
----

The pins keep 1.0's edges and order. The 132 bus pins of each side edge alternate M4 and M6 at a mean pitch of
0.96 um, the widest multiple of 0.192 um (four M4 and three M6 tracks) that keeps all of them on the core's
height, and every one of the 264 lies on a track of its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placing
   * - West
     - ``tx_in_data``, ``tx_in_valid`` (132)
     - M4 and M6 in turn, 0.932 and 0.988 um apart (1.92 um within a layer), y = 13.548 to 139.280 um
   * - East
     - ``tx_out_data``, ``tx_out_valid`` (132)
     - the same heights and order
   * - South
     - ``obs_data``, ``obs_bin``, ``obs_valid`` (40)
     - M5, 0.24 um apart, x = 44.364 to 53.724 um, under the capture channel
   * - North
     - ``scan_in``, ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``, ``scan_en``, ``scan_out`` (37)
     - M5, 0.576 um apart, x = 88.140 to 108.876 um, centred on the die
   * - North
     - ``s_axi_*`` and ``irq`` (115)
     - M5, 0.528 um apart, x = 113.724 to 173.916 um

Channels
--------

Each macro's band holds the cells on its signal nets and the registers one net away (the seven row places, the
capture data, the slot registers). REF's band holds 873 cells (143.7 um² as scan flip-flops), OBS's 858, RES's
907 and OBS_BIN's 189. The first sizing put these at half density along the 84 um face and the two bands of a
channel side by side, which filled the capture channel with band regions. The legalizer keeps every free cell
out of a band, so the later stages of the slot select and the repair buffers that wanted the channel were put up
to 40 um away in the south-west corner. Setup missed by 73.5 ps (TNS -361.1 ps, 15 endpoints, every one the
memory window into ``u_register_file.memory_word``)::

    453.0 v load_slew4348/Y (BUFx2_ASAP7_75t_R)      at (8.5, 10.5), between (47.5, 89.4) and (126.4, 5.4)
    -73.5   slack (VIOLATED)

A lane for the select's later stages (the gates up to three nets beyond the band, 14.1 um² for REF and 9.8 um²
for OBS) now stands between the bands at the same density, 0.864 um in each channel. Global routing of the
placed layout then set the density, since it left the capture channel over capacity at its pin faces:

.. list-table::
   :header-rows: 1

   * - Band density
     - Capture / table channel
     - Setup, SS
     - Global routing overflow at placement
     - Trial detailed route
   * - 50%, no lane (first run)
     - 7.344 / 6.048 um
     - -73.5 ps
     - 72 gcells
     - not run
   * - 50%
     - 7.776 / 6.480 um
     - +20.1 ps
     - 72 gcells
     - 3,332 markers, 0 after 5 passes
   * - 40% (kept)
     - 9.504 / 8.208 um
     - +27.4 ps
     - 27 gcells
     - 3,443 markers, 0 after 5 passes
   * - 30%
     - 13.392 / 10.368 um
     - +17.9 ps
     - 37 gcells
     - 3,280 markers, 0 after 5 passes
   * - 40%, memories flipped (R180 and MX, read pins at the top)
     - 9.504 / 8.208 um
     - +20.8 ps
     - 54 gcells
     - not run

The flipped trial brought the read pins next to the lanes, but every row place links ``rd_out`` and ``wd_in``
pins 36.9 um apart on the face in either orientation, and its overflow doubled, so the memories stand as 1.0's
do. The trial routes ran on the placed layout without a tree and were not kept.

Timing
------

The placed layout is timed at SS with scan flip-flops, clock gates, 5% OCV, the uncertainties and ideal clocks
(``flow/report_timing.tcl`` and a per-group sum over every endpoint):

.. list-table::
   :header-rows: 1

   * - Group
     - WNS
     - TNS
     - Worst path
   * - ``core_clk``
     - +27.4 ps
     - 0
     - ``u_adder_tree.side[4][17]`` to ``u_bin.cross_re_middle[16]``
   * - ``axi_clk``
     - +268.5 ps
     - 0
     - ``u_register_file.response_toggle`` to ``u_axi_slave.read_word[6]``
   * - ``bin_loop``
     - +89.2 ps
     - 0
     - ``u_bin.read_data_cross_re[0]`` to ``u_bin.loop_sum_cross_re[32]``

The target was -40.7 ps, 5% of the period. The worst ``core_clk`` path is logic, placed within 4 um::

     6   74.4   74.4 v u_adder_tree.side[4][17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
     1   28.4  720.8 ^ _62738_/Y (XNOR2x1_ASAP7_75t_L)
        -41.5  748.3   library setup time
                27.4   slack (MET)

Hold at FF reads -10.4 ps with ideal clocks and no repair, which waits for the tree. No path needs an RTL
change.

Congestion
----------

Global routing of the placed layout, with the flow's layer adjustment of 0.25 and 30 extra iterations, used
19.47% of the resources and left 27 gcells one track over capacity, all in x = 42.2 to 54.7 um and y = 27.9 to
90.1 um, at the pin faces and the mouth of the capture channel::

    M3              610339        151590           24.84%             0 /  1 /  4
    M6              391137         94689           24.21%             1 /  0 / 21
    Total          2998137        583666           19.47%             2 /  2 / 27

Of these 22 are horizontal, on M6 over the memories' edges, where the pin nets climb over the macro, and 5
vertical. A detailed route of the same placement ended without a marker after five passes.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan check under 3.0's rules (``make r3-check-floorplan``)
     - passed: 8 macros in their orientations, aspect 1.297 within 0.05 of 1.3, every row at least 6 um wide,
       the sides of 458 ports, both grids in one piece, 6,103 scan flip-flops on 16 chains (87 on ``axi_clk``,
       401 or 402 on each ``core_clk`` chain)
   * - the same check on damaged copies (``make r3-check-floorplan-bad-input``)
     - failed as it must: ``u_ref.u_macro stands R0, not MY``; ``1 rows narrower than 6 um``; ``core aspect 1.633,
       not within 0.05 of 1.3``. With 3.0's rules on 2.0's placed layout it failed on the aspect, the macro count
       and the 622 rows of 0.378 um between OBS and RES
   * - the new check with no setting on the placed 1.0 and 2.0
     - the same verdict lines as ``scripts/check_floorplan.tcl``, both passed
   * - equivalence of the placed netlist with the 3.0 RTL (``make r3-placed-equiv``)
     - EQUIVALENT (exit 0), 8 memories compared at their pins, 13 s; the 4,699 taps are dropped
   * - early sign-off (``signoff run signoff/dpd_adapt_wide.toml --early ... -j 8 --out build/release3/signoff_early``)
     - SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed, 64 s
   * - locked bench (``make r3-bench``)
     - design 14 of 14 and bench 15 of 15 passed, which the missing flow settings had failed, 24 s

A trial of the tree stage's spare step on this placement (2.0's ``cts_prepare.tcl`` in a session that wrote only
a DEF outside the build) placed 63 complete clusters, and the spare check gave ``PASS spare_coverage: worst site
19.68 um from a cluster (at most 20 um)``, at (145.29, 58.46) above TABLE. The margin is 0.32 um.

CI
--

``make r3-placed-checks`` took 2 min 19 s with the placement rebuilt and 1 min 38 s on a current one, most of it
the early sign-off. ``make r3-bench`` took 27 s. Both were timed alone on 8 threads, not inside a whole
``make check``.

Open
----

- Hold, the edge margins of 9.5 ps at ``obs_*`` and 6.4 ps at the AXI handshake inputs, and the macro clock
  leads are judged only once the tree stands.
- The 21 row register gates count at the full rate in the stage's clock power estimate until a workload run of
  3.0 gives their duty.
- Sign-off's ``frozen`` check of ports and pin order needs the routed layout and was not run.
- The spare coverage was seen only in a trial, with 0.32 um to spare.
- The 27 overflowing gcells at placement are for the routing stage to clear.
