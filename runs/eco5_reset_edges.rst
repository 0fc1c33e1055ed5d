Release 1.5: resets at clock edges
==================================

Release 1.5 (``eco/eco5/rtl.patch`` on the 1.4 copy) hands the core reset to the AXI slave and the register file
from one ``axi_clk`` register, gives the register file the AXI reset through a ``core_clk`` register, and takes
``tx_out_valid`` from a stage-2 register that the synchronized core reset clears. In 1.4 the readies and
``tx_out_valid`` were gated by synchronizer outputs that assert as soon as a pin falls, and the slave and the
register file took resets that change between clock edges. Every run named here was made in the work tree at
commit c6148af.

The bench
---------

``eco/eco5/unit.patch`` adds ``tb/unit/tb_reset_edges.sv`` to the copy, and ``make eco5-unit`` runs it after the
six other unit benches. It drives the top with both clocks rising together, ``core_clk`` at 0.814 ns and
``axi_clk`` at twice that, and keeps ``bready``, ``rready`` and every ``tx_in_valid`` bit high.

.. list-table::
   :header-rows: 1

   * - Part
     - Stimulus
     - Checks
   * - Core reset with the readies high
     - ``core_rst_n`` falls alone at 10, 30, 45, 55, 70 and 90% of the ``axi_clk`` cycle in which the slave holds
       its readies for a write of ``TAP[0]``, a write of ``TABLE`` or a read of ``TAP[1]``, and is held for 8 and
       for 20 ``core_clk`` cycles (36 cases)
     - The readies are high when the pin falls. ``TAP[0]`` reads its reset value after a write taken before the
       release. A ``TABLE`` write answered SLVERR leaves the entry and one answered OKAY changes it. A read
       answered SLVERR returns 0, and one answered OKAY returns the value from before the reset. A transfer taken
       after the release must be answered OKAY, and a later write and read of ``TAP[2]`` must work.
   * - Core reset after the handshake
     - The same for the ``TABLE`` write and the read, 1.10 to 3.69 ``axi_clk`` cycles after the readies rose, held
       for 8 cycles (16 cases)
     - As above, and the ``TABLE`` writes must be answered both OKAY and SLVERR in the sweep
   * - Core reset against ``tx_out_valid``
     - ``core_rst_n`` falls at the same six points of the ``core_clk`` cycle, held for 8 and for 20 cycles
     - ``tx_out_valid`` is 4'hF when the pin falls, 0 after the first ``core_clk`` edge and after every edge of the
       reset, and 4'hF again within 8 edges of the release
   * - AXI reset in a register write
     - ``axi_rst_n`` falls alone 0.10 to 5.65 ``axi_clk`` cycles after a write of ``TAP[3]`` is presented, in 16
       steps, and is held for 4 cycles
     - ``INFO`` is answered, and ``TAP[3]`` holds its old or its new value (the new one if the write was answered
       before the reset)
   * - Whole run
     - Every part above
     - Each ``aw``, ``w`` and ``ar`` handshake gets exactly one answer, counted at each ``axi_clk`` edge. The
       readies and ``u_axi_slave.core_reset`` change only at ``axi_clk`` rising edges, and ``tx_out_valid``,
       ``u_register_file.axi_reset`` and ``u_register_file.rst`` only at ``core_clk`` rising edges. The readies
       may still drop at once on the AXI reset. Each of the seven signals must change at least once.

Results on 1.4 and 1.5
----------------------

The bench of the 1.5 copy was run on the 1.4 RTL with
``make unit RTL_LIST=build/eco4/src/rtl/files.f UNIT_BENCH_DIR=build/eco5/src/tb/unit UNIT_DIR=build/eco5/unit_1_4
UNIT_BENCHES=tb_reset_edges``, and on 1.5 with ``make eco5-unit``. On 1.4 it fails on the edge assertion alone.
The answers and what they leave behind are right on both releases, because 1.4 drops its readies before the
handshake and takes the transfer after the release.

::

    ERROR cycle 33: u_axi_slave.core_reset changed to 1 at 26.618 ns, 0.163 ns after the last axi_clk edge
    ERROR cycle 33: tx_out_valid changed to 0 at 26.618 ns, 0.163 ns after the last core_clk edge
    ERROR cycle 33: s_axi_awready changed to 0 at 26.618 ns, 0.163 ns after the last axi_clk edge
    ERROR cycle 233: s_axi_arready changed to 0 at 189.418 ns, 0.163 ns after the last axi_clk edge
    ERROR cycle 5072: u_register_file.axi_reset changed to 1 at 4128.396 ns, 0.195 ns after the last core_clk edge
    ERROR: build/eco5/src/tb/unit/tb_reset_edges.sv:584: UNIT FAIL: 204 of 675 checks failed
    unit: tb_reset_edges FAILED with status 1 in 269 ms, see build/eco5/unit_1_4/tb_reset_edges.log

