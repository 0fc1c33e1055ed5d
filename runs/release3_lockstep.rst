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
