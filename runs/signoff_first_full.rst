First whole sign-off runs
=========================

``make signoff`` took the routed layout of commit 2c28424's RTL (30,910 synthesized cells) through the whole
sign-off command. The first run failed five checks::

    FAIL  structure    fail unread_input: 8 unread inputs ...: s_axi_wdata[12], s_axi_wdata[13], ...
    FAIL  gatesim      fail final/test=workload: ... BENCH FAIL, after: ERROR cycle 4: scan_out 919f
    ERROR power        error run: the workload test=workload fails on the final netlist: ... scan_out ffbf
    ERROR ir           (the same)
    ERROR record       runs/signoff.csv has no row for dpd_adapt

Gatesim, power and drop failed for one cause. The bench required ``scan_out`` to stay low, which holds for the
RTL, where the outputs are tied, but not for the final netlist, where the stitched chains drive them. The check
was wrong: ``scan_out`` has no meaning while ``scan_en`` is 0, and the scan shift simulation checks the chains.
It was removed, and the interface description says so. Write data bits 15:12 and 31:28 are read by no register,
as the register map intends, and are listed under ``[[allow]]`` with that reason.

The drop of that run, 0.30%, fed every M7 pin over its whole length. The second run takes the feed points that
the integration notes require of the chip, every 21.6 um along each M7 strap (336 for each supply).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 29 passed
   * - setup slack, SS, func
     - +21.2 ps
     - +21.2 ps
   * - hold slack, FF
     - +12.7 ps
     - +12.7 ps
   * - power at SS (workload)
     - not run
     - 23.77 mW, 15.04 mW of it in the memories
   * - static drop
     - not run
     - 0.33% (2.06 mV)
   * - port registers from the mean
     - 10.6 ps
     - 10.6 ps

The second run was made with ``--record`` and wrote ``runs/signoff.csv``. The own checks on the same layout
gave an SLVT share of 6.7%, bin_loop slack of +96.1 ps at SS on sign-off's parasitics, every memory clock
leading its registers by 33.6 ps or more at FF, and utilization of 43.0%, which misses the planned 53% and is
listed as pending. The scan shift simulation of the routed netlist passed on all 16 chains, the four-state
check passed on the RTL and the synthesized netlist, and the routed netlist was proved equal to the RTL.
``runs/signoff_excerpts.txt`` holds the verdict lines. Sign-off judges the memories by their typical-only
timing with a 10% derate, so every figure that rests on them is an estimate.

``make signoff`` was then run once from a fresh clone of commit fe21f47 into an empty build folder, with no
folder of locked limits beside it. It rebuilt synthesis, placement, the clock tree, routing and GDS and gave
SIGNOFF PASS with 29 checks passed (lock not applicable there), and the record check found every figure within
2% of ``runs/signoff.csv``. The own checks, the scan shift of the routed netlist, the four-state check, the
routed equivalence and the hand-off views all ran, with the same figures as above. It took 17 minutes 18
seconds.
