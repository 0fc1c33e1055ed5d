Lockstep bench of release 2.0
=============================

Release 2.0 must behave exactly like release 1.4 at every port in every cycle. The lockstep bench
(``tests/cases/lockstep/tb_lockstep.sv``) runs the two RTL copies side by side on the same inputs and clocks,
with ``core_clk`` at 678.1 ps and ``axi_clk`` rising on every second ``core_clk`` edge. The 1.4 copy is the copy
in ``build/eco4/src`` with every module renamed ``ref14_*`` by ``release2/prefix_modules.py``, so both copies can
be compiled together. The macro models and the clock-gate cell are shared, and each instance keeps its own
contents.

You run it with ``make r2-lockstep``. It builds the renamed copy, runs every phase and seed of ``LOCKSTEP_RUNS``
against ``build/release2/src`` and writes the logs and ``results.txt`` to ``build/release2/lockstep/runs``. A run
passes only when the simulator exits with 0 and the last line of its log is ``LOCKSTEP PASS``. The target fails
unless every run passes. ``make r2-lockstep-faults`` runs the same list on the three faulty copies below.

What is compared
----------------

Every output port of the two copies is compared with ``!==`` at each rising and each falling edge of
``core_clk``. At a rising edge the values are those before the edge, and at a falling edge those after it. Inputs
and resets change three quarters of a cycle after a rising edge, so every value that a port holds in a cycle of
either clock is compared, including the drop of an output when a reset asserts. A bit that is X in one copy and
known in the other is a mismatch, and X in both copies counts as equal.

A mismatch is reported when it starts on its port, with the time, the ``core_clk`` and ``axi_clk`` cycle, the
edge, the port, both values and the last AXI read and write address. The first ten are printed. The run stops
200 cycles after the first mismatch and ends with ``$error`` and ``LOCKSTEP FAIL``. The plusargs ``+report=N`` and
``+stop_after=CYCLES`` raise both limits for a closer look.

The bench drives the inputs and follows only the outputs of 1.4. It polls ``STATUS`` for the done bits and reads
data from the 1.4 copy, so a fault in 2.0 cannot change the stimulus. A step that does not get the answer that 1.4
should give (a done bit that never comes, an OKAY where SLVERR is planned, a planned bin that is not in
``OBS_BIN``) is a bench error, and a bench error fails the run.

Start state
-----------

The memories are not cleared by any reset, so their start contents must be the same in both copies. A small
module bound into every instance of the three macro models fills all words at time 0 from the seed and the
instance path below the copy's top (``u_ref.u_macro``, for example). Both copies therefore hold the same random
words in the same macro, and a read of a word that was never written returns a known value rather than X. This
was chosen over reading only written words because random AXI traffic reads every window before anything is
written. If a 2.0 patch renames a macro's instance path, the two copies get different words there, and a read of
a never-written word will then show as a mismatch.

Registers without a reset start as X in both copies. Their X values compare as equal, so a difference that stays
inside an X is not seen. Between 78 and 2,639 of the 0.17 to 8.3 million port compares of a run had an X in both
copies.

Phases
------

