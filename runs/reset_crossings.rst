Releases 1.5, 2.2 and 3.0: the reset crossings
===============================================

A reading of the frozen RTL found three ways in which a reset asserted alone reached the other clock domain, or an
output port, between clock edges. Release 1.5 repairs them as a functional ECO on the routed 1.4, release 2.2 as
the same ECO on the routed 2.1, and release 3.0 carries the repair in its RTL and was built again.

Cause
-----

A reset synchronizer asserts its output at once, at any point of a cycle. That is harmless where the same reset
clears every flip-flop that takes a decision on it, because the reset holds for its minimum length. Three signals
went further:

- ``u_axi_reset_sync`` (``axi_clk``) reached ``register_file`` (``core_clk``) in ``reset_any``, which gates the
  decisions of ``state``, ``register_pending``, the taps and more, none of which the AXI reset clears. A pin that
  falls inside the spread of arrival times before an edge splits them: ``state`` takes WAIT while
  ``register_pending`` takes 0, and the register file waits for ever.
- ``u_axi_core_reset_sync`` reached the AXI slave's ``state``, readies, valids and codes, which it does not clear.
  The slave could take a write with ``write_ready`` while ``state`` stayed IDLE, and take a second write for one
  response.
- The readies and ``tx_out_valid`` were gated combinationally by synchronizer outputs, so they fell between the
  edges at which the AXI master and the sample bus's receiver, which keep running, sample them.

Fix
---

``eco/eco5/rtl.patch`` on the 1.4 copy:

- ``core_rst_n`` keeps its ``axi_clk`` synchronizer, and the block's core reset, ``core_reset``, is the register
  after it, now clocked by ``axi_clk``. Every ``axi_clk`` edge is a ``core_clk`` edge, so every unit, the register
  file and the slave take a core reset at one edge, and the readies, which it gates, change only at ``axi_clk``
  edges. The ``core_clk`` synchronizer clears only the sample pipe, whose stage 2 register now drives
  ``tx_out_valid``.
- The register file takes the AXI reset from a new ``core_clk`` register, ``axi_reset_core``.
- ``table_apply`` finishes a table write that the register file issued at the edge at which the slave answers it
  with OKAY, even when the core reset asserts at that edge.

A first version left ``core_reset`` on ``core_clk`` and gave the slave and the register file a second register on
``axi_clk`` after it. A review of that version (the design review, X4) worked a ``CAPTURE`` write through it: the
register file, still out of reset, accepted the write one cycle after the core had taken the reset, the sequencer
dropped the command, and the slave answered OKAY, where 1.4 answers SLVERR. With the whole block on one register
an OKAY means that the core did the transfer before its reset. The first version's ECO runs below are kept in
the table for the figures they gave.

The tests are in ``runs/eco5_reset_edges.rst``: a new unit bench ``tb_reset_edges``, which fails on 1.4 and passes
on 1.5, the unit benches and the locked bench with 1.5's patches of their reset checks, and mutants.

The ECO
-------

``scripts/eco_patch.py`` writes the patch from 1.5's synthesized netlist and the routed start, as for 1.1, with
what this patch needs:

- the new ``axi_reset_core`` takes the AXI reset's loads in the register file by moving them (``--branch``),
  rather than by copying every cone behind it;
- the two spares that made 1.4's automatic table pass take the names of their registers (``--alias``);
- changed output ports take their new cone at their port buffer's input;
- a register whose clock root changes, ``core_reset``, is listed, and ``eco/eco5/eco.tcl`` moves it to the nearest
  leaf of the ``axi_clk`` tree, closes its ``core_clk`` chain over it, and stitches it into an ``axi_clk`` chain.

::

    eco_patch: 0 new registers, 50 changed register inputs, 7 changed output ports
    eco_patch: core_reset$_DFF_P_ moves to the clock axi_clk
    eco_patch: 77 gates and 1 registers to add, 60 inputs to move, 0 registers to remove, 111 start nets reused, 4 through an inverter

