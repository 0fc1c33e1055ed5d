Release 1.5: resets at clock edges
==================================

Release 1.5 (``eco/eco5/rtl.patch`` on the 1.4 copy) hands the core reset to the AXI slave and the register file
from one ``axi_clk`` register, gives the register file the AXI reset through a ``core_clk`` register, and takes
``tx_out_valid`` from a stage-2 register that the synchronized core reset clears. In 1.4 the readies and
``tx_out_valid`` were gated by synchronizer outputs that assert as soon as a pin falls, and the slave and the
register file took resets that change between clock edges. Every run named here was made in the work tree at
commit 6bb99c9.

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

The 1.5 bench patch
-------------------

``eco/eco5/bench.patch`` (commit e3a16fc) changes the checks of the locked bench that encode 1.4's asynchronous
resets, in the copy of 1.5 only. The copy applies it after the 1.1 and 1.4 bench patches. Release 1.4 keeps the
locked bench, and only the unpatched bench runs on the 1.4 copy. The bench finds the edge at which the slave
takes the core reset from the ``core_clk`` edges that sample ``core_rst_n``: the first one that samples it low,
then the first ``axi_clk`` edge after that. In the table this is the slave's edge.

.. list-table::
   :header-rows: 1

   * - File and check
     - Rule of 1.4
     - Rule of 1.5
   * - ``tb/axi_lite_master.sv``, handshakes in a core reset
     - No handshake while ``core_rst_n`` is low
     - Handshakes while ``core_rst_n`` is low only up to and including the slave's edge, each answered SLVERR
   * - ``tb/axi_lite_master.sv``, first edge after a release
     - No handshake at an edge whose previous sample had a reset asserted
     - The same on a release. A handshake inside the core reset is judged by the row above
   * - ``tb/dpd_tests.sv``, ``core_reset_sweep``
     - An OKAY taken by the master up to the cycle after the pin's is stored, and a transfer taken before the pin's
       cycle and answered later gets SLVERR
     - An answer presented up to and at the slave's edge must be OKAY (stored, or the ``REF`` word returned). A
       transfer taken up to that edge and answered later must be SLVERR (not stored, data 0). One taken after it
       must be OKAY. The ``TABLE`` read after each step is kept
   * - ``tb/sample_source.sv``, ``run_reset_check``
     - ``tx_out_valid`` is 0 an eighth of a period after the pin falls
     - ``tx_out_valid`` is 0 just after the first ``core_clk`` edge that samples the pin low, and changes only at
       ``core_clk`` rising edges while the bench checks

The sweep also fails if the slave's edge that the bench found is not one or two cycles after the pin's cycle. It
takes the answer's edge as the ``axi_clk`` edge before the one at which the master took it, which holds because
the sweep keeps ``bready`` and ``rready`` high.

``tb/unit/tb_axi_regs.sv`` in ``eco/eco5/unit.patch`` (commit 77cd3ed) is now wired as the 1.5 top. One
``axi_clk`` register of the ``core_clk`` core reset drives the slave and the register file, a ``core_clk``
register of the AXI reset drives the register file, and its model of ``table_apply`` stores a ``TABLE`` write
through a core reset. Three checks failed on that wiring and were changed to the slave's edge (see the commit
message). The readies must be low 0.1 ns after that edge, a ready at a sample before a later edge of the reset
fails, and an OKAY for a write taken up to that edge and answered after it fails.

Runs on 1.5
~~~~~~~~~~~

The runs were made in the work tree with the patches of commits e3a16fc and 77cd3ed. The bench was also
simulated directly with Verilator, with seed 1 and ``core_clk`` at 0.8138 ns, and all 11 runs ended with
``BENCH PASS``. In ``resets`` the sweeps printed::

    [cycle 198916] TABLE write sweep: 16 OKAY, 4 SLVERR
    [cycle 199454] REF read sweep: 12 OKAY, 8 SLVERR

The sweeps reach both sides of the slave's edge. Writes at offsets 5 and 6 and reads at offsets 11 and 12 are
answered at that edge, and were answered OKAY, the writes stored and the reads with their word. The write at offset
5 gave the two ``TABLE`` failures of the locked bench. Writes at offsets 1 and 2 and reads at offsets 1 and 6 are
taken at that edge, and were answered SLVERR.

