Floorplan of release 2.0
========================

The outline of 2.0 is sized by the floorplan script of 1.0 from 2.0's own synthesized netlist, at 53% starting
utilization and at the least height that the upright 2048x39 memories and their halo allow. The synthesis of the
2.0 copy at 678.1 ps has 4,553 um² of standard cells, 112 um² more than 1.0's 4,441 um², so the core is one
placement step (0.864 um) wider than 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``signoff_outline_53``)
     - 2.0 (first synthesis at 678.1 ps)
   * - standard cells at the floorplan
     - 4,441 um²
     - 4,553 um²
   * - macros
     - 11,365 um²
     - 11,365 um²
   * - core
     - 177.552 x 167.940 um
     - 178.416 x 167.940 um
   * - die, with the 2.16 um margin
     - 181.872 x 172.260 um (31,329 um²)
     - 182.736 x 172.260 um (31,478 um²)
   * - utilization at the floorplan
     - 53.0%
     - 53.1%
   * - aspect ratio of the core
     - 1.057
     - 1.062

The pins keep 1.0's edges, order and spacing: 132 on the west edge and 132 on the east edge, 1.152 um apart, 40 on
the south edge, and 37 and 115 on the north edge. The west edge is the same as in 1.0, and the east and north pins
follow the wider die. REF, OBS, RES and TABLE keep 1.0's places, and the three bin register files stay against the
east edge, 0.864 um east of their 1.0 places. No macro was moved for the faster clock, because the placed and
routed timing met without it (``runs/release2_first_pass.rst``).

The macros' clock leads are those of 1.0, since a lead exists to meet the memories' 55 ps hold time at the fast
corner, which does not change with the period. The lead costs the memories' input paths the same picoseconds at
678.1 ps as at 813.8 ps, and those paths start at registers beside the pins. The routed 2.0 gives leads of 31.5 to
46.2 ps at FF.

The spare clusters follow the rules of 1.3 (eight rows, a 24 um pitch over the main area, one cluster a row in the
strips beside and between the capture memories), and the flow places them before the clock tree. They are created
once the placement regions of the sample bus stages and the memories' pin bands are dropped, since the legalizer
keeps every cell outside a region's group out of that region. Placed after the placement repair, with the regions
still in force, the cluster of the west strip ended 74 um from its place (``runs/release2_first_pass.rst``).

This outline is the one that the frozen RTL of 2.0 gives, because the RTL of 2.0 is that of 1.4 (the survey found
no class that needed an RTL change). The die area of 31,478 um² is what the locked limits take as 2.0's goal at
its RTL freeze.
