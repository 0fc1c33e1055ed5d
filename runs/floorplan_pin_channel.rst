REF and OBS pin channel
=======================

REF (mirrored) and OBS face each other across a channel 10.8 um wide, and the plan keeps the
lanes out of it. A placement blockage with a density cap of 50% was tried over the channel first,
then a soft blockage. On the generated trial netlist the placer treated both as full blockages:

.. list-table::
   :header-rows: 1

   * - Channel
     - Cells in the channel after placement
     - Cell area
   * - blockage at 50%
     - 58
     - 11 um²
   * - soft blockage
     - the same placement as with the cap
     -
   * - no blockage
     - 3,568
     - 400 um² (21% of the channel)

With the channel empty, the memories' pin registers moved up to 80 um away from their pins. The
channel is therefore left open, and each macro's pin cells (the registers and gates on its pin
nets) are held in an inclusive region 5.4 um wide beside its pins instead. With the first
synthesized netlist the channel holds 548 cells besides taps (58 um², 3% of the channel),
among them the 78 REF and 117 OBS pin cells.

The sample bus keeps its tracks without routing blockages. Its pins are spread evenly over the
west and east edges, bit for bit at the same height, so each bit can run straight across on M6
over the memories, where its 132 bits need about 5% of the tracks. No track is reserved for it,
and no run has looked at the bus's own routes yet.