On 1.5 the same bench ends with ``UNIT PASS: 675 checks``, and ``make eco5-unit`` prints
``unit: all 7 benches passed``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` between ``axi_clk`` edges
     - 24, 24 and 12 changes
     - none of 306, 306 and 316
   * - ``tx_out_valid`` between ``core_clk`` edges
     - 64 of 130 changes
     - none of 130
   * - ``u_axi_slave.core_reset`` between ``axi_clk`` edges
     - 64 of 130 changes
     - none of 130
   * - ``u_register_file.axi_reset`` between ``core_clk`` edges
     - 16 of 34 changes
     - none of 34
   * - ``u_register_file.rst`` between ``core_clk`` edges
     - none of 130
     - none of 130
   * - Transfers with the readies high when the pin falls
     - 36 taken after the release, all OKAY
     - 36 taken before the release, all SLVERR
   * - ``TABLE`` writes with the reset after the handshake
     - 2 OKAY, 6 SLVERR
     - 6 OKAY, 2 SLVERR
   * - Handshakes answered exactly once, effects of each answer
     - pass
     - pass
   * - Verdict
     - ``UNIT FAIL: 204 of 675 checks failed``
     - ``UNIT PASS: 675 checks``

The bench was also seen to fail on four faulty copies of the 1.5 RTL outside the repository. A slave that answers
a transfer a second time after a core reset gave ``2 write answers for 1 writes``. A slave that answers OKAY when
the core reset cut a transfer off gave ``TABLE after a write answered OKAY: read of 2000 gave 01350a02 with 00``.
A slave that never answers a write in the core reset gave ``write to 0100 not answered``. The register file on
the ``core_clk`` reset register, as before 1.5, gave ``TABLE after a write answered OKAY: read of 21bc gave
02580a5f with 00``. A stage-2 valid register without its reset failed both ``tb_reset_edges``
(``tx_out_valid f after edge 1 of the core reset``) and ``tb_capture``.

The changed unit check
----------------------

``make eco5-unit`` failed ``tb_capture`` with ``tx_out_valid during the core reset`` at cycle 1 before the patch.
The check wanted the valids low at the first falling edge after power-up. The pin is low from time zero without a
falling edge, so the synchronizer asserts only at the first rising edge, and the stage-2 register keeps its
unknown start value until the second. At that first falling edge the check now fails only on a valid bit that is
high. Every later cycle of a reset still needs all four valids low. The changed check passes on 1.4 and 1.5, and
fails at the reset during a capture on the copy without the stage-2 reset.

Existing tests on 1.5
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco5-unit``
     - Passed, 7 benches (73,104 checks in ``tb_capture``, 1,155 in ``tb_axi_regs``, 2,983 in ``tb_top_smoke``,
       675 in ``tb_reset_edges``)
   * - ``make eco5-mutants`` (``build/eco5/signoff_mutants``)
     - ``SIGNOFF FAIL``. lock and design passed. bench failed 3 of 15 runs, and coverage and mutants ended in
       ERROR because the bench must pass on the RTL first, so no mutant was judged
   * - ``make eco5-xcheck``
     - ``XCHECK PASS`` on the RTL and on the synthesized netlist, 12,688 cycles judged, no unknown control output

The three failing runs of the locked bench are ``resets`` (20 errors), ``error_info_access`` (12) and
``auto_table_resets`` (17). Each check encodes the behaviour of 1.4, and the locked bench is left unchanged.

::

    ERROR cycle 67125: tx_out_valid 1111 right after the core reset asserted
    ERROR cycle 198226: transfer taken while the core reset is asserted
    ERROR cycle 198226: transfer taken at the first edge after a reset release
    ERROR cycle 198232: TABLE write taken after the core reset answered SLVERR
    ERROR cycle 198352: TABLE write taken in cycle 198342, core reset in cycle 198344, answered OKAY
    ERROR cycle 198370: TABLE[65] after a core reset at offset 5 (2104) reads 08c10020, expected 00a20384

The first line is a check an eighth of a ``core_clk`` period after the pin falls, where 1.5 keeps the valids until
the next edge. It is the only failure of ``error_info_access`` and ``auto_table_resets``. The three lines after it
come from the core reset sweep of ``resets``, in which 1.5 takes a transfer at the ``axi_clk`` edge after the pin
falls and answers it SLVERR. The last two lines come from a write taken two cycles before the pin fell and
answered OKAY more than a cycle after it, which 1.5 allows and stores. The bench's model then expected the old
entry.

What was not checked
--------------------

- RTL simulation has no delays, so it cannot show flip-flops of one decision splitting when a reset changes close
  to an edge. Only the edge assertion stands for that.
- ``u_sample_pipe.rst`` is the core synchronizer output, which still asserts between ``core_clk`` edges. It is not
  on the edge assertion, so the four stage-2 valids could split at an edge with real delays. No run checks that.
- ``tb_axi_regs`` wires the slave and the register file with the resets of the 1.4 top, so it runs no 1.5
  integration. A copy wired as in the 1.5 top, run outside the repository, failed ``readies not low right after the
  core reset asserted``, ``ready during a reset`` and ``step 9: OKAY but TABLE holds 01bc0501`` with its 1.4 model
  of ``table_apply``. The bench is not changed.
- The specification (section Resets) still gives the slave a synchronizer of ``core_rst_n`` on ``axi_clk``, and
  the interface description (section Resets) says that the slave takes no transfer during a core reset. 1.5 can
  take one at the ``axi_clk`` edge after the pin falls and answers it SLVERR.
- The core and AXI resets are not run together, the AXI reset is held for its minimum only, and the only
  transfers under a reset are ``TAP`` and ``TABLE`` accesses.
- No mutant of 1.5 was judged by sign-off, because its bench fails.
