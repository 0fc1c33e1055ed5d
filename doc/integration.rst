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
``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with both clocks running. ``core_rst_n`` feeds two
synchronizers, one in each clock domain. The reset inputs are bounded by a maximum delay of 400 ps to their
synchronizers and have no hold requirement.

A core reset drops ``tx_out_valid``, ignores the sample bus and the observation input, ends any capture or
command without a done bit, returns every register to its reset value and clears every bin's valid bit. The AXI
slave takes no transfer during it and answers one that it had already taken with SLVERR. The memories keep their
contents. An AXI reset alone leaves the core running, and a command in progress completes. The slave drops a
transfer in progress without a response and holds its outputs and ``irq`` low. After either reset, the slave
takes its first transfer once both resets have ended inside the block, so a request in the first cycle after a
release waits.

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
behaviour of 1.4. You connect it as you connect 1.0: every port stays on its edge and in its order, with the same
layers and pitch, and the west edge is unchanged. The die is 182.736 x 172.260 um (31,478 um²), 0.864 um wider
than 1.0's, so the east edge lies 0.864 um further east and the north pins spread over the wider edge. Release 2.0
is not signed off yet, and its hand-off views are not written yet. The figures below come from its first routed
layout (sign-off run ``signoff_1474``) and will be given again with its release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
   * - mean clock insertion at SS, ``core_clk`` and ``axi_clk``
     - 187.8 and 187.6 ps
   * - mean clock insertion at FF, ``core_clk`` and ``axi_clk``
     - 119.4 and 118.9 ps
   * - spare clusters
     - 52, placed by the rules of 1.3 before the clock tree
