Integration notes
=================

``dpd_adapt`` is hardened flat, with its seven memories inside, and is handed to the chip as GDS, LEF, Liberty
for each corner, the netlist, SPEF and the constraints of both modes. This page lists what the chip must provide
for the block's sign-off to hold at the top.

Clocks
------

- ``axi_clk`` must be ``core_clk`` divided by two, with every rising edge of ``axi_clk`` on a rising edge of
  ``core_clk``. The block times the paths between the clocks as synchronous paths and has no synchronizer
  between them.
- The two clock pins must be driven within 20 ps of each other at every corner. The block's constraints add
  that 20 ps to the setup and hold uncertainty of every path between the clocks, so a larger skew at the pins
  breaks those paths.
- Both clocks enter on the north edge near the middle, ``core_clk`` at x = 98.03 um and ``axi_clk`` at
  98.60 um. The block's two trees are built to the same insertion delay, which the Liberty views give as the
  clock pins' latency. The port budgets count from the mean arrival at the block's registers, so the chip's tree
  must allow for this insertion at the registers on the other side of each port.

  .. list-table:: Mean insertion delay of ``core_clk`` and ``axi_clk`` at the block's registers
     :header-rows: 1

     * - Release
       - SS
       - FF
       - Sign-off run
     * - 1.0
       - 190.2 and 190.1 ps
       - 121.9 and 124.6 ps
       - ``signoff_outline_53``
     * - 1.1
       - 192.0 and 190.2 ps
       - 123.1 and 124.6 ps
       - ``signoff_eco1``
     * - 1.2
       - 206.5 and 202.5 ps
       - 126.0 and 123.4 ps
       - ``signoff_eco2``
     * - 1.3
       - 206.5 and 202.5 ps
       - 126.0 and 123.4 ps
       - ``signoff_eco3``
     * - 1.4
       - 206.6 and 202.5 ps
       - 126.1 and 123.4 ps
       - ``signoff_eco4``

  Release 1.2 resized the clock trees for power, so its insertion is 14.5 and 12.3 ps longer at SS and 2.9 ps
  longer and 1.2 ps shorter at FF than in 1.1. Nothing changes at the pins, and its LEF equals that of 1.0. A
  chip that takes 1.2 in place of 1.0 or 1.1 reads the new latency from the 1.2 Liberty views and balances its
  own tree to it, as the port budgets count from the block's mean arrival. Release 1.3 adds spare cells whose
  flip-flops take no clock, so its insertion is that of 1.2, and its pins and LEF are those of 1.0. Release 1.4
  adds two sinks to two ``core_clk`` leaves, which moves no register's arrival by more than 2.8 ps, and its pins
  and LEF are those of 1.0.
- In scan shift both clocks run at 100 MHz and ``scan_en`` is 1. Capture cycles of a scan test are not a
  signed-off mode of the block.

Resets
------

Both resets are asynchronous and active low. Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with both clocks running. ``core_rst_n`` feeds a synchronizer in
each clock domain and ``axi_rst_n`` one on ``axi_clk``. The reset inputs are bounded by a maximum delay of 400 ps
to their synchronizers and have no hold requirement.

A core reset drops ``tx_out_valid`` at the first ``core_clk`` edge after ``core_rst_n`` falls, ignores the sample
bus and the observation input, ends any capture or command without a done bit, returns every register to its reset
value and clears every bin's valid bit. The memories keep their contents. The block takes the core reset at the
first ``axi_clk`` edge after ``core_rst_n`` falls, and the AXI slave's readies are low from that edge on. They
change only at ``axi_clk`` edges, so the AXI master, which keeps running through a core reset alone, samples them
as usual. The sample bus has a synchronizer of its own on ``core_clk`` and carries samples again up to three
``core_clk`` cycles before the rest of the block leaves the reset. A transfer that the slave takes at the edge at
which the block takes the reset, or had taken and not yet answered, is answered with SLVERR and has no effect. An
AXI reset alone leaves the core running, and a command in progress completes. The slave drops a transfer in
progress without a response and its outputs and ``irq`` fall as soon as ``axi_rst_n`` falls, so the receiver of
``irq``, like the AXI master, must be held in ``axi_rst_n``. After either reset, the slave takes its first transfer
once both resets have ended inside the block, so a request in the first cycle after a release waits.

Ports
-----