Each run is one phase with one seed, passed as ``+phase=NAME +seed=N``. A run starts with both resets held for
16 cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
   * - ``workload``
     - Two iterations of taps, ``CAPTURE`` (random chain, ``ALIGN`` up to 40 and then up to 1023), ``TABLE_PASS``,
       reads of all seven words of all 128 bins, a full ``TABLE`` write, ``CORRELATE``, reads of all lane results,
       32 random ``REF``, ``RES``, ``OBS`` and ``OBS_BIN`` reads and the registers. Random samples, 80% ready,
       20% of valids delayed
   * - ``same_bin``
     - Three captures and table passes, with the bins in runs of 1 to 40 samples, alternating between two bins,
       and one bin in every third sample, each followed by reads of every bin
   * - ``axi_traffic``
     - 3,000 transfers on every register and window, taps and lanes 0 to 7, bin word 7, aligned and unaligned
       addresses, partial strobes, random and unmapped addresses, commands of one or several bits, reads and
       writes presented in the same cycle, and accesses while commands run. Ready and valid delays change every
       500 transfers, and the valids of chains other than the captured one drop at random
   * - ``auto_table``
     - Two captures with ``AUTO_TABLE`` set, a tap and ``CAPTURE_CONFIG`` written during the capture, a
       ``COMMAND`` write while busy, then reads of every bin and the registers
   * - ``capture_error``
     - A drop of the chain's valid, a drop of ``obs_valid``, both in one cycle (with ``AUTO_TABLE`` set) and a
       legal drop after the reference window, each followed by the registers and a few window reads
   * - ``resets``
     - Background traffic, with a command started 1 to 2,500 cycles before about two thirds of the resets. 18 resets a run: the core
       reset alone, the AXI reset alone and both together, 12 at the minimum length of 8 ``core_clk`` cycles
       (4 ``axi_clk`` cycles) and 6 of 9 to 40 cycles, each with an AXI access presented in the first cycle after
       it ends
   * - ``pass_boundary``
     - Directed captures with a planned ``OBS_BIN`` sequence (checked by reading it back), each with two
       ``TABLE_PASS`` commands and reads of every bin, and a ``TABLE_PASS`` presented in the first cycle after a
       core reset of 8 cycles ends, followed by reads of every bin. The cases are listed under
       `Pass boundaries`_

Pass boundaries
---------------

The first four cases are those that were planned: a second ``TABLE_PASS`` on the same capture whose first bin
equals the last, second-to-last, third-to-last or fourth-to-last bin of the pass before, with no bin read between
the passes. They did not catch the forwarding fault below. A probe of the bin pipeline in the 1.4 copy showed why.
Between samples the pipeline's address stages carry ``read_bin``, the bin field (bits 11 to 5) of the last AXI
address, so when a pass starts they hold 0, the field of the ``COMMAND`` address, and nothing of the pass before.

Eight cases were therefore added. In the first four, bin k (k = 0 to 3) of the capture is 0 and no other of the
first and last eight bins is. In the other four, bin k is a random bin b, and a read of bin b, refused with
SLVERR while busy, is presented in the same cycle as the ``TABLE_PASS`` write. Its address reaches the pipeline
before the first sample, which then finds b in its select and data stages and 0 in the two after them. Each case
reads every bin after both passes.

Four copies of 2.0 with one forwarding compare qualified by the valid of the stage before its own were run
through ``pass_boundary`` with seed 1 and no stop after the first mismatch. Only the first is kept as a fault.

.. list-table::
   :header-rows: 1

   * - Compare qualified one stage early
     - Cases that failed
   * - distance 1 (``match_select`` with ``address_valid``)
     - bin 0 = 0, bin 0 = b
   * - distance 2 (``match_data`` with ``select_valid``)
     - bin 1 = 0, bin 1 = b
   * - distance 3 (``match_sum`` with ``data_valid``)
     - bin 2 = 0, bin 2 = b
   * - distance 4 (``match_write`` with ``sum_valid``)
     - bin 3 = 0, bin 3 = b

None of the four failed the four planned late-bin cases, or the pass after the core reset.

Result on the 2.0 copy
----------------------

The 2.0 copy has no patch yet and equals 1.4. ``make r2-lockstep`` on commit 47c8cc9 passed all 27 runs in
29.5 s of wall time, with one simulation thread and one build thread a run (29.1 s summed over the runs)::

    r2-lockstep: 27 of 27 runs passed in 29082 ms, logs in build/release2/lockstep/runs

