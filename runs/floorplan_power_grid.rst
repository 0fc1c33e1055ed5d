Power grid density
==================

The grid runs from the M1 and M2 rails through M5 and M6 straps to M7 straps, which are the
block's supply pins. The platform's pitches (M5 and M6 at 5.4 um, here with M7 at 10.8 um) were
first tried, and the static drop was estimated on the first synthesized netlist after the stock
clock tree and routing steps.

The estimate used the slow corner, an activity of 0.1 on every net, and the macros at 3 mW
(2048x39) and 1.5 mW (regfile, TABLE) each. The feed points sit on every M7 strap at a fixed
pitch along it, because the chip's M8 pitch is not stated yet. The logic drew 96 to 124 mW,
depending on the run.

.. list-table:: Worst drop on VDD, feed points every 21.6 um
   :header-rows: 1

   * - M5
     - M6
     - M7
     - Drop
   * - 0.12 um at 5.4
     - 0.288 um at 5.4
     - 0.544 um at 10.8
     - 5.7%
   * - 0.12 um at 2.7
     - 0.288 um at 5.4
     - 0.544 um at 10.8
     - 4.7%
   * - 0.12 um at 2.7
     - 0.288 um at 2.7
     - 0.544 um at 10.8
     - 3.6%
   * - 0.12 um at 2.7
     - 0.288 um at 2.7
     - 0.544 um at 5.4
     - 2.7%
   * - 0.216 um at 2.7
     - 0.288 um at 2.7
     - 0.544 um at 5.4
     - 2.5% (kept)

The drop on the kept grid depends mostly on the feed pitch:

.. list-table::
   :header-rows: 1

   * - Feed pitch along M7
     - VDD
     - VSS
   * - 10.8 um
     - 1.63%
     - 1.74%
   * - 21.6 um
     - 2.45%
     - 2.26%
   * - 43.2 um
     - 8.07%
     - 7.92%

The limit is 3%, so the chip's feed points must stand no more than about 25 um apart along
each M7 pin. The estimate is not sign-off's: its workload activity and extracted parasitics may
move it either way. The kept grid routed with no marker, and every supply shape passed
check_power_grid. V6 cuts between M6 and M7 are spaced with a cut pitch of 0.078 um. That
spacing rule is seen only at sign-off, and no run has checked it yet.
