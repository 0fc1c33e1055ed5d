Release 1.1: the capture error report as a functional ECO
==========================================================

Release 1.1 adds ``CAPTURE_ERROR_INFO`` at 0x0014 to the routed layout of release 1.0 without rebuilding it. The
RTL change is ``eco/eco1/rtl.patch``, applied to a copy of the sources in ``build/eco1/src/`` and synthesized on its
own. ``make eco1-route`` then compares the rebuilt 1.0 layout with the committed digest of the release, writes
the patch with ``scripts/eco_patch.py``, and runs ``eco/eco1/eco.tcl`` on the released routed database into the
flow's variant ``eco1``, whose finishing stage writes the final database, DEF, netlist and GDS.

Size of the patch
-----------------

The patch's own logic is 14 flip-flops in the register file (two stream bits and a 12-bit cycle), a 12-bit cycle
count and two stream flags in ``capture``, and the decode flip-flop of 0x0014: 29 registers. The patched copy
synthesizes to 31,192 cells against the release's 30,917 (sign-off counts 31,185 against 30,910), but synthesis
restructures the register file and more around the change, so that difference is not the patch.

The ECO compares each register's next state in the patched netlist with the routed start's, and copies the cone
of every register that the new flip-flops reach or whose next state differs. The next state of a register that
the decode of 0x0014 reaches changes in states that the design never enters (the decode flags of two registers
set at once), and the equivalence checks compare next states in every state, so those registers are patched too:
236 register inputs in the register file (the answer, the response code and toggle, the transfer state, the
commands, ``STATUS``, the interrupt enables, ``CAPTURE_CONFIG`` and the 168 tap bits). Their cones are copied from
the patched netlist down to the first net that the start already has.

::

    eco_patch: 29 new registers, 236 changed register inputs
    eco_patch: 34512 distinct signals among 37314 start nets indexed
    eco_patch: round 1: 588 gates to add, 896 matches to decide
    eco_patch: solver: 870 of 896 matches proved, 26 refuted, 0 undecided
    eco_patch: 588 gates and 29 registers to add, 236 register inputs to move, 650 start nets reused, 8 through an inverter