The sample bus enters on the west edge and leaves on the east edge at the same heights, bit position first:
bit k of every chain, then the next bit position, and the valids last. The observation input is on the south
edge, and the AXI4-Lite slave, the interrupt, the clocks, the resets and the scan ports are on the north edge.
Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver, and every output with a 4 fF load. Positions are in die
coordinates from the south-west corner, and the LEF view gives each pin exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer and pitch
     - Span
   * - West
     - ``tx_in_data[0]``, ``[32]``, ``[64]``, ``[96]``, ``[1]``, ... ``[127]``, then ``tx_in_valid[0]`` to ``[3]``
     - M4 and M6 in turn, 1.152 um
     - y = 10.67 to 161.62 um
   * - East
     - ``tx_out_data`` and ``tx_out_valid`` in the same order
     - M4 and M6 in turn, 1.152 um
     - the same heights as the west edge
   * - South
     - ``obs_data[0]`` to ``[31]``, ``obs_bin[0]`` to ``[6]``, ``obs_valid``
     - M5, 0.24 um
     - x = 32.27 to 41.63 um
   * - North
     - ``scan_in[0]`` to ``[15]``, ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``, ``scan_en``,
       ``scan_out[0]`` to ``[15]``
     - M5, 0.576 um
     - x = 88.24 to 108.97 um (``core_clk`` at 98.03 um)
   * - North
     - ``s_axi_*`` in name order, then ``irq``
     - M5, 0.528 um
     - x = 113.83 to 174.01 um

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the pins
   * - ``tx_in_*``
     - ``core_clk``
     - arrives at most 366 ps after the clock
   * - ``tx_out_*``
     - ``core_clk``
     - leaves at least 407 ps before the next clock
   * - ``obs_*``
     - ``core_clk``
     - arrives at most 326 ps after the clock
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - arrive at most 895 ps after the clock
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_clk``
     - leave at least 895 ps before the next clock

The budgets count from the mean clock arrival at the block's registers, and every minimum is 0 ps.

Outline
-------

The die is 181.872 x 172.260 um (31,329 um²), with the core 2.16 um inside it on every side. The block is
long along the sample bus, west to east, but its aspect ratio is 1.057, not the 1.3:1 that was planned: the
upright 2048x39 memories set the core's least height at 167.94 um, and 53% utilization then sets its width. The
aspect ratio stands as a listed miss of the block. Signals route on M1 to M7, and M8 and M9 are free for the chip
over the whole block.

Power
-----

The block's supply pins are its M7 straps, 33 of VDD and 33 of VSS, 0.544 um wide, every 5.4 um across the die
and over its whole height. The drop is judged from feed points where the chip's M8 straps cross these pins, with
the chip's straps 21.6 um apart along each pin. The chip must cross every M7 pin at least every 21.6 um.

The requirements allow 3% of the supply (18.9 mV at 0.63 V) for each rail, and the drops of the block and the
chip add. The block takes 1% (6.3 mV) of that budget, and the chip's grid keeps 2% (12.6 mV) from its bumps to
the M8 crossings over the block. At SS with the workload's activity the block drops 0.28% on VDD and 0.32% on VSS
(2.0 mV), well inside its share (sign-off run ``signoff_outline_53``).

The memories are counted with 3 mW for each 2048x39 and 1.5 mW for each 128x64 macro, 15 mW together. The block
draws 23.9 mW at SS with the workload's activity.

Scan
----

The block has 16 scan chains, all of scan flip-flops, stitched by location. Chain 0 holds the 87 ``axi_clk``
flip-flops and chains 1 to 15 the ``core_clk`` flip-flops, 350 or 351 each in release 1.0. Release 1.1 adds 14
flip-flops to chain 4 (365) and 15 to chain 5 (366), as the specification's table of chain lengths gives, so a
full shift of 1.1 takes 366 cycles. Releases 1.2 and 1.3 keep these chains. Release 1.4 puts its two new
flip-flops on chain 5 (368), so a full shift of 1.4 takes 368 cycles; a test program of 1.3 must be extended by
two bits on chain 5, after ``u_adder_tree.side[4][26]``. ``scan_in[c]`` and ``scan_out[c]``
are the ends of chain c. Each chain runs through its flip-flops in the order of their places on the die, and the
routed netlist of the hand-off views gives that order, flip-flop by flip-flop. The kit's scan flip-flop has only an inverted output, so the data inverts at every stage,
and the polarity of each chain (an even or odd count of inversions) is printed by ``make scan-shift``. The reset
synchronizers are not on the chains. To shift, hold ``scan_en`` at 1 and run both clocks at 100 MHz. The shift
mode is timed at SS and FF with 2 ns of input and output budget at the scan ports. Capture cycles of a scan test
are not a signed-off mode, and the block has no test pattern of its own.