.. list-table::
   :header-rows: 1

   * - Target
     - Before the patches
     - With the patches
   * - ``make eco5-unit``
     - 7 benches passed, ``tb_axi_regs`` with the 1.4 wiring
     - 7 benches passed, ``tb_axi_regs`` with the 1.5 wiring and 1,157 checks
   * - ``make eco5-mutants``, bench
     - 12 of 15 items
     - 15 of 15 items, all 11 runs ``BENCH PASS``, iteration 6,206 cycles
   * - ``make eco5-mutants``, coverage
     - ERROR, bench failed
     - 847 of 847 lines and 305 of 305 branches
   * - ``make eco5-mutants``, mutants
     - ERROR, bench failed
     - 28 of 30 caught (93.3%), 18 of 20 in control logic (90%), one more proved equivalent
   * - ``make eco5-mutants``, verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF PARTIAL``, the five checks asked for passed
   * - ``make eco5-xcheck``
     - ``XCHECK PASS``
     - ``XCHECK PASS`` on the RTL and on the synthesized netlist, 12,688 cycles judged, no unknown control output

The netlist of ``make eco5-xcheck`` was not synthesized again, because the RTL of 1.5 is unchanged and the
synthesis target found its inputs' hash unchanged.

The survivors are 0, 16, 95 and 98. Numbers 0, 16 and 98 are the replay gate's enable, the table gate's test enable
and ``table_pass_start``, which 1.4's draw also left (there as 0, 15 and 98). Number 95, a mutant of control logic,
is new to the list. It inverts the reset value of ``u_bin.read_valid`` (``bin_accumulate.sv``, line 368), so the bin
unit sets ``read_valid`` during a core reset. By reasoning, no port changes. ``read_valid`` rises at the second
``core_clk`` edge of the reset at the earliest, so the register file can act on it at the third edge at the
earliest, which is the slave's edge or later. An answer that the register file gives at the slave's edge reaches the
slave only after it has taken the reset, and after that edge the register file is in reset, so the slave still
answers SLVERR. At the release the bin unit leaves its reset before the register file does, and ``read_valid`` falls
at the first edge after that. A trial on a scratch copy that read ``BIN`` words in place of ``REF`` in the core
reset sweep gave the same answers with and without the mutant. It was not proved, and it stays listed as survived.

Faulty copies
~~~~~~~~~~~~~

Each copy below is the 1.5 copy with one change, made outside the repository. The patched bench ran
``resets``, ``error_info_access`` and ``auto_table_resets`` on each, simulated directly with Verilator.

.. list-table::
   :header-rows: 1

   * - Change to 1.5
     - Result
   * - ``table_apply`` as in 1.4, so a write answered OKAY at the slave's edge is cut off
     - ``resets`` 3 errors, ``TABLE[65] after a core reset at offset 5 (2104) reads 00a20384, expected 08c10020``
   * - Readies gated by the slave's core reset registered once more, one ``axi_clk`` edge late
     - ``resets`` 13 errors, first ``transfer taken while the core reset is asserted, later than cycle 198188``
   * - A write cut off by the core reset answered OKAY
     - ``resets`` 7 errors, ``write taken in the core reset answered OKAY`` and ``TABLE write taken in cycle
       198226, slave reset in cycle 198226, answered OKAY``
   * - A read cut off by the core reset answered with the register file's code
     - ``resets`` 12 errors, ``read taken in the core reset answered OKAY`` and ``REF read taken in cycle 199074,
       slave reset in cycle 199074, answered OKAY data 00000000``
   * - Slave on the ``core_clk`` register of the core reset, one ``axi_clk`` edge early
     - ``resets`` 13 errors, ``TABLE write answered in cycle 198292, slave reset in cycle 198292, answered SLVERR``
   * - Register file on a core reset one ``axi_clk`` edge later than the slave
     - ``resets`` 2 errors, ``TABLE[39] after a core reset at offset 3 (209c) reads 0e920851, expected 009c0358``
   * - Slave on a ``core_clk`` register of the pin, taking requests during the core reset
     - ``resets`` 14 errors, 2 of them ``transfer taken at the first edge after a reset release``
   * - Stage-2 valids cleared by the registered core reset, one ``core_clk`` edge late
     - 20, 20 and 20 errors, ``tx_out_valid 1111 right after the first core_clk edge of the core reset``
   * - ``tx_out_valid`` gated by the synchronizer output as in 1.4
     - 20, 12 and 17 errors, ``tx_out_valid changed to 0000 at 54639.953 ns, between core_clk edges``

