Release 3.0 RTL and synthesis
=============================

The 3.0 copy of the sources is the 1.4 copy with ``release3/rtl.patch`` (``dpd_adapt`` and ``register_file``)
and three new files, ``row_buffer``, ``sram_256x256`` and ``sram_256x64`` (``make r3-sources``). The locked
testbench with the 1.1 and 1.4 bench patches, sign-off's coverage and mutants, the four-state check and the
lockstep bench (``runs/release3_lockstep.rst``) ran on it before any layout.

Bench, coverage and mutants
---------------------------

``make r3-mutants`` (``signoff run --only lock,design,bench,coverage,mutants`` of ``dpd_adapt_wide``) at commit
a6fef50, on 4 jobs. The design check failed only because the flow settings of 3.0 did not exist yet, and passes
since commit 57b6bab (``make r3-bench``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 of 11 runs ``BENCH PASS``, the same-bin test and the automatic pass bit-exact against the model;
       iteration 6,206 cycles
   * - coverage
     - 856 of 856 lines and 310 of 310 branches
   * - mutants
     - 28 of 30 caught (93.3%, bar 85%), 19 of 20 in control logic (95%, bar 70%)

The survivors are the two of 1.1 in the sequencer (``next_state == TABLE`` stuck at 1 in the enable of the replay
gate and in ``table_pass_start``) and a test enable of a clock gate stuck at 1. 1.4's copy gave the same figures,
28 of 30 and 19 of 20 (``runs/eco4_metal_only.rst``). No bench run saw a port change under any of the three, and
they stay listed.

Four-state check
----------------

``make r3-xcheck`` passed on the RTL and on the synthesized netlist: 12,688 cycles judged, no unknown control
output, no unknown response with its valid high.

Cell count
----------

Synthesis at 813.8 ps (``make r3-synth``, 4 threads) gave 34,149 cells with 6,109 registers, against the plan's
estimate of 33,500, so 1.9% over and within 15%. The planned size stands. The second run that groups the cells
by unit (``make r3-synth-units``) gives the row registers and their selects:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
     - Flip-flops
     - Area (um²)
   * - ``u_ref_row``
     - 502
     - 229
     - 92.1
   * - ``u_obs_row``
     - 608
     - 278
     - 111.3
   * - ``u_res_row``
     - 504
     - 229
     - 92.2
   * - ``u_ref``, ``u_obs``, ``u_res`` (wrappers)
     - 321
     - 0
     - 16.0
   * - whole design
     - 34,186
     - 6,109
     - 4,892.5

The three row registers with their wrappers take 2,671 cells, about 670 more than the plan's 2,000, because the
slot selects of window reads (eight ways from the macro, seven from the places) are wider than planned. The rest
of the design is 1.4's, whose synthesis gave 31,598 cells at the same period. The standard cells take
4,892.5 um² against the plan's 4,900 um², so the outline follows the plan.