Release 1.4 and firmware
------------------------

Release 1.4 changes the masks of M1 to M4 and V1 to V3 only. Every other mask, the base layers and M5 to M7 and V4
to V6 among them, is that of release 1.3, and the block's LEF, pins and supply pins are those of 1.0.

In release 1.4 bit 2 of ``CAPTURE_CONFIG`` is ``AUTO_TABLE``. Up to 1.3 the bit read 0 and ignored writes, so
firmware that writes 1 to it, for example by writing all ones or by keeping stale bits of a read value, now turns
the automatic table pass on: a completed capture then starts a table pass by itself and ``BUSY`` stays set until
``TABLE_DONE``. Such firmware must write 0 to bit 2 to keep the behaviour of 1.3. The interface description gives
the function.

Memories
--------

The memory macros are the kit's abstracts. Their timing is typical only and carries a 10% derate at every corner,
so every figure that depends on it is an estimate: the paths into and out of the memories, the bin loop's slack
and the memories' clock lead. The GDS holds the memories as the kit's abstracts, and the real memories' layout
must be merged into it before tape-out.

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 678.1 ps and ``axi_clk`` at 1356.2 ps, with the function, ports and cycle
behaviour of 1.4. You connect it as you connect 1.0, in a slot 0.864 um wider. The figures below come from its
signed-off layout (sign-off run ``signoff_1474_closed``), whose hand-off views ``make r2-handoff`` wrote and read
back (run ``release2_handoff``). The rule prints the outline, clock insertion, IR drop and chain lengths that it
used.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 to 1.4
     - Release 2.0
   * - die
     - 181.872 x 172.260 um (31,329 um²)
     - 182.736 x 172.260 um (31,478 um²)
   * - east edge
     - x = 181.872 um
     - x = 182.736 um
   * - west, south and north edges
     - x = 0, y = 0 and y = 172.260 um
     - unchanged

The block's origin is its south-west corner. Place 2.0 at the origin of 1.0, and leave the strip of 0.864 um
east of the 1.0 outline free of other blocks and of your routing on M1 to M7. Every pin keeps its name,
direction, layer, edge and order. The west, south and north pins, the VDD and VSS straps among them, lie at the
coordinates they have in 1.0, and each east pin keeps its height and its distance from the east edge, so it lies
0.864 um further east. The comparison of the 2.0 abstract with that of 1.0 found no other difference, apart
from the obstructions, which cover the wider outline on the same layers (run ``release2_handoff``).

Clocks
~~~~~~

.. list-table:: Mean insertion delay at the block's registers, release 2.0
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``axi_clk``
   * - SS
     - 202.8 ps (137.4 to 208.9 ps)
     - 209.0 ps (208.4 to 209.5 ps)
   * - FF
     - 125.7 ps (83.3 to 133.2 ps)
     - 124.1 ps (123.1 to 124.9 ps)

The figures come from the own clock check on the layout of the views, timed with the views' parasitics (run
``release2_handoff``). They are longer than on the first layout of 2.0 (sign-off run ``signoff_1474``: 188.4 and
187.1 ps at SS, 120.0 and 118.7 ps at FF), so balance your tree against the latency of the 2.0 Liberty views, not
against an earlier figure. The clock pins must still be driven within 20 ps of each other.

Liberty views
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Library and cell
     - Cells loaded when written
     - Largest difference at read-back
   * - ``dpd_adapt_SS.lib``
     - ``dpd_adapt_SS``, ``dpd_adapt``
     - the kit's SS cells and the memories
     - 0.51 ps
   * - ``dpd_adapt_TT.lib``
     - ``dpd_adapt_TT``, ``dpd_adapt``
     - the kit's TT cells and the memories
     - read and linked, timing not compared
   * - ``dpd_adapt_FF.lib``
     - ``dpd_adapt_FF``, ``dpd_adapt``
     - the kit's FF cells and the memories
     - 0.40 ps