The first seven copies pass ``error_info_access`` and ``auto_table_resets``.

``tb_axi_regs`` failed with its model of ``table_apply`` as in 1.4 (``step 9: OKAY but TABLE holds 01bc0501`` and
three more steps), on the copy with the late readies (``readies not low right after the slave took the core reset``
and ``ready during a reset``, 3 each) and on the copy that answers a cut-off write OKAY (``step 1: OKAY for a write
taken up to the slave's core reset edge and answered after it``, 6 steps). The copy that answers a cut-off read OKAY
fails an unchanged check (``bin read before the reset``). The copy that takes requests during the core reset passes
it. The other copies change only the top or ``table_apply``, which this bench does not instantiate, and pass it.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The patched bench was not run on the 1.4 copy. 1.4 is checked by the unpatched bench.
- Only lock, design, bench, coverage and mutants of the sign-off were run. ``tb_reset_edges`` is unchanged.
- The bench reads ``core_rst_n`` at each sample point, before the edge at which a handshake completes. Every drive
  point of the bench is a quarter period away from an edge, so the pin does not change in between. Nothing checks
  that.
- RTL simulation has no delays, so the setup and hold window of the interface's definition of the first edge is
  not modelled.
- That a transfer taken at the slave's edge has no effect is checked only for ``TABLE`` writes in the sweep, and
  for ``TAP`` in ``tb_reset_edges``.
- ``tb_axi_regs`` still leaves out a reset in the last half ``core_clk`` cycle before an ``axi_clk`` edge (every
  fourth step), although 1.5 defines that case. It has no check of the first edge after a release, and no check
  that an answer presented at or before the slave's edge is OKAY. The main bench's sweep has the last one.
- The sections above that say ``tb_axi_regs`` is unchanged and that no mutant of 1.5 was judged describe the runs
  at commit 6bb99c9.

The core reset register on axi_clk
----------------------------------

In the current 1.5, ``core_reset`` is a register of ``axi_clk`` fed by the ``axi_clk`` synchronizer of
``core_rst_n``. The units, the register file and the AXI slave all take it, so they enter the core reset together at
the first ``axi_clk`` edge that samples ``core_rst_n`` low. That edge comes 0 to 2 ``core_clk`` cycles after the pin
falls. The sample pipe keeps the ``core_clk`` synchronizer, so ``tx_out_valid`` still falls at the first
``core_clk`` edge that samples the pin low, and the register file keeps its ``core_clk`` register of the AXI reset.

For the current 1.5 this section replaces the description of the RTL at the top of this record, the rule for the
slave's edge and the wiring of ``tb_axi_regs`` in section The 1.5 bench patch, and the figures, survivors and faulty
copies in its subsections. Those parts describe the first version, in which the units took the core reset at the
first ``core_clk`` edge and the slave and the register file one ``axi_clk`` register later.

Changes to the benches
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tb/axi_lite_master.sv`` (bench patch)
     - The slave's edge is found at the ``axi_clk`` edges, as the first one that samples ``core_rst_n`` low. A
       handshake while the pin is low is allowed only at that edge. At the sample two cycles after it, a transfer
       that is open and not yet answered is marked as cut off, and every cut-off transfer must be answered SLVERR,
       in every run
   * - ``tb/dpd_tests.sv``, ``core_reset_sweep``
     - The edge that the bench found must end the pin's cycle or the next one. The rules on the answers stay. An
       answer presented up to and at the edge must be OKAY, and a ``TABLE`` write so answered is stored. A transfer
       taken up to the edge and answered after it must be SLVERR and have no effect
   * - ``tb/README.rst`` of the copy
     - The rows on the core reset, the handshakes, the responses and the ``resets`` run give the 1.5 rules
   * - ``tb/unit/tb_axi_regs.sv``
     - Wired as the new top. The readies must be low 0.1 ns after the slave's edge, a ready at a later sample of the
       reset fails, and the edge must come less than one ``axi_clk`` period after the pin falls. In the ``TABLE``
       write sweep, SLVERR for a write answered up to the edge fails, and the steps with the reset in the last half
       cycle before an ``axi_clk`` edge now run (40 steps instead of 30)
   * - ``tb/unit/tb_reset_edges.sv``
     - ``core_reset`` of the top joins the edge assertion at ``axi_clk`` edges. ``core_reset``,
       ``u_axi_slave.core_reset`` and ``u_register_file.rst`` must each rise exactly at the first ``axi_clk`` edge
       that samples the pin low after it falls. The rise at power-up is left out, because the pin is low from time
       zero and the synchronizer asserts only at the first edge

Results
~~~~~~~

The runs were made in the work tree with the patches of commit a552d1a. The column Before has the patches of commit
3274669 on the same RTL. The runs of the locked bench marked direct were simulated outside sign-off, with seed 1 and
``core_clk`` at 0.8138 ns.

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After
   * - ``make eco5-unit``
     - 7 benches passed, ``tb_axi_regs`` with the first version's wiring (1,157 checks), ``tb_reset_edges`` 675
       checks
     - 7 benches passed, ``tb_axi_regs`` 1,187 checks, ``tb_reset_edges`` 679 checks
   * - Locked bench, 11 runs, direct
     - 10 passed, ``resets`` failed with 5 errors
     - 11 passed
   * - ``make eco5-mutants``, bench
     - not run
     - 15 of 15 items, all 11 runs ``BENCH PASS``, iteration 6,206 cycles
   * - ``make eco5-mutants``, coverage
     - not run
     - 845 of 845 lines and 305 of 305 branches
   * - ``make eco5-mutants``, mutants
     - not run
     - 28 of 30 caught (93.3%), 19 of 20 in control logic (95%), one more in each draw proved equivalent
   * - ``make eco5-mutants``, verdict
     - not run
     - ``SIGNOFF PARTIAL``, the five checks asked for passed
   * - ``make eco5-xcheck``
     - not run
     - ``XCHECK PASS`` on the RTL and on the synthesized netlist, 12,688 cycles judged, no unknown control output

The five errors before came from the sweep, in which the bench placed the slave's edge one ``axi_clk`` edge late::

    ERROR cycle 198326: TABLE write answered in cycle 198320, slave reset in cycle 198320, answered SLVERR
    ERROR cycle 199310: REF[1809] read answered SLVERR 00000000 in cycle 199304, slave reset in 199304, expected f7eeef84

With the patches the sweeps of ``resets`` print the lines below, directly and in sign-off. In ``tb_reset_edges`` the
three core resets rose 59 times each, all at the edge, and ``core_reset`` changed 120 times, all at ``axi_clk``
edges. The synthesized netlist of ``make eco5-xcheck`` was made again from the new RTL.

::

    [cycle 198968] TABLE write sweep: 16 OKAY, 4 SLVERR
    [cycle 199540] REF read sweep: 13 OKAY, 7 SLVERR

The survivors are 0, 15 and 98, which are the replay gate's enable, the table gate's test enable and
``table_pass_start``, the three that 1.4's draw also left. Number 95, which survived on the first version, inverts the
reset value of ``u_bin.read_valid``, and sign-off now proves it equivalent.

Faulty copies
~~~~~~~~~~~~~

Each copy is the patched 1.5 copy with one change, made outside the repository. Where the change is in the top,
``tb_axi_regs`` got the same change in its own wiring. Each copy ran ``tb_axi_regs``, ``tb_reset_edges`` and the
runs ``resets``, ``error_info_access`` and ``auto_table_resets`` of the locked bench, direct. The last two runs
passed on every copy.

.. list-table::
   :header-rows: 1

   * - Change
     - ``tb_axi_regs``
     - ``tb_reset_edges``
     - ``resets``
   * - First version, ``core_reset`` on ``core_clk`` and an ``axi_clk`` register after it for the slave and the
       register file
     - 8 of 1,187 failed, with ``readies not low right after the slave took the core reset`` and ``ready during a
       reset`` (3 each), ``OKAY for a write taken up to the slave's core reset edge and answered after it`` (steps
       9 and 10)
     - 161 of 679 failed. ``core_reset`` changed 65 of 130 times between ``axi_clk`` edges, and each of the three
       resets rose away from the edge 32 of 64 times
     - 9 errors, among them ``transfer taken while the core reset is asserted, later than cycle 198238``, ``write
       cut off by the core reset in cycle 198358 answered OKAY`` (taken in cycle 198356) and ``TABLE write taken in
       cycle 198356, slave reset in cycle 198358, answered OKAY``
   * - Slave on the synchronizer output, as in 1.4
     - watchdog after ``write to 2018 timed out``
     - 191 of 679 failed. The readies and ``u_axi_slave.core_reset`` changed between edges, and the slave's reset
       rose before the edge 64 of 64 times
     - 13 errors, ``TABLE write answered in cycle 198354, slave reset in cycle 198354, answered SLVERR`` (4) and the
       same for ``REF`` reads (7)
   * - Slave on a ``core_clk`` register of the core synchronizer
     - 6 of 1,186 failed, with ``SLVERR for a write answered up to the slave's core reset edge`` (4), ``SLVERR but TABLE
       changed`` (2)
     - 128 of 679 failed, as above for the slave, 32 of 64 rises
     - 6 errors, ``TABLE write answered in cycle 198334, slave reset in cycle 198334, answered SLVERR``
   * - Register file on a further ``axi_clk`` register, one edge late
     - 4 of 1,187 failed, with ``SLVERR but TABLE changed``
     - 62 of 679 failed. ``u_register_file.rst`` rose one ``axi_clk`` edge late 59 of 59 times, and ``TABLE after a
       write answered SLVERR`` (3)
     - 2 errors, a ``TABLE`` entry with the new value after SLVERR
   * - Units on a ``core_clk`` register of the core synchronizer, slave and register file as in 1.5
     - passed
     - 97 of 679 failed. ``core_reset`` changed 65 of 130 times between ``axi_clk`` edges and rose before the edge
       32 of 64 times
     - passed
   * - Bench copies that place the slave's edge one ``axi_clk`` edge late
     - 48 of 1,187 failed, with ``step 0: core reset at 9197.2 ns taken by the slave at 9200.5 ns`` (40), ``SLVERR for a
       write answered up to the slave's core reset edge`` (8)
     - passed (its own finding of the edge is unchanged)
     - 20 errors, ``bench found the slave's core reset edge in cycle 198212 for a pin low in cycle 198209`` (16)

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The copy with the units on a ``core_clk`` register is the case of a ``CAPTURE`` write that the register file
  answers OKAY after the sequencer has taken the core reset. Only the edge assertion and the rise check of
  ``tb_reset_edges`` catch it. No run checks that a command answered OKAY was started before the reset.
- The benches take the slave's edge as the first ``axi_clk`` edge that samples the pin low. A pulse shorter than
  one ``axi_clk`` period, which the synchronizer still catches, would not fit that rule, and no run applies one.
- In ``tb_reset_edges`` 5 of the 64 core resets fall while ``core_reset`` is still high from the one before, so they
  have no rise to check.
- The monitor's rule for cut-off transfers failed on the first version's copy only, the one copy whose slave answers
  a cut-off transfer OKAY.
- ``make r22-mutants`` and ``make r3-mutants`` were not run, although 2.2 and 3.0 copy the 1.5 sources and so these
  patches. The 11 runs of the locked bench on each copy were simulated directly (2.2 at 0.6781 ns) and passed, and
  ``tb_axi_regs``, ``tb_reset_edges`` and ``tb_top_smoke`` passed on the 2.2 copy. ``tb_axi_regs`` does not build on
  the 3.0 copy, which has no ``sram_2048x39``, with these patches or with the earlier ones.
- The patched bench was not run on 1.4.