So the patch is 617 cells (588 gates, 238 of them AO32 for the tap and enable muxes, and the 29 registers), and
it connects 1,272 nets. The patch's own logic, the 29 new registers and the 107 gates of their input cones, is
136 cells; the read mux row of 0x0014 lies in the copied answer cones. The goals of ``dpd_adapt_eco1`` are derived from these figures: at most 679 cells added
and 679 removed (the patch and a tenth more for the repair), 10 moved, and 2,544 nets rerouted (twice the patch's).

Scope of the patch
------------------

The change itself needs 29 flip-flops, but the ECO replaced the input cones of 236 register inputs, the 168 tap
bits among them. The patched RTL added 0x0014 as one more item of the register file's address case, and synthesis
built the write enables of every register from the decode flags of that case. With one more item it shared the
terms differently, so the next states of those registers now differ from the release in states where two decode
flags are set at once. The design never enters such a state, but the equivalence checks compare next states in
every state, so each of those cones had to be copied to keep the layout equal to its synthesized netlist. The
layout is correct and signed off, and release 1.1 stays as released, but the patch is about 20 times larger than
the change and moved 2,202 nets.

A later functional patch keeps the old registers' next states unchanged in every state by keeping the change out
of their logic in the RTL. A new address gets a compare of its own, which only the new registers, the read data
multiplexer and the response code read, in place of a new item in the shared address case. Before the layout is
touched, the patch script's list of changed register inputs (``build/eco1/patch.log`` for this release) must then
name only those registers. A longer list means that synthesis merged the change into shared decode logic, and the
RTL change is rewritten before any ECO is run.

Result
------

.. list-table:: ``signoff_eco1`` (whole sign-off of ``dpd_adapt_eco1`` in the work tree at commit 85e4037, recorded) and ``release_1_0``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added / removed / resized / moved
     -
     - 617 / 551 / 13 / 1
   * - nets rerouted (sign-off's count)
     -
     - 2,202
   * - setup slack at SS
     - +21.2 ps
     - +19.7 ps
   * - hold slack at FF
     - +13.5 ps
     - +14.3 ps
   * - ``bin_loop`` setup slack at SS (own check)
     - +83.0 ps
     - +59.8 ps
   * - port registers from the mean arrival
     - 10.6 ps
     - 9.9 ps
   * - clock slew
     - 22.3 ps
     - 25.8 ps
   * - placed cells, utilization
     - 35,333, 56.3%
     - 35,399, 56.4%
   * - wire length
     - 277,438 um
     - 294,443 um
   * - power at SS
     - 23.90 mW
     - 23.94 mW

The ECO's own extraction, before and after (``build/eco1/eco.log``)::

    eco1: start  SS setup wns 15.8 tns 0.0 (0), FF hold wns 13.9 tns 0.0 (0), bin_loop SS setup wns 75.5 tns 0.0 (0)
    eco1: added 588 gates and 29 registers, moved 236 register inputs
    eco1: 531 inputs of new cells moved to a nearer net of the same signal
    eco1: removed 551 cells left without a load
    eco1: scan: 14 registers of u_capture follow u_register_file.align\[7\]$_DFFE_PP_, ahead of u_register_file.align\[1\]$_DFFE_PP_/SI
    eco1: scan: 15 registers of u_register_file follow u_register_file.tap_im\[4\]$_DFFE_PP_, ahead of u_register_file.tap_im\[3\]$_DFFE_PP_/SI
    eco1: 1402 nets routed again, 163 other nets rewired by the router, 0 router violations
    eco1: patched SS setup wns -64.0 tns -852.8 (32), FF hold wns 14.5 tns 0.0 (0), bin_loop SS setup wns 56.2 tns 0.0 (0)
    eco1: patched limit violations: slew 17, capacitance 0, fanout 0
    eco1: 1426 nets routed again, 102 other nets rewired by the router, 0 router violations
    eco1: repaired SS setup wns 7.7 tns 0.0 (0), FF hold wns 14.6 tns 0.0 (0), bin_loop SS setup wns 57.1 tns 0.0 (0)
    eco1: 617 cells added, 551 removed, 13 resized, 1 moved; 1426 nets rerouted, 102 others rewired

The first route missed setup by 64 ps on 32 ends, all behind new nets that the synthesized netlist leaves
unbuffered (the tap write enable reaches 168 muxes). One round of the stage's repair (``repair_design`` and
``repair_timing`` with the margins of 1.0's timing ECO) buffered and resized them, with every unchanged start cell
locked during legalization. The one moved cell is ``u_capture.state[0]``, which the repair widened from x1 to x2.
The new flip-flops take the clock leaves nearest to them: 14 on a leaf of the capture unit's gated clock, 12 and 3
on two leaves of ``core_clk``.

``make eco1-image`` draws the new cells on the final layout (``doc/images/eco1_cells.png``): the 588 gates in
green and the 29 registers in yellow, north of TABLE beside the register file and the capture unit's control.

.. image:: ../doc/images/eco1_cells.png

What failed on the way
----------------------

- The first patch matched nets only by random simulation from the shared registers (16,384 patterns, an eighth
  each at densities from 1/32 to 31/32). Sign-off's equivalence then found 189 registers whose next state differed
  from the patched netlist. One case: the patch reset term of ``irq_enable[1]`` had been matched to a start net
  that is ``core_reset`` or a rarely true decode, equal to ``core_reset`` in every pattern. Every match is now
  proved by the solver before it is used, which refuted 26 of 896, and equivalence passed.
- A first pattern set of 4,096 bits missed the change of ``response_code``, which shows only when none of twelve
  decode flags is set. Registers that a new flip-flop reaches are now patched without asking the patterns.
- The bin read registers lost 31 ps of ``bin_loop`` slack when a new read mux gate took its input from the
  register's output across the die. Each new input now takes the nearest net that carries its signal, which left
  ``bin_loop`` at +57.1 ps in the stage's extraction (+59.8 ps in the own check with sign-off's parasitics,
  against +83.0 ps in 1.0). The margin of 30 ps holds.
- The four-state bench expected DECERR at 0x0014; the patched copy's bench (``eco/eco1/xcheck.patch``) expects
  OKAY with 0 after reset and reads DECERR at 0x001C.

Not checked
-----------

- The matches rest on the solver, and registers whose next state did not change are found by the patterns alone.
  A change that the patterns miss leaves a register unpatched, which the equivalence checks then fail. They
  passed on this layout (sign-off's ``equiv`` and ``rtl``, and the equivalence checker against the patched RTL).
- The four-state check ran on the patched RTL and its synthesized netlist, as for 1.0, not on the ECO's routed
  netlist, when 1.1 was released. It now runs on the routed netlist as well (``make eco1-xcheck-routed``,
  ``runs/xcheck_routed.rst``). The scan shift runs on the routed netlist.