Each view was written in a session of its own with only its corner's cells loaded, from the functional
constraints of 2.0 without their input drivers and with the parasitics that the kit's rules extract, as sign-off
does. The read-back compared all 1,652 port values at SS and FF with the routed block timed with the same SPEF
and constraints. ``dpd_adapt_func.sdc`` carries the periods of 2.0 (678.1 and 1356.2 ps) and
``dpd_adapt_shift.sdc`` shifts at 10 ns, as every release does. The budgets at the pins are those of the table
in Ports.

The views time the inputs of a gate one by one, as sign-off does. A timer that counts inputs of one gate that
carry the same signal as switching together shortens some early paths, and it asks up to 6.4 ps more hold at
``s_axi_arvalid``, ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready`` and ``s_axi_rready``. If your timer
works that way, keep that margin at those pins.

With the ``BUFx2_ASAP7_75t_R`` driver of the constraints on every input, the 2.0 view asks up to 10.6 ps more
setup and 9.5 ps less hold at an ``obs_*`` pin than the routed block does (``obs_data[16]`` at SS). That is
more than the 8 ps of hold margin that *Hand-off views* (Using the views at the chip) asks for with 1.0, so keep
10 ps at the ``obs_*`` inputs of 2.0, or time those paths flat.

Scan chains
~~~~~~~~~~~

Chain 0 holds the 87 ``axi_clk`` flip-flops, chain 1 holds 352 ``core_clk`` flip-flops and chains 2 to 15 hold
353 each, 5,381 in all, so a full shift of 2.0 takes 353 cycles. The chains were stitched anew by location, so
a test program of 1.x does not apply. Chain 1 has an even count of inversions and every other chain an odd one.
The 52 spare flip-flops are on no chain. These lengths were traced in the hand-off netlist (run
``release2_handoff``).

IR drop
~~~~~~~

At SS with the workload's activity the block drops 0.32% on VDD (2.02 mV) and 0.32% on VSS (1.99 mV), inside
its 1% share (6.3 mV) of the supply budget. The figures come from sign-off run ``signoff_1474_closed``. The
first layout of 2.0 dropped 0.49% (3.08 mV) on VDD (sign-off run ``signoff_1474``).
As with 1.0, the chip's M8 straps must cross every M7 pin of the block at least every 21.6 um.

Spare cells
~~~~~~~~~~~

Release 2.0 holds 52 clusters of spare cells, placed by the rules of 1.3 before the clock tree. Each cluster has
one gate of each kind (inv, buf, nand2, nor2, and2, or2, xor2, xnor2, aoi21, oai21, aoi22, oai22, mux2), a scan
flip-flop and two tie cells, 16 cells in all, and no spare is used. ``spare_map_2_0.csv`` beside this page lists
every spare cell with its cluster, kind, master, placement (lower-left corner, um), orientation and tie net.
``make r2-spare-map`` writes it from the routed DEF named in its first line. The clusters leave 9 of the
design's 37,019 cells, in a strip at x = 65.1 to 65.4 um, farther than 20 um from a cluster (38.3 um at most),
which stands as a listed miss of 2.0.

Release 2.1
-----------

Release 2.1 is release 2.0 with less leakage. It runs at the periods of 2.0, with the same function, ports,
pins, outline and supply pins, and its LEF equals that of 2.0 in every item, so it takes the slot of 2.0 without a
change at the chip. Only threshold voltages, sizes and a few repair buffers differ. The figures below come from
its signed-off layout (sign-off run ``signoff_1474_eco1``) and its hand-off views, which ``make r21-handoff``
wrote and read back (run ``release21_power_recovery``).

.. list-table:: Release 2.1 beside 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - power at SS on the workload run at 678.1 ps
     - 26.63 mW
     - 25.27 mW
   * - leakage at SS
     - 0.869 mW
     - 0.366 mW
   * - mean insertion at SS, ``core_clk`` / ``axi_clk``
     - 202.8 / 209.0 ps
     - 203.3 / 208.9 ps
   * - mean insertion at FF, ``core_clk`` / ``axi_clk``
     - 125.7 / 124.1 ps
     - 126.0 / 124.1 ps
   * - IR drop at SS, worst rail
     - 0.32% (2.02 mV)
     - 0.45% (2.83 mV)
   * - largest difference of the Liberty views at read-back, SS / FF
     - 0.51 / 0.40 ps
     - 0.52 / 0.44 ps

The insertion figures come from the own clock check on the layout of the views, timed with the views'
parasitics. Balance your tree against the latency of the 2.1 Liberty views. The drop stays well inside the block's
1% share, and the chip's M8 straps must still cross every M7 pin at least every 21.6 um.