The changed inputs are the AXI slave's registers that the core reset reaches (``read_word`` alone is 32 of them,
behind 41 AO32 gates), the four stage 2 valids, ``macro_enable`` and ``macro_write`` of ``table_apply`` and the D
input of ``core_reset``. The ports are ``tx_out_valid[3:0]`` and the three readies. 1.1's patch, written again
by the new script, is byte for byte the old one, so 1.1 to 1.4 are not rebuilt.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Flow's timer after the repair (SS setup, FF hold)
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - 1.5, first version
     - 12 gates, 2 registers, 71 inputs moved, 2 registers removed
     - +5.5 ps, +5.4 ps (start +5.5 ps, +5.1 ps)
     - 15, 13, 2, 0
     - 51
   * - 1.5, new cones on three input ports' own nets
     - 77 gates, 1 register, 60 inputs moved, ``core_reset`` to ``axi_clk``
     - +5.5 ps, +9.2 ps
     - 119, 99, 133, 0
     - 520
   * - 1.5
     - the same
     - +5.5 ps, +5.4 ps
     - 79, 96, 2, 0
     - 216
   * - 2.2, first version, 1.5's margins
     - 12 gates, 2 registers, 255 inputs moved
     - -150.6 ps on ``axi_clk``, +15.3 ps (start -4.0 ps, +7.5 ps)
     - 608, 23, 871, 10
     - 3,984
   * - 2.2, first version, 2.2's margins
     - 12 gates, 2 registers, 95 inputs moved
     - -4.0 ps, +7.5 ps
     - 16, 14, 2, 0
     - 58
   * - 2.2, new cones on three input ports' own nets
     - 75 gates, 1 register, 60 inputs moved, ``core_reset`` to ``axi_clk``
     - -4.0 ps, +7.5 ps
     - 76, 82, 11, 1
     - 226
   * - 2.2
     - the same
     - -4.0 ps, +7.5 ps
     - 76, 79, 11, 1
     - 229

The flow's timer reads setup below sign-off on the 2.x layouts: 2.1's start reads -4.0 ps where
``signoff_1474_eco1`` read +4.2 ps, and ``bin_loop`` +22.3 ps against +32.8 ps. With 1.5's margins the repair
of 2.2's first run went through the 519 endpoints of the start under 5 ps, and the new register drove 242 pins of
one net. Two of its figures were also wrong: the start's constraints named the removed synchronizer's clock pin
as the reference of the AXI port delays, so the ``axi_clk`` figures lost their reference. 2.2 now repairs only
what the patch makes worse than -5 ps in the flow's timer (the smallest gap that 2.1's record measured is 5.4 ps),
the branches move whole buffer branches where every load below moves, and the final repair keeps the synchronizer.

The patch's index left out every net whose signal a port also carries, so the new cones of the AXI slave took
``s_axi_arvalid``, ``s_axi_awvalid`` and ``s_axi_wvalid`` from the ports' own nets. In 1.5 the patched layout then
missed setup by up to 199.3 ps at 412 ``core_clk`` endpoints, and the repair resized 133 cells, most of them input
and hold buffers. Sign-off's electrical check failed 2.2's layout on the three ports, which met logic with no
buffer between. The port buffer's output now comes first in the index, the ECO script never takes a port's own
net, and the final runs need almost no repair.

Sign-off
--------

