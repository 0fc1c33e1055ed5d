Lockstep bench of release 3.0
=============================

The lockstep bench of 2.0 runs the renamed 1.4 copy beside the 3.0 copy and compares every output port in every
cycle (``make r3-lockstep``, ``release3/lockstep.mk``). Beside the 27 runs of 2.0 it has two phases of its own.
``row_edges`` reads every slot of the first and last rows of REF, OBS (sample and bin words) and RES through the
memory window, each in the first cycle that ``BUSY`` allows after a capture and after ``CORRELATE``, and runs an
automatic table pass and a third pass whose first reads follow the last writes as closely as 1.4's schedule
allows. ``early_end`` ends a capture by a core reset and by a dropped valid in each of the eight slot cycles, at
``ALIGN`` 0 (seeds 1 to 8, each also with a core reset in that slot cycle of a second pass) and at ``ALIGN`` 13
(seeds 9 to 16), and follows each end with reads of every sample and an iteration on that capture.

A monitor bound into the 3.0 copy follows 1.4's commands and writes. It marks the rows that an early end left
half collected and the bins, lane results and RES rows computed from them, skips and counts only the AXI reads
of marked words, checks every row written whole against 1.4 and every other row against a snapshot of 3.0's
macros taken at the start of the capture or pass.

Results
-------

The run of commit 0e54c8d on 4 threads, two runs at a time:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - Result
   * - 3.0
     - 47
     - 47 passed in 30.7 s of wall time
   * - slot select one off (``slot_select``)
     - 47
     - 47 failed on a mismatch, none broken; first in ``workload:1`` at cycle 4361, ``s_axi_rdata`` of bin 0
   * - row read one cycle early (``read_early``)
     - 47
     - 44 failed on a mismatch, none broken; the three ``capture_error`` runs run no pass
   * - write of the last row dropped (``last_row_write``)
     - 47
     - 47 failed on a mismatch, none broken; first a contents check of REF row 255
   * - write of a half-collected row (``partial_row_write``)
     - 47
     - 29 failed on a mismatch, none broken; only runs with an early end outside slot 7 can show it

The automatic table pass reads OBS row 0 two cycles after the capture wrote row 255, and the third pass reads
RES row 0 nine cycles after the second pass wrote its last row, each exactly as 1.4 reads. No read of 1.4 falls
on the edge right after a last write, so no case can put a read there::

    rows: OBS row 0 read by the pass 2 cycles after row 255 was written (1.4: 2)
    rows: REF row 0 read by the pass 13 cycles after row 255 was written (1.4: 13)

The ``early_end`` runs skipped 772 to 1,367 reads each, of which 193 to 580 differed from 1.4. An end in slot 7
leaves no half-collected row, and its run skipped none. Random early ends in ``resets`` and ``axi_traffic``
gave 1 to 44 skips, and every other run skipped none.

Weaknesses
----------

- The copy with the row read one cycle early prefetches every row one edge before 1.4 reads slot 0, so it fails
  at the start of every pass. Because 1.4 never reads right after a last write, no run tests a read that meets a
  write on the same edge.
- A result stays skipped until it is computed again from clean rows, not until the next capture that completes,
  since bin sums from a marked capture stay in the regfiles until the next table pass.
- Bins are marked within eight samples of a marked row, a window taken from the seven lanes, not proved. Lane
  results are skipped whole after any marked input, so in those iterations the lanes are compared only through
  the cycles of their ports.
- The fault patches apply to ``row_buffer`` as of commit a6fef50. If that file changes, a patch that no longer
  applies makes ``make r3-lockstep-faults`` fail.

Baseline 1.5
------------

The sections above record the runs with 1.4 as the baseline. The bench now compares the 3.0 copy with a renamed
copy of 1.5, which takes its core reset from a register on ``axi_clk``. Every unit then takes the reset at the
first ``axi_clk`` edge that samples ``core_rst_n`` low, where 1.4 took it at the first ``core_clk`` edge. With
this baseline and the bench of commit e09c4e1, ``make r3-lockstep`` passed 34 of 47 runs. Twelve ``early_end``
runs (all but seeds 8, 14, 15 and 16) and ``resets`` seed 6 broke on bench errors::

    lockstep: BENCH ERROR at 857.345 ns, core cycle 1053: the baseline last wrote sample 906, planned 905
    lockstep: BENCH ERROR at 356345.797 ns, core cycle 437771: the baseline last wrote RES sample 489, planned 488
    lockstep: BENCH ERROR at 24181.091 ns, core cycle 29706: capture done with the baseline's last writes at -1 and -1