The scan chains are those of 2.0 (87, 352 and 353 x 14 flip-flops, 353 shift cycles), and the spare cells are
those of 2.0, unused and in the same places, so ``spare_map_2_0.csv`` serves 2.1 too (``make r21-check-spares``).

Hold margins at the chip
~~~~~~~~~~~~~~~~~~~~~~~~

The routed 2.1 keeps at least 18.16 ps of hold at FF at ``s_axi_arvalid``, ``s_axi_awvalid``, ``s_axi_wvalid``,
``s_axi_bready`` and ``s_axi_rready`` under a timer that counts inputs of one gate that carry the same signal as
switching together, so the 6.4 ps that the notes of 2.0 ask at those pins is not needed with 2.1.

At the ``obs_*`` inputs the routed 2.1 keeps only 5.80 ps of hold at FF with the constraints' BUFx2 driver
(``obs_data[17]``), less than the 9.5 ps by which the driver-free view asks less hold than the block. Keep 10 ps
of hold margin at the ``obs_*`` inputs of 2.1, as for 2.0, or time those paths flat.

Releases 1.5 and 2.2
--------------------

Release 1.5 takes the slot of 1.4 and release 2.2 that of 2.1, with the same periods, ports, pins, outline and
supply pins: the abstract of 1.5 equals that of 1.0 and the abstract of 2.2 equals that of 2.1 in all 14 items
(``make eco5-handoff`` and ``make r22-handoff``). Only the resets differ at the ports, as Resets above gives. The
figures come from their signed-off layouts (sign-off runs ``signoff_eco5`` and ``signoff_1474_eco2``) and their
hand-off views, which read back within 0.52 ps at SS and 0.45 ps at FF. The views of 1.5 time a gate's inputs one
by one, as those of 2.0 do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 2.2
   * - mean insertion at SS, ``core_clk`` / ``axi_clk``
     - 206.6 / 203.5 ps
     - 203.3 / 209.0 ps
   * - IR drop at SS, worst rail
     - 0.22% (1.38 mV)
     - 0.45% (2.84 mV)
   * - scan chains
     - chain 0 88, chain 5 367, chain 6 352, the others as 1.4 (367 shift cycles)
     - chain 0 88, chain 6 354, chain 10 352, the others as 2.0 (354 shift cycles)
   * - hold at FF at the five AXI handshake inputs, inputs switching together
     - 5.73 ps
     - 12.66 ps
   * - hold at FF at ``obs_*`` with the constraints' BUFx2 driver
     - 11.46 ps
     - 5.75 ps

The core reset's register now leaves chain 5 of 1.5 (chain 10 of 2.2) and joins chain 0, and the new register of
the AXI reset joins chain 6, so a test program of 1.4 or 2.1 must follow the chains above (``make eco5-scan-shift``
and ``make r22-scan-shift`` print them). The spare cells are those of 1.4 and 2.1, in the same places, so
``spare_map_1_4.csv`` and ``spare_map_2_0.csv`` serve 1.5 and 2.2. Both routed blocks keep the hold that the
view asks less at the AXI handshake inputs, so that note does not apply to them. 1.5 also keeps 11.46 ps at
``obs_*``, more than the 9.5 ps the note asks, while 2.2 keeps 5.75 ps, so keep 10 ps of hold margin at the
``obs_*`` inputs of 2.2, as for 2.0 and 2.1.

Release 3.0
-----------

Release 3.0 has the function, ports and cycle behaviour of 1.5 at the clocks of 1.5, with capture memories of
another shape so that its core can be 1.3:1. This section gives its memory list, the power figures of its
memories, its outline and pins, its clock insertion and its hold margins at the chip, from the layout of the
sign-off run ``signoff_wide_spares``.
The Liberty views, the scan chains and the spare map of 3.0 come with its hand-off, in subsections of their own as
for 2.0.

Memory list
~~~~~~~~~~~

The requirements list seven macros, two 2048x39 for the capture and a third for RES. Release 3.0 has eight and no
2048x39, so its memory list is not that of the requirements. A 2048x39 stands 166.6 um tall, while a 1.3:1 core
at 53% is about 151 um tall, so no release built with it meets the aspect ratio. The ``fakeram7_256x256`` stands
84 um tall and holds eight samples in a row.

