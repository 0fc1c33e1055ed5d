SLVT clock tree
===============

The first tree on the 53% outline had 221 ps of insertion at SS, against 228 ps on the 225 um core, although the
core is 48 um narrower. The clock path of a lane flip-flop shows why: eight levels from the pin, each of 23 to
37 ps at SS, and the smaller core took off only wire::

    18.6    18.6 ^ core_clk (in)
    33.0    51.7 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    35.6    87.2 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    23.5   110.7 ^ u_gate_replay.u_cell/GCLK (ICGx3_ASAP7_75t_SL)
    27.1   137.8 ^ clkbuf_0__05732_/Y (BUFx12f_ASAP7_75t_L)
    34.3   172.2 ^ clkbuf_2_2_0__05732_/Y (BUFx12f_ASAP7_75t_L)
    34.3   206.5 ^ clkbuf_4_5__f__05732_/Y (BUFx12f_ASAP7_75t_L)
    36.7   243.1 ^ clkbuf_leaf_43__05732_/Y (BUFx12f_ASAP7_75t_L)

The depth is set by the largest gated subtree, the replay gate with the lanes' 2,500 flip-flops at about 32 a
leaf. Two causes were tried on the same placement, each in a build folder of its own: the buffers' threshold
flavour, and the sinks a leaf (``CTS_CLUSTER_SIZE``), which sets the depth below each gate.

.. list-table:: Routed layouts of the same placement, figures of the flow's final report
   :header-rows: 1

   * - Tree
     - Insertion SS / FF
     - Skew SS / FF
     - Setup SS
     - Hold FF
     - BIN_XRE lead FF, tree stage
   * - LVT, stock clusters
     - 221.3 / 132.7 ps
     - 20.5 / 15.2 ps
     - +24.1 ps
     - +13.6 ps
     - 36.5 ps
   * - LVT, 50 sinks a leaf
     - 210.7 / 126.4 ps
     - 20.8 / 15.3 ps
     - +14.7 ps
     - +12.8 ps
     - 31.4 ps
   * - SLVT, stock clusters
     - 186.8 / 120.1 ps
     - 21.2 / 15.7 ps
     - +13.9 ps
     - +10.5 ps
     - 30.3 ps
   * - SLVT, 50 sinks a leaf
     - stopped in the tree hook
     -
     -
     -
     - 94.2 ps against 86.2 (30 ps lead)

Larger leaves took one level off only some branches and saved 11 ps. SLVT buffers saved 34 ps at SS, about 4 ps
at every level, for 261 SLVT cells (0.7% of the cells; the limit is 32%). The tree is SLVT now. The worst setup
slack moves by about 10 ps from run to run with the datapath's placement and repair, on paths inside
``bin_accumulate`` and the lanes, so the setup column does not rank the trees.

BIN_XRE, at the bottom of the east stack, is the memory farthest from the clock pins. With the faster tree its
registers are clocked earlier, and repeaters from the clock pin's own net reached 89.7 ps at FF against a target
of 80.0 ps for the 40 ps lead. The hook now accepts a lead of 30 ps, which still covers the 25 ps of hold at the
memory's inputs, where 40 ps is out of reach, and prints the nearest miss::

    cts: u_bin_u_xre_u_macro reached 89.7 ps at best, below core_clk with 4 buffers, against a target of 80.0
    cts: macro u_bin.u_xre.u_macro clocked at 89.7 ps, 30.3 ahead of 57 registers, below core_clk, 4 buffers

Hold repair covers the rest of the spread of BIN_XRE's registers.

The first whole sign-off run on the SLVT tree (``signoff_outline_53``) failed the own memory clock check at SS,
while FF passed::

    u_obs.u_macro/clk: clock at 169.6 ps, 77 feeding flip-flops at 187.5 to 196.9 ps, lead 23.0 ps (designed 40), least 17.8 ps
    fail: u_obs.u_macro/clk leads its earliest feeding flip-flop by 17.8 ps (at least 25)

The memories' leads are tuned at FF, and the delay buffers in front of a memory's clock pin were still LVT. LVT
cells slow down more from FF to SS than the SLVT tree, so the lead that was 30.7 ps at FF shrank to 23.0 ps at
SS. The ``axi_clk`` delay buffers had the same cause: ``axi_clk`` was 9 ps later than ``core_clk`` at SS after
being matched at FF. Every cell that the clock hooks add now takes the tree's flavour.

.. list-table:: Own clock check (``make check-clock-lead``), on sign-off's parasitics before and the layout's own extraction after
   :header-rows: 1

   * - Figure
     - LVT delay cells
     - SLVT delay cells
   * - OBS lead, FF / SS
     - 30.7 / 23.0 ps
     - 34.6 / 36.3 ps
   * - BIN_XRE lead (wclk), FF / SS
     - 36.8 / 61.8 ps
     - 37.2 / 62.1 ps
   * - insertion ``core_clk`` / ``axi_clk``, FF
     - 121.9 / 127.0 ps
     - 121.9 / 124.6 ps
   * - insertion ``core_clk`` / ``axi_clk``, SS
     - 190.1 / 199.3 ps
     - 190.1 / 190.1 ps