The recorded runs on the work tree at commit e09c4e1 gave SIGNOFF PASS with 30 checks at every level, and every
own check passed or stayed open as listed. Scan shift passes through all 16 chains of each routed netlist, the
four-state check passes on each, and the equivalence checker proves each equal to its RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``signoff_eco4``)
     - 1.5 (``signoff_eco5``)
     - 2.1 (``signoff_1474_eco1``)
     - 2.2 (``signoff_1474_eco2``)
     - first 3.0 (``signoff_wide``)
     - 3.0 (``signoff_wide_resets``)
   * - setup at SS, hold at FF
     - +13.7 ps, +5.7 ps
     - +13.9 ps, +5.8 ps
     - +4.2 ps, +5.6 ps
     - +4.2 ps, +6.1 ps
     - +10.0 ps, +6.4 ps
     - +5.8 ps, +8.2 ps
   * - ``bin_loop`` at SS
     - +45.9 ps
     - +45.9 ps
     - +32.8 ps
     - +32.8 ps
     - +34.6 ps
     - +40.3 ps
   * - power, clock network
     - 23.01 mW, 1.47 mW
     - 23.01 mW, 1.47 mW
     - 25.27 mW, 1.846 mW
     - 25.29 mW, 1.846 mW
     - 24.27 mW, 1.735 mW
     - 24.28 mW, 1.705 mW
   * - clock slew, port registers
     - 36.5 ps, 12.7 ps
     - 36.5 ps, 12.7 ps
     - 30.0 ps, 8.0 ps
     - 30.0 ps, 8.0 ps
     - 57.1 ps, 15.2 ps
     - 58.3 ps, 20.2 ps
   * - spare coverage, worst site
     - 39.66 um (listed)
     - 39.66 um (listed)
     - 38.31 um (listed)
     - 38.31 um (listed)
     - 19.84 um
     - 20.12 um (listed)
   * - scan chains (longest)
     - 368
     - 367 (chain 0: 88)
     - 353
     - 354 (chain 0: 88)
     - not listed
     - 402

The ECOs leave 1.5 and 2.2 with the figures of their starts. The rebuilt 3.0 has 4.2 ps less setup, 1.2 ps less
clock slew to spare and 5.0 ps more spread at the port registers than the first 3.0, all within their limits,
and its spare coverage now misses by 0.12 um: the clusters were placed before the clock tree up to 1.52 um from
their lattice places, and 25 sites around (145.5, 57.6) um lie up to 20.12 um from cluster c16. It was listed then,
and a later layout mends it (``runs/release3_spares.rst``).

Release 3.0
-----------

3.0's copy now starts from 1.5's, so its RTL carries the repair, and the flow built it again from synthesis. Its
outline is unchanged, 196.992 x 152.820 um. Its lockstep bench compares it with 1.5, whose reset behaviour it
shares.

Review of the final repair
--------------------------

A second reading of the final repair, with short RTL simulations of core resets at 96 points of a cycle, AXI
resets, both resets together at their minimum lengths and every kind of transfer, found no fault in the RTL: every
handshake was answered once, a TABLE write was stored exactly when it was answered OKAY, and no command taken
inside a reset was answered OKAY. It found three faults of the documents, now mended (the design review, X8 to
X10): 1.4 leaves a core reset two or three ``core_clk`` cycles before 1.5, a capture cut off by a core reset
writes one sample more where the first ``core_clk`` edge after the pin is not an ``axi_clk`` edge, and the sample
bus takes and leaves the reset on its own synchronizer.

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 8e3fdf2 rebuilt the three layouts from its files alone, each equal to its digest:
``make eco5-release-compare`` (1.0 to 1.4 again equal to their digests on the way, then 1.5),
``make r2-route`` and ``make r22-release-compare`` (2.0, 2.1, then 2.2), and ``make r3-recovery`` and
``make r3-release-compare``. The three ran side by side with 4 threads each, and 1.5's chain took the longest,
39 minutes. CI passed on a clean clone of commit 09bf607 in 23 min 32 s with the checks of 1.5; the commits
after it change only documents.

What was not checked
--------------------

- The mean time between failures of the registers that sample an asynchronous assertion (``axi_reset_core`` and
  ``core_reset``, one each, as ``core_reset`` was in 1.4) was not computed.
- RTL simulation has no delays, so it cannot show flip-flops of one decision splitting. The edge assertions of
  ``tb_reset_edges`` show that no reset reaches another domain between edges, which is the condition for the split.
