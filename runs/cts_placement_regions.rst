Clock tree and the placement regions
====================================

The floorplan holds the sample bus registers in bands at the west and east edges, and each macro's
pin cells in a band beside its pins, by inclusive regions. The first clock tree on the placed
seven-lane netlist (the stock tree step with BUFx12f cells and the macros taken off the clock)
brought the west band's registers up to 34 ps after the mean arrival at the fast corner, and trees
with other settings up to 48 ps. These are the stage 1 registers of the sample bus, port
registers whose budgets count from the mean.

The tree drove the whole west band from buffers at its two ends. One net ran 167 um down the band
unbuffered, and its leaves spanned 63 um each::

    clknet_2_2_0_core_clk   BUFx12f  at  12.7 170.1  bbox 10x167  fast  94.3 ps
    clknet_4_2__f_core_clk  BUFx12f  at   5.3   3.5  bbox 3x1     fast 147.8 ps
    clknet_leaf_8_core_clk  BUFx12f  at   4.7   3.2  bbox 2x63    fast 160.5 ps

The legalizer keeps every cell that is not in a region's group out of that region, whether the
region is inclusive or not. A buffer inserted at (5.0, 80.0) um in the band was legalized to
(5.5, 3.5) um, below the lowest stage 1 region. The tree's buffers could therefore stand only in
the corners of the band, and in none of the macros' pin bands, which cover the channel between REF
and OBS.

Tree settings did not cure this. CTS_BUF_DISTANCE of 30 to 70 um, CTS_CLUSTER_DIAMETER of 20 um
and CTS_CLUSTER_SIZE of 16 left the latest registers 37 to 133 ps behind the mean. Delaying every
other branch of the tree by the lateness (27 buffers) left the port leaves that had been only a
little late 20 to 40 ps early instead, and was dropped.

The clock tree hook now drops the regions and their groups before the tree is built. The placed
cells keep their places, because later legalizing moves only cells that overlap. The figures are
from the tree step on the same placement, with placement parasitics and before timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Regions kept
     - Regions dropped
   * - core_clk skew that the tree step reports
     - 57.6 ps
     - 28.4 ps
   * - largest clock slew at a register
     - 129.2 ps
     - 40.2 ps
   * - core_clk arrival at FF, mean (min to max)
     - 124.3 (114.4 to 158.0) ps
     - 122.9 (116.3 to 140.2) ps
   * - port registers, furthest from the mean at FF
     - 33.7 ps
     - 17.3 ps
   * - port registers, furthest from the mean at SS
     - 30.1 ps
     - 22.2 ps

On the routed layout sign-off found the port registers within 10.6 ps of the mean, against a limit
of 40.7 ps (``route_first_layout``).

The place stage's own repairs legalize in the same way, so its buffers are kept out of the bands
too. That stage was not changed here, and its effect on the bands was not measured.
