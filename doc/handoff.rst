Hand-off views
==============

``dpd_adapt`` goes to the chip as a hard block, with its seven memories inside. You receive it as GDS, a LEF
abstract, a Liberty view for each of the corners SS, TT and FF, the routed netlist, a SPEF for each corner and
the constraints of the functional and scan shift modes. Every view comes from the same routed layout, the one
that the sign-off command checks, and the views are read back in a clean timing session before they are handed
over. The conditions that the chip must meet are in the integration notes.

Building the views
------------------

``make handoff`` writes the views of every release and reads each set back with ``make check-views``, so the
target fails when a view does not read back. Release 1.0's views come from its routed layout into
``build/views/6_final/`` and are gathered in ``build/handoff/``. Each ECO release writes its views from its own
final database: 1.1 into ``build/eco1/handoff/``, 1.2 into ``build/eco2/handoff/``, 1.3 into
``build/eco3/handoff/`` and 1.4 into ``build/eco4/handoff/``, which is the set to hand over. ``make check-lef``,
``make eco2-check-lef``, ``make eco3-check-lef`` and ``make eco4-check-lef`` compare the abstracts of 1.1 to 1.4
with that of 1.0 (outline, pins and their shapes, pin order on each edge, and layers), so that the chip's top can
take any of them in place of 1.0 without a change. 1.1 passed in all 14 items (run ``eco1_lef_compare``), 1.2 in
run ``release_1_2``, 1.3 in run ``release_1_3`` and 1.4 in run ``release_1_4``.
``make signoff`` writes and reads back the views of each release after its sign-off run. Each release's views
take under a minute and their read-back about two minutes. ``make views VIEWS_STAGE=3_place`` writes the same
views of an earlier stage for a trial, with placement estimates in place of extracted wires.

The final DEF is extracted first, by OpenROAD's extractor with the kit's rules and via resistances, which gives
the same parasitics as sign-off's own extraction. The Liberty views, the reference register of the constraints
and the SPEF files all take these parasitics. The router's own extractor is not used for the final views,
because it put the port timing up to 11 ps away from sign-off's (run ``handoff_readback``).

Each Liberty view is written in a session that loads only its own corner's cells, because a session with
several corners gives the fast view the slow clock-to-output. The views are written from the functional
constraints without their ``set_driving_cell`` line, so that no arc holds the delay of an input driver that
the chip then adds again.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - File
     - Contents and how it is made
     - Corner
     - Left out
   * - ``dpd_adapt.gds``
     - The layout flow's final GDS, copied unchanged: the routed block with the kit's standard cells merged in,
       and pins and labels on M4 to M7. This is the file that sign-off checks.
     - none
     - The memories are the kit's abstracts only. Their cells (``fakeram7_2048x39``, ``fakeregfile_128x64``,
       ``fakeram7_128x64``) are placed and named but empty, because the kit gives these macros as LEF and
       Liberty alone. The chip's GDS merge must supply their layout by cell name. The layout has no metal fill.
   * - ``dpd_adapt.lef``
     - Abstract of the block, written from the routed database with ``write_abstract_lef
       -bloat_occupied_layers``: the outline of the die, 456 signal pins at the edges the interface gives
       them, VDD and VSS as the M7 straps over the full height, and obstructions over the
       whole outline on M1 to M7 and the threshold-voltage layers.
     - none
     - Antenna data. Because M1 to M7 are blocked whole, the chip routes over the block on M8 and M9 only.
   * - ``dpd_adapt_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the routed block (library ``dpd_adapt_<corner>``, cell ``dpd_adapt``), written with
       ``write_timing_model`` from the routed database, that corner's cells and the extracted parasitics. It
       holds the setup and hold of every input against its clock, a late and an early clock-to-output arc of
       every output, the clock pins' insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``) and the
       pin capacitances. Times are in ps and tables run over slew and load.
     - its own
     - No path inside the block, no power, no function and no scan shift mode. The eight write data bits that
       no register reads (``s_axi_wdata[15:12]``, ``s_axi_wdata[31:28]``) have no arc. The memories' timing
       is their typical view with a 10% derate at every corner.
   * - ``dpd_adapt.v``
     - The routed netlist, written by ``write_verilog``, with the clock trees, the hold buffers and the 16
       stitched scan chains.
     - none
     - Filler, tap and decap cells, and the supply connections. Use the GDS for LVS at the chip.
   * - ``dpd_adapt_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of every routed signal net, extracted from the final DEF with the kit's rules
       (``rcx_patterns.rules``) and the same as the sign-off command's.
     - its own
     - The kit has one set of extraction rules, so the three files are copies of one extraction. Supply nets
       are left out.
   * - ``dpd_adapt_func.sdc``, ``dpd_adapt_shift.sdc``
     - The constraints of each mode as ``write_sdc`` resolves them on the routed layout, from
       ``constraints/dpd_adapt_func.sdc`` and ``constraints/dpd_adapt_shift.sdc``. Each file stands alone and
       sources nothing. The port budgets count from the register nearest the mean clock arrival, and that
       register's clock pin is written out as the ``-reference_pin`` of every port delay.
     - SS, where the reference register is picked
     - Comments and grouping of the source files. The reference pins and the ``bin_loop`` group name the
       block's own cells, so these files time the block with its netlist, not the chip with the Liberty view.

