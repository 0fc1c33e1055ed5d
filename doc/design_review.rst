Design review
=============

The plan was read against the requirements by readers who had no part in it, each working concrete cases through
it. Every fault below was shown with a failing case. The plan was changed as the fix column says, and the last
column names the test or run that covers the fault. R1 to R11 come from the first review of the plan, S1 to S5 from
a second one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 6 lanes, pass 3 clears the accumulators that hold R[k] after pass 2, so firmware can read p but never R
     - high
     - Each lane copies its accumulator into a result register at the end of pass 2
     - bench run ``test=workload`` checks R and p after every iteration
   * - R2
     - All 2,048 samples in bin 37, iterated twice: sample 0 of the second pass matches the stale bin of sample
       2,047 in the pipeline, the count wraps to 0 and the sums double
     - high
     - A valid bit in every stage of the bin pipeline, cleared by reset and at each table-pass start, qualifies
       every forwarding compare
     - bench run ``test=same_bin`` (two iterations on one capture, first sample in bin 127)
   * - R3
     - A second capture hits fewer bins than the first, and bins it never hit read back the first capture's sums
     - high
     - A valid bit per bin, cleared by core reset and at each table-pass start. A bin whose bit is clear reads 0
     - bench run ``test=capture`` (two captures with different bin ranges, every bin read)
   * - R4
     - From a random start the busy bit is 0, every clock gate is closed, and the synchronous reset never reaches
       the gated units
     - high
     - A gate's enable includes its domain's reset and firmware accesses to its unit. Firmware values live on the
       ungated clock, and the minimum reset length counts the gate's latch cycle
     - bench run ``test=resets`` from a random start, and gate-level simulation in sign-off
   * - R5
     - The kit's macro Liberty adds 1.345 pJ a clock edge to the 3 mW and 1.5 mW that the requirements state
     - high
     - The build writes copies of the macro Liberty without internal and leakage power, and sign-off uses them
     - whole sign-off run ``signoff_first_full``: 15.04 mW in the seven memories, the locked 3 mW and 1.5 mW each
   * - R6
     - Macro inputs miss 50 ps of hold against a 38 ps clock-to-output, and a 25 fF macro clock pin on a leaf net
       breaks the slew limit
     - medium
     - Each macro gets its own clock buffer and leads its flip-flops by a designed amount. Hold repair is budgeted
     - whole sign-off run ``signoff_first_full``: hold +12.7 ps at FF, memory inputs +30 ps or more, clock slew 24.2 ps
   * - R7
     - Negating the imaginary part of -2048 to form a conjugate wraps back to -2048
     - medium
     - Conjugate products are formed as (ar·br + ai·bi) + j(ai·br - ar·bi), with no negated operand
     - bench run ``test=same_bin`` with -2048 on every operand
   * - R8
     - Unread address bits and constant response bits fail the structure check
     - medium
     - Unaligned addresses and partial strobes answer SLVERR, unmapped addresses DECERR, and the port has no
       protection signals
     - bench run ``test=axi``, and the structure check of sign-off
   * - R9
     - IR drop would be judged at the typical corner while every target is at the slow corner
     - medium
     - Power and IR drop are computed at SS
     - whole sign-off run ``signoff_first_full``: drop 0.33% at SS
   * - R10
     - A FIGURE line for every iteration keeps only the last value, which can hide a slow first iteration
     - medium
     - Each run checks every iteration against 6,400 cycles and prints the figure once, with its largest count
     - every bench run that iterates
   * - R11
     - The size bar is twice the planned 52,000 cells
     - medium
     - No change. The figure is an estimate, and ``LANES`` is set from the first synthesis to come nearest it
     - the synthesis report in the run records
   * - S1
     - One command ran all three passes while TABLE could not be written, so the table fit was always one
       iteration behind the filter fit and the alternating fit did not settle
     - high
     - ``TABLE_PASS`` and ``CORRELATE`` are separate commands. Firmware writes TABLE between them, and the two
       commands' active cycles together count against 6,400
     - bench run ``test=workload`` (a new table for every iteration, cycles summed over both commands)
   * - S2
     - A sample four places behind a write of the same bin reads the macro at the edge of that write
     - high
     - The bin pipeline is specified edge by edge, with forwarding at distances 1 to 4, newest first. The macro
       models return X for a read of the address written at the same edge
     - bench run ``test=same_bin`` with runs of every fourth and every fifth sample
   * - S3
     - The three 2048x39 macros were to be turned by 90 degrees, which turns their devices against the rest of the
       die
     - high
     - Macros stand upright (R0, R180, MX or MY only), and the core height is set above the macro height plus
       halos
     - the floorplan check in CI (macro orientation)
   * - S4
     - Paths between core_clk and axi_clk were signed off with no allowance for skew between the two clock pins
     - medium
     - The integration notes bound the pin-to-pin skew at 20 ps, and the constraints add 20 ps to the setup and
       hold uncertainty of every path between the clocks
     - the timing constraints of both modes, and sign-off timing
   * - S5
     - Writing the chain select during a capture could mix two chains into REF without an error
     - medium
     - ``CAPTURE`` copies ``CHAIN`` and ``ALIGN`` when it starts. Later writes apply to the next capture
     - bench run ``test=axi`` (configuration written during a capture)
