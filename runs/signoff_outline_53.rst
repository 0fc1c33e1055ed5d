Sign-off at the 53% outline
===========================

Two whole sign-off runs judged the routed layout of the 53% outline, each on a clean checkout with an empty build
folder. The first (commit e6b93bd, ``make signoff``, 17 minutes for the sign-off part) passed every check of the
command but ``record``, and one own check failed. The second (commit 21c4da0, ``make route``, the feed points and
``signoff run --record``) rebuilt the layout after the fix and gave SIGNOFF PASS. It wrote ``runs/signoff.csv``.

First run
---------

The record check compares the run's main figures with ``runs/signoff.csv``, which still held the 1.3:1 layout::

    FAIL  record       13 of 16 items passed, 0 s
            fail core_area_um2: 29818, recorded as 39089 (within 782)
            fail die_area_um2: 31329, recorded as 40830 (within 817)
            fail wire_length_um: 2.775e+05, recorded as 2.8349e+05 (within 5.67e+03)
    SIGNOFF FAIL dpd_adapt (not signed off): 28 passed; failed: record

Those figures moved as the new outline intends. The own memory clock check failed at SS, where OBS's clock led
its registers by 17.8 ps at the least, because the delay buffers in front of the memories' clock pins were LVT on
an SLVT tree. Every cell that the clock hooks add now takes the tree's flavour (``cts_slvt_tree``), and OBS then
led by 36.3 ps at SS and 34.6 ps at FF.

Second run
----------

::

    PASS  slack        42 of 42 items passed, 163 s
    PASS  clocks       16 of 16 items passed, 407 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock check compared the limits with the locked copy beside the checkout and passed, and the goals held the
iteration count to 6,206 cycles and the die to 31,329 um² (at most 31,400).

.. list-table:: Closure by class, sign-off's figures
   :header-rows: 1

   * - Class
     - Limit
     - First run (e6b93bd)
     - Second run (21c4da0)
   * - setup, func, SS
     - 0
     - +21.1 ps
     - +21.2 ps, ``u_adder_tree.side[4][1]`` to ``u_bin.cross_im_low[16]``
   * - hold, func and shift, FF
     - 0
     - +13.1 ps
     - +13.5 ps, ``tx_in_data[81]`` to ``u_sample_pipe.stage1_data[81]``
   * - setup, shift, SS
     - 0
     - +7.63 ns
     - +7.63 ns on register paths, +165.7 ps on the reset recovery
   * - ``bin_loop`` setup, SS (setup report of func at SS)
     - 30 ps
     - +80.7 ps
     - +83.0 ps, ``u_bin.loop_select_energy`` to ``u_bin.loop_sum_energy[35]``
   * - slew and capacitance, every mode and corner
     - Liberty's
     - 0 pins over
     - 0 pins over, worst slew 218 ps at SS against 320
   * - port registers from their clock's mean, core_clk / axi_clk
     - 40.7 / 81.4 ps
     - 8.4 / 0.9 ps
     - 10.6 / 1.0 ps (FF)
   * - clock slew at TT
     - 60 ps
     - 22.3 ps
     - 22.3 ps
   * - static drop at SS, VDD / VSS
     - 3%
     - 0.28% / 0.32%
     - 0.29% / 0.33% (2.09 mV)
   * - router markers, DRC beyond a stock block's, LVS
     - none
     - 0, pass, pass
     - 0, pass, pass
   * - power at SS, workload
     -
     - 23.89 mW
     - 23.90 mW, 15.04 mW of it in the memories

.. list-table:: Clock insertion, sign-off's mean arrival at the registers
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 190.2 ps
     - 145.2 ps
     - 121.9 ps
   * - ``axi_clk``
     - 190.1 ps
     - 146.9 ps
     - 124.6 ps

The clock skew is 17.0 ps. The own checks of the same layout are in ``release_1_0``. Sign-off judges the memories
by their typical-only timing with a 10% derate, so every figure that rests on them is an estimate.
