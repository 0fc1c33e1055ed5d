Regfile pin access
==================

The first routed trial of the floorplan left 1,045 of its 1,049 markers on the west edges of the
three fakeregfile_128x64 macros, and none at the 2048x39 memories or at TABLE. The trial used a
generated netlist with the seven macros, the ports and about 10,000 flops, taken through the
stock clock tree and routing steps. That netlist is not kept.

::

    Violations left: 530 Metal Spacing on M4, 234 Short on M4, 153 Lef58EolKeepOut on M4, ...
      23 at ( 166.75 46.17 ) - ( 166.85 47.35 ): pins or wires hemmed in by obstructions or supply wires

The regfile has a pin every 0.144 um on M4 at x = 0 to 0.024, supply stripes from x = 0.048, and an
M4 obstruction that starts at x = 0.1. The router put pin extensions and V4/V5 vias into the free
strip between pin and obstruction, where they touched the stripes and each other. TABLE has the same
pin and stripe pattern but an M4 obstruction from x = 0, and routed clean.

Two changes did not help. Holding the cells of each macro's pin nets on its pin side left the count
unchanged (1,068). A block-level M4 obstruction over the strip only, beside the pins, raised it to
2,262, because the router kept its pin access inside the strip.

The layout now reads a copy of the regfile's LEF, written at build time, whose M4 obstruction starts
at x = 0, as TABLE's LEF has it (``route_regfile_lef``). The kit's LEF is left alone, and the
layout is legal against it too, since its obstruction is the smaller one.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after detailed routing
   * - kit obstruction
     - 1,049
   * - obstruction over the strip beside the pins
     - 2,262
   * - master obstruction from the pin edge (trial netlist)
     - 0
   * - master obstruction from the pin edge (first synthesized netlist)
     - 0

Routing itself is checked by sign-off on the real layout. These routes only judged pin access.
