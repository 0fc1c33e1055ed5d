Sample bus registers
====================

Stage 1 of the sample bus must sit at the west pins and stage 2 at the east pins. The registers
are found by their ports: those that a tx_in port feeds, and those that drive a tx_out port.

With one region for each stage, the width of a band at its edge, the placer gathered the stage 1
registers at the top and bottom of the band, up to 80 um from their pins. Regions for each
chain's 33 pins (pins in chain order) kept them near their pins, but the capture tap, which picks
one chain after stage 1, then gathered bits from the whole height:

::

    0 |  ... | -785.387 |  -7393.5 |  41 | u_capture.sample_data[7]$_DFF_P_/D
    worst slack max -207.4

The pins now stand bit position first: tx_in_data[k], [32+k], [64+k] and [96+k] side by side, the
valids last, in the same order on both edges. Every 16 pins get a region of their own, so each
register stays within about 10 um of its pin height, and the tap finds its four inputs together.

.. list-table:: First synthesized netlist, slow corner, after placement and repair, with M5 straps still 0.12 um wide
   :header-rows: 1

   * - Bus regions
     - Worst setup slack
     - Stage 1 register to pin height, median
   * - one per stage
     - +18.6 ps
     - far, gathered at the band's ends
   * - one per chain, pins in chain order
     - -207.4 ps
     -
   * - one per 33 pins, bit position first
     - +16.7 ps
     - 18.7 um
   * - one per 16 pins, bit position first (kept)
     - +17.1 ps
     - 9.3 um

The valid registers are not found by the port trace, because reset gating stands between port
and register, so they are placed freely.
