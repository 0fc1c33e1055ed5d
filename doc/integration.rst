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
- Both clocks enter on the north edge near the middle. The block's two trees are built to the same insertion
  delay, which the Liberty views give as the clock pins' latency.
- In scan shift both clocks run at 100 MHz and ``scan_en`` is 1. Capture cycles of a scan test are not a
  signed-off mode of the block.

Resets
------

Both resets are asynchronous and active low. Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with both clocks running. ``core_rst_n`` feeds two
synchronizers, one in each clock domain. The reset inputs are bounded by a maximum delay of 400 ps to their
synchronizers and have no hold requirement.

Ports
-----

The sample bus enters on the west edge and leaves on the east edge at the same heights, bit position first:
bit k of every chain, then the next bit position, and the valids last. The observation input is on the south
edge, and the AXI4-Lite slave, the interrupt, the clocks, the resets and the scan ports are on the north edge.
Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver, and every output with a 4 fF load.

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

Power
-----

The block's supply pins are its M7 straps, VDD and VSS. M8 and M9 are free for the chip over the whole block.
The block keeps its static drop within 3% of the supply, measured from its M7 pins with feed points where the
chip's M8 straps cross them. The chip must cross every M7 pin at least every 21.6 um, the pitch at which the
block's grid was judged, and must hold its own drop at those points within the chip's share of the budget.

The memories are counted with 3 mW for each 2048x39 and 1.5 mW for each 128x64 macro. Their timing is typical
only and carries a 10% derate at every corner, so every figure that depends on it is an estimate.
