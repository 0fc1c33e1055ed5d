Bin loop select fan-out
=======================

After placement the bin_loop group's worst path at SS started at the loop's select register, which drove all 132
mux selects of the three 40-bit sums and the count::

    u_bin.loop_select$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)        49.9
    rebuffer2576/Y (BUFx3_ASAP7_75t_SL)                     110.5
    rebuffer2578/Y (BUFx2_ASAP7_75t_R)                      227.3
    ...
    u_bin.loop_sum_count[11]$_DFF_P_/D                      687.1
                                                   slack     62.2

The two buffers cost 177 ps inside the one-cycle loop. The RTL now registers the select once for each sum, so
that each copy drives 40 or 12 selects.

.. list-table::
   :header-rows: 1

   * - Figure
     - One select
     - Four selects
   * - bin_loop setup slack at SS, placed
     - +62.2 ps
     - +74.2 ps
   * - core_clk setup slack at SS, placed
     - +14.8 ps
     - +23.2 ps
   * - cells at synthesis
     - 30,755
     - 30,997

The worst bin_loop path now ends at the 12-bit hit count, which synthesis builds as a ripple of AND gates. The
loop needs 30 ps after routing with propagated clocks, which was not yet measured.