.. list-table::
   :header-rows: 1

   * - Phase
     - Seeds
     - ``core_clk`` cycles a run
     - Transfers a run
     - Time a run
   * - ``workload``
     - 1 to 4
     - 52,951 to 54,041
     - 2,828 to 2,867, all OKAY
     - 0.7 to 1.2 s
   * - ``same_bin``
     - 1 to 3
     - 50,597 to 50,645
     - 3,017 to 3,029, all OKAY
     - 0.9 to 1.2 s
   * - ``axi_traffic``
     - 1 to 5
     - 47,289 to 54,325
     - 3,256 to 3,323, of them 1,780 to 2,000 SLVERR and 394 to 434 DECERR
     - 0.9 to 1.3 s
   * - ``auto_table``
     - 1 to 3
     - 33,831 to 33,871
     - 2,028 to 2,034, 2 SLVERR
     - 0.6 to 1.1 s
   * - ``capture_error``
     - 1 to 3
     - 7,277 to 8,091
     - 247 to 258, all OKAY
     - 0.3 s
   * - ``resets``
     - 1 to 6
     - 23,363 to 28,503
     - 1,628 to 1,972, and 10 to 12 dropped by an AXI reset
     - 0.8 to 1.1 s
   * - ``pass_boundary``
     - 1 to 3
     - 345,843 to 345,991
     - 20,953 to 20,986, 8 SLVERR
     - 2.4 to 3.2 s

Faults
------

Each fault is a patch in ``release2/faults`` applied to a copy of the 2.0 sources in ``build/release2/faults``.
``make r2-lockstep-faults`` passes only if every copy fails at least one run with a mismatch and no run of any
copy breaks (a crash, a time-out or a bench error). On commit 47c8cc9 it passed in 49.6 s::

    r2-lockstep-faults: forward_qualifier caught by pass_boundary:1 pass_boundary:2 pass_boundary:3
    r2-lockstep-faults: the bench failed on every fault

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Runs that failed
     - First mismatch
   * - ``lane_stage``
     - Every lane registers its multiplier output once more, valids unchanged
     - 24 of 27, every run but ``capture_error``, which runs no pass
     - ``workload`` seed 1, cycle 4379, ``s_axi_rdata`` on the read of bin 0 word 0 after the first table pass,
       1.4 ``ffa8ad37``, 2.0 ``598b1f``
   * - ``read_late``
     - ``RVALID``, ``RRESP`` and ``RDATA`` of every read one ``axi_clk`` cycle later
     - 27 of 27
     - ``workload`` seed 1, cycle 221, the first ``STATUS`` read: ``s_axi_rdata`` 1.4 ``1``, 2.0 ``xxxxxxxx``
       and ``s_axi_rvalid`` 1.4 ``1``, 2.0 ``0`` at the same edge
   * - ``forward_qualifier``
     - ``match_select`` in ``u_bin`` qualified by ``address_valid`` instead of ``select_valid``
     - ``pass_boundary`` seeds 1, 2 and 3
     - ``pass_boundary`` seed 1, cycle 80673, the read of bin 0 word 0 in the case bin 0 = 0:
       ``s_axi_rdata`` 1.4 ``fff07148``, 2.0 ``xxxxxxxx``

With seed 3 the forwarding fault failed earlier, at cycle 25617 in the second planned late-bin case, because the
random first bin of that capture was 0. No random phase failed on it in these 24 runs.

Open points
-----------

- X in both copies counts as a match, so a register without a reset that differs only while it is X is not seen.
- Resets assert and release only at the drive point of a cycle, never close to a clock edge.
- ``scan_en`` is held at 0 and ``scan_in`` is random, so the scan path is not exercised.
- The runs were made while the 2.0 copy equalled 1.4. They must be repeated once a 2.0 patch is in, and a patch to
  ``lane.sv``, ``axi_slave.sv`` or ``bin_accumulate.sv`` can stop a fault patch from applying, which fails
  ``make r2-lockstep-faults``.
- ``release2/prefix_modules.py`` refuses an RTL tree with a compiler directive or a module declared twice, and
  both refusals were seen on small bad inputs. An instance written in a form that its pattern does not match would
  keep its name and bind to the 2.0 module without any error, because the simulator only warns when a module is
  declared twice and takes the last one. With the present RTL it renames all 20 declarations and 42 instances and
  leaves only the three macro models and the clock-gate cell unprefixed.