Using the views at the chip
---------------------------

Read one corner's Liberty view with the chip's cells of that corner, in a session of its own.

The setup and hold arcs already hold the block's own derates (5% on every delay, 10% on the memories), while
the clock-to-output arcs hold none. Apply the chip's ``set_timing_derate -early`` and ``-late`` as usual, which
scales the block's delay arcs, but do not give ``dpd_adapt`` a ``-cell_check`` derate. The read-back confirmed
this split at SS and FF with the block's derates of 0.95 and 1.05 on the chip level.

A Liberty pin has one lumped capacitance, so a driver at the chip sees the block's input net without its
resistance. With a ``BUFx2_ASAP7_75t_R`` on every input, as the constraints assume, the view asks up to 8.7 ps
more setup and 7.5 ps less hold at an ``obs_*`` pin than the routed block does (run ``handoff_readback``), and
up to 3.5 ps at the other inputs. The setup side is pessimistic. For hold, keep 8 ps of extra margin at the
block's inputs, or time those paths flat, with ``dpd_adapt.v`` read as a module of the chip and the corner's
SPEF read with ``read_spef -path`` and the instance name.

The clock pins' insertion delay in the view is that of the block's own trees, from each clock pin to its
sinks. Balance the chip's tree against it, and keep the two clock pins within 20 ps of each other, as the
integration notes require.

Read-back
---------

``make check-views`` reads each view once in clean OpenROAD sessions and prints a PASS or FAIL line for each
step and for the whole. It exits with an error on any miss, and a missing view or an unreadable table
is a miss.

.. list-table::
   :header-rows: 1

   * - Step
     - What must hold
   * - Netlist, at SS, FF and TT
     - It links with the kit's LEF and Liberty files and the memory views, every cell has a timing model, and
       each of the 16 ``scan_out`` pins is driven by a chain, not a tie cell.
   * - SPEF of each corner
     - It reads onto the netlist without a warning.
   * - SDC of each mode
     - It sources no other file, reads without a warning (a missing clock or object warns) and defines
       ``core_clk`` and ``axi_clk``.
   * - LEF
     - It reads without a warning. Its pins are exactly the netlist's ports, with their directions. Every
       signal pin touches its edge (``tx_in_*`` west, ``tx_out_*`` east, ``obs_*`` south, the rest north) on a
       routing layer that runs across that edge, VDD and VSS are on M7 only, and M1 to M7, and no other
       routing layer, are blocked over the whole outline.
   * - Liberty of each corner
     - It reads without a warning, and a chip level that holds only the block links it with the LEF macro.
   * - Port timing at SS and FF
     - For every ``tx_in_*``, ``obs_*``, ``s_axi_*`` input and every ``tx_out_*``, ``s_axi_*`` output and
       ``irq``, the view's setup and hold, or its late and early clock-to-output time, for each edge, is
       within 2 ps of the routed netlist's.