.. list-table::
   :header-rows: 1

   * - Memory
     - Releases 1.0 to 2.1
     - Release 3.0
   * - REF
     - ``fakeram7_2048x39``
     - ``fakeram7_256x256``
   * - OBS with its bins
     - ``fakeram7_2048x39``
     - ``fakeram7_256x256`` for the samples and ``fakeram_256x64`` for the bins (OBS_BIN)
   * - RES
     - ``fakeram7_2048x39``
     - ``fakeram7_256x256``
   * - BIN_XRE, BIN_XIM, BIN_EN
     - ``fakeregfile_128x64``
     - ``fakeregfile_128x64``
   * - TABLE
     - ``fakeram7_128x64``
     - ``fakeram7_128x64``
   * - macros in all
     - 7
     - 8

Memory power
~~~~~~~~~~~~

The requirements give 3 mW for each 2048x39, which carries one stream of samples, and 1.5 mW for each 128x64. They
give no figure for the two new shapes, so the figures below are derived, not given.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Figure each
     - Derivation
   * - ``fakeram7_256x256``
     - 3
     - 3 mW
     - carries one stream of samples, as a 2048x39 does
   * - ``fakeram_256x64``
     - 1
     - 0.75 mW
     - read and written in the same cycles as the 256x256 of OBS, with a quarter of its word width
   * - ``fakeregfile_128x64`` and ``fakeram7_128x64``
     - 4
     - 1.5 mW
     - the requirements' figure
   * - all
     - 8
     - 15.75 mW
     - 0.75 mW more than the 15 mW of 1.0 to 2.1

The locked limits of ``dpd_adapt_wide`` hold these figures, so the block's power and IR drop are judged with them.
If your chip budgets the block's memories from the requirements, allow the 15.75 mW above for 3.0.

Memory views
~~~~~~~~~~~~

The kit's ``fakeram7_256x256`` and ``fakeram_256x64`` are abstracts, as its 2048x39 is, and their timing is the
2048x39's tables, typical only and derated by 10%. The chip needs the memory supplier's views of these two shapes
before tape-out, and their layout must be merged into the GDS of 3.0 as for the other memories. Until then every
figure of 3.0 that depends on the memories is an estimate.

Outline and pins
~~~~~~~~~~~~~~~~

The outline of 3.0 is sized from its frozen netlist at 53% and 1.3:1 (see the specification, Release 3.0, Size
and outline).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 3.0
   * - core
     - 177.552 x 167.940 um, 1.057:1
     - 192.672 x 148.500 um, 1.297:1
   * - die
     - 181.872 x 172.260 um (31,329 um²)
     - 196.992 x 152.820 um (30,104 um²)
   * - west and east pins
     - 132 each, 1.152 um apart, M4 and M6 in turn
     - 132 each, 0.960 um apart from y 13.548 to 139.280 um, M4 and M6 in turn
   * - north pins
     - 154 on M5 and M7
     - 154 on M5 and M7, x 88.140 to 194.056 um
   * - south pins
     - 40 (``obs_*``) on M5
     - 40 (``obs_*``) on M5, x 44.364 to 53.724 um, under the channel between REF and OBS

The die of 3.0 is 15.1 um wider and 19.4 um lower than that of 1.0, so 3.0 needs a slot of its own. The ports
stay on the edges of 1.0 in the order of 1.0, which sign-off's frozen check compares with the routed 1.0. The
sample bus cannot keep its pitch, because 132 pins 1.152 um apart span 151 um, more than the core is tall, so its
pins are 0.960 um apart, five M4 or M6 tracks of 0.192 um.

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion at SS
     - Mean insertion at FF
   * - ``core_clk``
     - 205.5 ps
     - 125.9 ps
   * - ``axi_clk``
     - 201.1 ps
     - 123.6 ps

Every memory's clock leads its earliest feeding flip-flop by at least 36.8 ps at FF (TABLE) and 57.2 ps at SS
(BIN_XIM).

Hold margins at the chip
~~~~~~~~~~~~~~~~~~~~~~~~

The layout of 3.0 keeps the hold margins that 2.0 asked of the chip itself, so neither of the two hold notes of
2.0 applies to 3.0. At FF with the constraints' BUFx2 driver, every ``obs_*`` input keeps at least 23.60 ps of
hold (``obs_data[27]``), more than the 9.5 ps by which the driver-free view asks less hold than the block, and the
five AXI handshake inputs keep at least 26.36 ps (``s_axi_awvalid``), both with inputs switching together and one
by one.