The ``early_end`` runs timed each core reset from the baseline's writes with fixed leads, three samples of a
capture and two of a second pass still written after ``core_rst_n`` falls. These hold for 1.4 only. On 1.5 a fall
behind an even edge (the bench counts ``axi_clk`` edges as even) waits one more ``core_clk`` cycle for its
``axi_clk`` edge, so one more sample is written. The phase now starts with two captures and two second passes
ended by a core reset, one behind an even and one behind an odd edge, and plans every later reset from the leads
that it measured there:

.. list-table::
   :header-rows: 1

   * - Baseline
     - Capture, even and odd edge
     - Second pass, even and odd edge
   * - 1.4 (``early_end`` seeds 1 to 16 on the 2.0 copy, run by hand)
     - 3 and 3
     - 2 and 2
   * - 1.5 (``make r3-lockstep``)
     - 4 and 3
     - 3 and 2

On 1.5 a capture can end only after every second sample for a given t0, so the bench moves t0 by one cycle where
the planned sample cannot be the last. A second pass cannot be moved, because it starts at a fixed phase of
``axi_clk``. In every run its sample 0 was written at an even edge, so on 1.5 it can end only after an odd RES
sample, in slot cycle 1, 3, 5 or 7. Seeds 1, 3, 5 and 7 therefore end the pass one sample later than planned, and
say so::

    lockstep: 357048.483 ns, core cycle 438634: early_end: no core reset of the baseline ends the second pass at RES sample 680, so it ends at 681 (slot 1)

``resets`` seed 6 is a different hazard. The background traffic started a capture three edges after the one
before completed (edges 29702 and 29705), before the monitor checked that capture's rows at edge 29706. The
bench clears its record of the last writes when a capture starts, so the check read -1. The monitor now follows
the baseline's writes itself and clears them once a capture's or pass's rows are checked. A capture that starts
before that check takes its snapshot of 3.0's rows right after it, which is at most three edges after its start
and well before its first row is written. This happened once in the 47 runs.

Results with baseline 1.5
-------------------------

The runs of commit 1d25594 with ``THREADS=3``, one run at a time. The 1.4 column is the run of commit 0e54c8d
above.

.. list-table::
   :header-rows: 1

   * - Copy
     - Baseline 1.4
     - Baseline 1.5, bench of e09c4e1
     - Baseline 1.5, bench of 1d25594
   * - 3.0
     - 47 passed
     - 34 passed, 13 broken
     - 47 passed in 202.6 s of wall time
   * - ``slot_select``
     - 47 failed on a mismatch
     - not run
     - 47 failed on a mismatch, none broken
   * - ``read_early``
     - 44 failed on a mismatch
     - not run
     - 44 failed on a mismatch, none broken (not the three ``capture_error`` runs)
   * - ``last_row_write``
     - 47 failed on a mismatch
     - not run
     - 47 failed on a mismatch, none broken
   * - ``partial_row_write``
     - 29 failed on a mismatch
     - not run
     - 30 failed on a mismatch, none broken

``partial_row_write`` is now also caught by ``early_end`` seed 8, whose planned ends all fall in slot 7. The
run's first measuring capture ends inside REF row 8::

    lockstep: MISMATCH in early_end at 162.393 ns, core cycle 199, axi cycle 100, contents: REF row 8 (being collected) changed from ...

The ``early_end`` runs skipped 8 to 1,616 reads each, of which 4 to 596 differed from the baseline. The measuring
ends add skips to every run, so seed 8 no longer skips none.

The bench of 2.0 does not run ``early_end``, and its other phases do not use the changed tasks. ``make
r2-lockstep`` passed 27 of 27 runs (67.8 s summed). ``make r2-lockstep-faults`` passed, with ``lane_stage``
caught by 23 runs, ``read_late`` by 27 and ``forward_qualifier`` by the three ``pass_boundary`` runs, none
broken. ``lane_stage`` escapes ``resets`` seed 4 as well as the three ``capture_error`` runs. That run also
passes on the ``lane_stage`` copy with the bench of e09c4e1, so this change does not cause it.

Open points with baseline 1.5
-----------------------------

- No run ends a second pass in slot cycle 0, 2, 4 or 6. Since 3.0 takes its core reset at the same edges, the
  ports cannot bring 3.0 there either. The fixed phase of the pass was seen in every run and is not proved.
- The leads are measured at samples 64 to 69, and the plan assumes one write of the stream at every edge. A gap
  in the writes makes the plan miss, and the run then breaks on a bench error.
- A 3.0 fault that writes REF or OBS rows in the first three edges of a capture that starts before the last
  one's rows are checked would be in the snapshot, and would not be seen by the check of rows not reached.
- Not run: ``row_edges`` on the 2.0 copy against 1.4, the faulty copies of 3.0 with the bench of e09c4e1, and any
  run of 3.0 against 1.4, which no longer applies since 3.0 carries 1.5's reset scheme.