The port timing is taken the same way on both sides. Every compared port gets a zero delay from its clock and
no uncertainty, and the clocks, output loads and derates are those of the functional constraints. The routed
block is the netlist with the corner's SPEF and the functional constraints. The chip level holds the Liberty
cell. Both sides drive their pins ideally, as the views were written. A port that the netlist leaves
unconnected must have no arc in the view.

The tolerance of 2 ps is above what the router's timer, which writes the views, and OpenROAD's timer, which
reads them back, differ by in delay calculation and table interpolation (1.2 ps at most in run
``handoff_readback``). It is well below the 6 ps that the clock port's driver, counted twice, would add at FF.
The read-back repeats the comparison with the input drivers of the constraints and prints those differences
without judging them, for the reason given above.

The read-back does not open the GDS, does not compare the TT view's timing, and does not compare the timing of
the scan shift mode, for which no Liberty view is written. It checks that each SDC reads, not that each of its
values equals the source constraints'.

Spare cells and metal-only changes
----------------------------------

Release 1.3 holds 52 clusters of spare cells, so that a later fix of a few dozen gates and a few flip-flops can
be made in the metal layers alone. The spare map lists every cluster with its centre and box
(``doc/spare_map.rst``) and every spare cell with its master, placement and tie net (``doc/spare_map.csv``).
Both are generated by ``make spare-map`` from the routed DEF. The clusters stand in eight rows across the core,
24 um apart over the main standard-cell area, and one in every row beside and between the capture memories.
Every standard-cell site lies within 19.47 um (Manhattan) of a cluster's centre, except the column of seven
sites between u_obs and u_res, which lies up to 38.2 um from one.

Each cluster holds these cells, all with inputs on a tie low and outputs open:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - ``inv``
     - ``INVx1_ASAP7_75t_SL``
     - inverter, and the inverted select of ``mux2``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_SL``
     - buffer
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2`` (SLVT)
     - two-input gates
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1`` (SLVT)
     - parity and compares
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (SLVT)
     - complex gates
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_SL``
     - 2:1 multiplexer, with the cluster's ``inv`` on the select
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_SL``
     - the design's scan flip-flop (output QN only)
   * - ``tie_gates``, ``tie_flop``
     - ``TIELOx1_ASAP7_75t_L``
     - hold the gates' inputs and the flip-flop's D, SI, SE and CLK low

A metal-only change keeps every cell and every fill cell where it is, and changes only the metal and via layers
from M1 up to M7. To use a spare, cut each of its inputs from its tie net, join the inputs and the output to the
nets of the fix, and route them. A tie's output stays available as a constant 0 for an input that a fix frees. The
block has no spare tie high, so a constant 1 comes from a spare inverter on a tie net.

A spare flip-flop gets its clock by a wire from its CLK pin to the nearest leaf net of ``core_clk``
(``clknet_leaf_*``), with CLK cut from the tie. This adds one sink to that leaf, so the change must measure the
clock arrival and hold at every sink of the leaf before and after. Keep SI and SE on the tie: the flip-flop then
stays off the 16 scan chains, whose order and length do not change, and its own state is not scanned. QN is
the only output, so a true output takes the cluster's inverter.

The change's sign-off configuration can keep ``base_layers`` in its ``[frozen]`` table, which holds every cell and
fill cell in place.

Release 1.4 is such a change. It uses 11 spare gates and two spare flip-flops in clusters c37, c41, c42 and c43,
changes M1 to M4 and V1 to V3 only, and keeps M5 to M7 and V4 to V6 as they are. Its two flip-flops take their
clocks from ungated ``core_clk`` leaves that clock the register file, and join scan chain 5, which grows to 368
flip-flops, so their state is scanned. ``doc/spare_map_1_4.rst`` and ``doc/spare_map_1_4.csv``, generated by ``make
eco4-spare-map``, mark each spare as used or free and give the function of each used one. 48 clusters stay
complete and free, and ``spare_c42_buf`` beside the ``AUTO_TABLE`` flip-flop is left free for a later hold fix. A
further change starts from the 1.4 layout and map the way 1.4 started from those of 1.3 (``eco/eco4/``,
``runs/eco4_metal_only.rst``).
