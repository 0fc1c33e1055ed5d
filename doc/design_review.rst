Design review
=============

The plan was read against the requirements by readers who had no part in it, each working concrete cases through
it. Every fault below was shown with a failing case. The plan was changed as the fix column says, and the last
column names the test or run that covers the fault. R1 to R11 come from the first review of the plan, S1 to S5 from
a second one, and F1 to F10 from a review of the floorplan at the 53% outline, whose reader had only the
requirements and the specification's floorplan section. E1 to E5 come from a review of release 1.1, the capture
error report made as a functional ECO, whose reader had the requirements, the plan and the released
specification. P1 to P3 come from a reading of release 1.1 as it landed, ahead of release 1.2, and P4 to P8 from a reading of
release 1.2 as it landed, ahead of release 1.3. A1 to A4 come from a review of release 1.4, the automatic table
pass as a metal-only change, whose reader had the requirements, the plan, the released interface description, the
spare map and the RTL of the sequencer, register file and capture unit. G1 to G5 come from a review of release
2.0, the speed grade at 1474.56 MHz, whose reader had the requirements and the plan, and H1 to H5 from a review
of release 2.1, release 2.0 with less leakage. W1 to W4 come from a review of release 3.0, the function of 1.4
with row-wide capture memories, whose reader had the requirements, the whole plan, the proposed limits of
``dpd_adapt_wide`` and the kit's views of the macros. X1 to X3 come from a reading of the frozen RTL at its reset
crossings, X4 to X7 from a review of the first repair, whose reader had the requirements, the reading, the
changed documents and the RTL patch, and X8 to X10 from a review of the final repair with the same inputs.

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
     - bench run ``test=workload`` checks R and p after every iteration: passes on the RTL and on both netlists in
       ``signoff_outline_53``
   * - R2
     - All 2,048 samples in bin 37, iterated twice: sample 0 of the second pass matches the stale bin of sample
       2,047 in the pipeline, the count wraps to 0 and the sums double
     - high
     - A valid bit in every stage of the bin pipeline, cleared by reset and at each table-pass start, qualifies
       every forwarding compare
     - bench run ``test=same_bin`` (two iterations on one capture, first sample in bin 127): passes in
       ``signoff_outline_53``
   * - R3
     - A second capture hits fewer bins than the first, and bins it never hit read back the first capture's sums
     - high
     - A valid bit per bin, cleared by core reset and at each table-pass start. A bin whose bit is clear reads 0
     - bench run ``test=capture`` (two captures with different bin ranges, every bin read): passes in
       ``signoff_outline_53``
   * - R4
     - From a random start the busy bit is 0, every clock gate is closed, and the synchronous reset never reaches
       the gated units
     - high
     - A gate's enable includes its domain's reset and firmware accesses to its unit. Firmware values live on the
       ungated clock, and the minimum reset length counts the gate's latch cycle
     - bench runs ``test=resets`` and ``test=start``, and gate-level simulation from three random starts and all
       ones: 12 of 12 pass in ``signoff_outline_53``
   * - R5
     - The kit's macro Liberty adds 1.345 pJ a clock edge to the 3 mW and 1.5 mW that the requirements state
     - high
     - The build writes copies of the macro Liberty without internal and leakage power, and sign-off uses them
     - whole sign-off run ``signoff_outline_53``: 15.04 mW in the seven memories, the locked 3 mW and 1.5 mW each
   * - R6
     - Macro inputs miss 50 ps of hold against a 38 ps clock-to-output, and a 25 fF macro clock pin on a leaf net
       breaks the slew limit
     - medium
     - Each macro gets its own clock buffer and leads its flip-flops by a designed amount. Hold repair is budgeted
     - whole sign-off run ``signoff_outline_53``: hold +13.5 ps at FF, clock slew 22.3 ps, every memory clock
       31.7 ps or more ahead of its registers at FF (own check, ``release_1_0``)
   * - R7
     - Negating the imaginary part of -2048 to form a conjugate wraps back to -2048
     - medium
     - Conjugate products are formed as (ar·br + ai·bi) + j(ai·br - ar·bi), with no negated operand
     - bench run ``test=same_bin`` with -2048 on every operand: passes in ``signoff_outline_53``
   * - R8
     - Unread address bits and constant response bits fail the structure check
     - medium
     - Unaligned addresses and partial strobes answer SLVERR, unmapped addresses DECERR, and the port has no
       protection signals
     - bench run ``test=axi`` and sign-off's structure check: both pass in ``signoff_outline_53``
   * - R9
     - IR drop would be judged at the typical corner while every target is at the slow corner
     - medium
     - Power and IR drop are computed at SS
     - whole sign-off run ``signoff_outline_53``: drop 0.33% at SS
   * - R10
     - A FIGURE line for every iteration keeps only the last value, which can hide a slow first iteration
     - medium
     - Each run checks every iteration against 6,400 cycles and prints the figure once, with its largest count
     - every bench run that iterates: largest 6,206 cycles, goal ``bench_max_iteration_cycles`` passes in
       ``signoff_outline_53``
   * - R11
     - The size bar is twice the planned 52,000 cells
     - medium
     - No change. The figure is an estimate, and ``LANES`` is set from the first synthesis to come nearest it
     - sign-off's size check: 30,891 logic cells against the corrected plan of 31,000 and the ceiling of 62,000
       (``signoff_outline_53``)
   * - S1
     - One command ran all three passes while TABLE could not be written, so the table fit was always one
       iteration behind the filter fit and the alternating fit did not settle
     - high
     - ``TABLE_PASS`` and ``CORRELATE`` are separate commands. Firmware writes TABLE between them, and the two
       commands' active cycles together count against 6,400
     - bench run ``test=workload`` (a new table for every iteration, cycles summed over both commands): 6,206
       cycles, passes in ``signoff_outline_53``
   * - S2
     - A sample four places behind a write of the same bin reads the macro at the edge of that write
     - high
     - The bin pipeline is specified edge by edge, with forwarding at distances 1 to 4, newest first. The macro
       models return X for a read of the address written at the same edge
     - bench run ``test=same_bin`` with runs of every fourth and every fifth sample: passes in
       ``signoff_outline_53``
   * - S3
     - The three 2048x39 macros were to be turned by 90 degrees, which turns their devices against the rest of the
       die
     - high
     - Macros stand upright (R0, R180, MX or MY only), and the core height is set above the macro height plus
       halos
     - the floorplan check in CI (macro orientation): passes on the placed design of ``signoff_outline_53``
   * - S4
     - Paths between core_clk and axi_clk were signed off with no allowance for skew between the two clock pins
     - medium
     - The integration notes bound the pin-to-pin skew at 20 ps, and the constraints add 20 ps to the setup and
       hold uncertainty of every path between the clocks
     - the timing constraints of both modes, and sign-off timing: setup and hold pass in both modes in
       ``signoff_outline_53``
   * - S5
     - Writing the chain select during a capture could mix two chains into REF without an error
     - medium
     - ``CAPTURE`` copies ``CHAIN`` and ``ALIGN`` when it starts. Later writes apply to the next capture
     - bench runs ``test=axi`` and ``test=workload`` (configuration written during a capture): pass in
       ``signoff_outline_53``
   * - F1
     - The die (31,329 um²) lies one grid step under the 31,400 um² limit. The script sizes the core from the
       netlist, so 36 um² more of standard cells (4,477 um²) would widen the core by 0.432 um and the die to
       31,404 um²
     - high
     - The RTL is frozen, and the specification states the standard-cell area that keeps both 53% and the die
       limit (4,439 to 4,477 um²). The floorplan prints the die area it derives
     - goal ``die_area_um2`` in ``signoff_outline_53``: 31,329 um², passes
   * - F2
     - 1.3:1 cannot hold with 53% and upright memories, and the memory LEF allows R90
     - medium
     - No change. The memories stand upright as case S3 decided, because their devices must keep the die's
       orientation. The area is held and the aspect ratio is a listed miss
     - own check ``aspect_ratio``: 1.057, fails and is listed in ``signoff/pending``
   * - F3
     - The M6 straps keep a 2.7 um pitch that the bus pins do not follow, so about 30 of the 132 bits meet a strap
       over the memories, where M6 is the only horizontal layer
     - medium
     - No change to the grid. Those bits jog to the nearest free M6 track over the memories, which the
       specification now says. The bus has more than 400 ps of slack
     - ``signoff_outline_53``: no router marker, routing and drc pass, and the sample bus paths meet setup and hold
   * - F4
     - The IR-drop limit is not shared between the block and the chip, although their drops add
     - medium
     - The integration notes state the block's measured drop as its share of the 3% and what remains for the
       chip's grid
     - sign-off ``ir`` in ``signoff_outline_53``: 0.33% (2.1 mV) on VSS, within the block's 1% share
   * - F5
     - The RES and TABLE pin bands overlapped by 1.76 um in a 9.04 um table channel
     - medium
     - TABLE moved 3.456 um east, to a 12.1 um channel with bands that do not overlap
     - the floorplan check in CI and the placed layout of ``signoff_outline_53``: the RES band ends at x = 93.34 um and the TABLE band starts at 95.04 um
   * - F6
     - 40 south pins 0.384 um apart spanned 15 um, wider than the 11.2 um capture channel, so ten lay under REF,
       OBS or their halos
     - low
     - The south pins stand 0.24 um apart (5 M5 tracks) and span 9.6 um inside the channel
     - the floorplan check in CI (pin sides): passes, and the 40 pins lie at x = 32.27 to 41.63 um
   * - F7
     - 15 of the 37 north control pins lay over RES, where no row stands above the memories
     - low
     - The control pins start at RES's halo, 0.576 um apart, and the clocks stay 7.1 um from the die's middle
     - the floorplan check in CI (clocks near the middle): passes, ``core_clk`` at x = 98.03 um
   * - F8
     - The pin pitches were not whole tracks (1.24 um is 25.8 M4 tracks), and the specification quoted spans that
       the script did not give
     - low
     - Every pitch is a whole number of tracks (bus 1.152 um, south 0.24 um, north 0.576 and 0.528 um), and the
       specification quotes the placed pins in die coordinates
     - the placed DEF of ``signoff_outline_53``: every pin on the pitch given
   * - F9
     - The bin regfiles stand 7.44 um apart, not the 6.48 um that the specification gave
     - low
     - The specification gives 7.44 um
     - the placed DEF of ``signoff_outline_53``: 7.44 um
   * - F10
     - The specification mixed the core height with the core's top edge in die coordinates
     - low
     - Heights are quoted in die coordinates
     - the specification's floorplan section
   * - E1
     - ``ALIGN`` = 1, the chain's valid falls legally at t0 + 2048 and ``obs_valid`` falls in the same cycle, the
       last of the observation window: a report of both streams would send firmware to capture again instead of
       moving ``ALIGN``
     - high
     - Each bit counts only inside its own window, t0 + 1 to t0 + 2047 for the reference
     - bench run ``test=error_info`` of the patched copy: ``OBSERVATION`` alone with ``CYCLE`` 2048, against the
       model
   * - E2
     - Answering 0x0014 changes the next state of existing answer registers, and their released cones lose their
       loads, so either start cells are removed, which a frozen placement forbids, or cells without a function stay
     - medium
     - The ECO removes the cells left without a load. The frozen check keeps ports, pins, pin order and outline,
       and the cells added, removed and moved and the nets rerouted are goals bounded from the patch's size
     - frozen check and goals of ``dpd_adapt_eco1`` in ``release_1_1``
   * - E3
     - The ECO edits the database that make rebuilds, and the frozen check compares 1.1 only with that rebuild, so
       a rebuild that differed from the released 1.0 would pass unseen
     - medium
     - A digest of the released layout is committed, and the ECO build stops when the rebuilt start differs
     - the start comparison of every ECO build (it passed on three builds of the release and failed on an altered
       component, wire and GDS shape, ``runs/eco1_start_digest.rst``)
   * - E4
     - The new flip-flops join the nearest core_clk chain, which breaks the rule that the chains differ in length
       by at most one
     - low
     - The specification states the chain lengths of release 1.1
     - scan shift of the ECO's routed netlist through every chain in ``release_1_1``
   * - E5
     - A failed capture, then a second ``CAPTURE`` without clearing ``STATUS[4]`` that completes: ``STATUS`` shows
       the error while the report reads 0
     - low
     - The interface description limits the report to the time up to the next ``CAPTURE``, and tells firmware to
       clear ``CAPTURE_ERROR`` before it writes ``CAPTURE``
     - bench run ``test=error_info_access`` of the patched copy: ``STATUS`` 0x12 with a report of 0, against the
       model
   * - P1
     - The 1.1 ECO replaced the input cones of 236 register inputs, the 168 tap bits among them, for a change of 29
       flip-flops, because synthesis folded the new address into the decode that every write enable reads
     - medium
     - Written down in the 1.1 record and the README's known weaknesses, with the rule for a later functional
       patch: a new address gets a compare of its own, and the patch's list of changed register inputs must name
       only the registers that the change needs before any ECO runs. Release 1.1 stays as released
     - the 1.1 record, section "Scope of the patch" (no test: the rule applies to the next functional patch)
   * - P2
     - Six unit benches in ``tb/unit/`` ran from no target, and the register file's bench still expected DECERR at
       0x0014 for release 1.1
     - low
     - ``make unit`` runs them on the 1.0 RTL and ``make eco1-unit`` on the 1.1 copy, whose register file bench
       expects ``CAPTURE_ERROR_INFO`` through ``eco/eco1/unit.patch``
     - ``make check`` (both targets, about 20 s), ``tb/README.rst``
   * - P3
     - The four-state check of 1.1 ran on the patched synthesized netlist only, so X sources that the layout adds
       (scan flip-flops, clock tree, repair buffers) were not checked
     - medium
     - ``make xcheck-routed``, ``eco1-xcheck-routed`` and ``eco2-xcheck-routed`` run it on the routed netlist of
       each release, with every scan enable checked at 0 at each clock edge
     - ``make signoff``, ``runs/xcheck_routed.rst``
   * - P4
     - The script that writes the cell models for the four-state runs called an open synthesis tool by its name
       from ``scripts/``, and ``tools/README.rst`` had no row for that step
     - low
     - The team's synthesis tool translates the Liberty functions through ``tools/cell_models.tcl``, and the script
       takes the command from the make include of ``tools/``. It fails when the command cannot start, fails or
       writes no module
     - ``make unit``, ``make xcheck`` and the routed four-state checks, with the same 576 modules and the same logs
       as before (``tools/README.rst``)
   * - P5
     - The 1.2 release run changed its checkout in mid-run (178df6c, then 4d3f407), so its record named two commits
     - low
     - A release run starts and ends on one commit and its record names it. Later commits before the release
       change documents only, and the README says so
     - ``runs/release_1_3.rst``
   * - P6
     - The 1.2 bound on ``cells_removed`` was set at half again the figure of the run that it bounds, and
       ``nets_rerouted`` had no bound
     - medium
     - The 1.3 bounds on ``cells_added`` and ``nets_rerouted`` come from the cluster grid of the plan before the
       first sign-off run, and the record shows how
     - goals of ``dpd_adapt_eco3``, ``runs/eco3_spare_cells.rst``
   * - P7
     - The 1.2 clock step judged each leaf at one sink. Sign-off's skew rose from 16.4 to 21.8 ps and hold at FF
       fell to +5.7 ps
     - medium
     - Release 1.3 changes no clock net by itself, because the spare flip-flops' clock pins are tied. The ECO
       measures the clock arrival at every register sink before and after, and lists the clock nets whose wires
       the router reworked
     - the ECO's log in ``runs/eco3_spare_cells.rst`` (two leaf nets reworked, 63 sinks, at most 0.24 ps)
   * - P8
     - The plan asks that every standard-cell site lie within 20 um of a complete spare cluster. The column of
       seven sites (0.378 um) between the capture memories u_obs and u_res is at least 22.6 um from any place
       that can hold a cluster, and no cell of the mix wider than seven sites fits in it
     - low
     - None possible without a new floorplan. The miss is listed as ``spare_coverage`` in ``signoff/pending``
       with its figure. Every other site is within 19.47 um of a cluster
     - ``make check-spares`` in ``release_1_3``
   * - A1
     - A new flip-flop joins a ``core_clk`` leaf, and an ECO that destroys and routes that leaf again moves its
       M5 wires (the frozen ``layers`` fail), or, kept to M4, rebuilds the whole leaf on resistive layers and moves
       the arrival at its 26 sinks against +5.7 ps of hold at FF
     - high
     - Every existing wire and via is held: nets are held off the route by taking their pins off, a cut pin loses
       only the M1 to M3 and V1 to V3 pieces that lead to it, new connections are routed with M4 as the top layer
       and join held nets through branches, and the ECO stops when a held piece is missing or new metal lies above
       M4
     - ``signoff_eco4`` (frozen 11 of 11 with ``base_layers`` and M5 to M7, V4 to V6), and the ECO's arrival at
       all 5,385 register sinks before and after (at most 2.79 ps, ``runs/eco4_metal_only.rst``)
   * - A2
     - The nearest leaf to the copy of ``AUTO_TABLE`` in the middle of the block belongs to the replay unit's
       gated clock, which stops while the engine is idle or capturing, so the copy never takes the bit and
       firmware waits for ``TABLE_DONE`` forever. The nearest chain near the AXI slave is chain 0, on ``axi_clk``
     - medium
     - The mapping takes only leaves of the ungated ``core_clk`` tree that clock register file or sequencer
       flip-flops, traced through buffers to ``core_clk`` with no clock gate, and only chains 1 to 15
     - the automatic-pass runs on the routed netlist in ``signoff_eco4`` (gatesim), and ``make eco4-scan-shift``
       (both flip-flops on chain 5, all 16 chains shift)
   * - A3
     - The 1.3 scan check keeps every ``spare_*`` flip-flop off the chains, so the two spares that 1.4 stitches in
       would fail it on a correct layout
     - low
     - The used flip-flops of the 1.4 spare map leave the pattern that the scan check keeps off the chains, and
       the spare check judges only the free spares
     - ``make eco4-scan-shift`` and ``make eco4-check-spares``
   * - A4
     - ``AUTO_TABLE`` takes its data from the AXI request register on ``axi_clk``, and the constraints add 20 ps
       between the clocks, so the path needs 28 ps of hold, not 8 ps, with only SLVT spares and one BUFx2 a cluster
       to delay it
     - low
     - The path is budgeted at 28 ps, and the mapping keeps the buffer of the cluster nearest the new flip-flop
       free (``spare_c42_buf``)
     - hold at FF in ``signoff_eco4`` (worst +5.7 ps with the 28 ps in the constraints), the ECO's +27.4 ps slack on
       that path
   * - G1
     - The die of 1.0 holds about 4,480 um² of standard cells at 53%, so a netlist that grows for speed would start
       above 53% in 1.0's outline, or the 53% target would be set quietly to 2.0's own figure
     - high
     - 2.0's outline is sized from its own synthesized netlist at 53%, at the least height that the memories
       allow, with 1.0's ports, pin edges and pin order (``[frozen]`` keeps ``ports`` and ``pin_order``). The die
       area joins the locked limits of 2.0 at its RTL freeze
     - CI's floorplan check of the placed 2.0 (``make r2-placed-checks``, 53.1%), and the frozen check of
       ``signoff_1474`` (ports and pin order against the routed 1.0)
   * - G2
     - The locked bench clocks ``core_clk`` at 813.8 ps unless told otherwise, so a workload run at that period
       gives 1.0's toggle rates and reads about 0.7 mW low at 1474.56 MHz, and the first power goal of 27.0 mW lay
       below the plan's own estimate
     - medium
     - Every bench run of 2.0 has ``+period_ns=0.6781``, its design description states 678.1 and 1356.2 ps, and
       the goal is 27.5 mW with its derivation in the configuration
     - power and IR drop of ``signoff_1474``, on the workload run at 678.1 ps
   * - G3
     - A retimed bin-loop select that takes its valid bit from the wrong stage differs only when the first bin of
       a pass equals a late bin of the pass before, and no port shows it until that bin is read, so a lockstep
       bench of random traffic would miss it
     - medium
     - Directed lockstep cases at the pass boundaries, each followed by reads of every bin, and the bench seen to
       fail on three faulty copies, one of them with a valid qualifier from the wrong stage
     - the lockstep bench of 2.0 against 1.4 and its faulty copies (``make r2-lockstep``, ``make
       r2-lockstep-faults``)
   * - G4
     - After three failed attempts at the period, the ordinary run of 2.0 gives SIGNOFF OPEN, but its release
       bars allow nothing open and fail, so every later ``make signoff`` fails although 1.0 to 1.4 are unchanged
     - medium
     - ``make signoff`` leaves the release bars of 2.0 out while ``signoff/pending`` holds a row of
       ``dpd_adapt_1474``, and prints that it did
     - the release run ``release_2_0`` (``runs/release_2_0.rst``): with no row of ``dpd_adapt_1474`` in
       ``signoff/pending`` it ran the release bars of 2.0, which passed, and every part passed. The branch that
       leaves the bars out has not run in a release run, since 2.0 closed
   * - G5
     - Digests of 1.0 to 1.3 are compared only when the next ECO starts, so a change for 2.0 to a script that only
       the 1.4 ECO uses could change 1.4 while 1.4's own frozen check, against 1.3, still passes
     - low
     - A digest of the released 1.4 layout is committed, and ``make signoff`` compares the rebuilt 1.4 with it
       and stops on a mismatch
     - ``make eco4-release-compare`` on a full rebuild (matched), and ``make eco4-release-compare-bad-input``
       (fails on a copy with one component moved)
   * - H1
     - A clock step after the hold repair moves the leaves by several ps after hold was closed at a 5 ps margin
     - high
     - 1.2's order, the clock step first, and a check and repair round after any clock change. 2.1's count found
       0.029 mW of leakage in the trees, so the trees keep 2.0's cells and the only clock change is the one
       buffer that mends OBS's lead, made after the repair round with every margin checked on the routed wires
     - hold at FF in ``signoff_1474_eco1`` (+5.6 ps)
   * - H2
     - 1.2's clock step judges a memory's lead from its feeders' mean, which leaves OBS about 10 ps less over its
       earliest feeder
     - high
     - The stage judges each memory from its earliest feeder at FF and SS, with 30 ps or the start's lead where
       that was less as its floor, and stops under it
     - own check ``macro_clock_lead_ps`` on 2.1 (OBS 27.9 ps at FF)
   * - H3
     - The 832 spare and tie cells head the list of candidates and are do-not-touch
     - medium
     - The data step skips do-not-touch cells, and the SLVT share counts the spares as they stand
     - ``make r21-check-spares`` (52 complete, free clusters) and the step's SLVT share over every cell (12.73%)
   * - H4
     - The surplus that sign-off shows may be the gap between the flow's timer and sign-off's
     - medium
     - The gap was measured end by end on the 2.0 start and found in the extraction, the stage now uses the
       extractor that sign-off uses, and the goals came from a count on the start before the first ECO run
     - the correlation and count in ``runs/release21_power_recovery.rst``
   * - H5
     - A hand-off note is dropped because the views agree, while a chip timed another way still sees less hold
     - medium
     - A note is dropped only when the routed block keeps the margin at those inputs, under both timings and
       with the constraints' driver
     - ``make r21-edge-hold``: the AXI note is dropped (18.16 ps), the ``obs_*`` note stays (5.80 ps)
   * - W1
     - Release 3.0 was to be signed off with no listed miss of the requirements. The requirements name the
       capture memories, two 2048x39 for the capture and a third for RES among seven macros, and give the IR-drop
       figure for each 2048x39, while 3.0 has eight macros and no 2048x39 and its 3.0 mW and 0.75 mW for the new
       shapes are derived
     - high
     - That claim is dropped. The specification, the integration notes and the README of 3.0 state the other
       memory list and the derived figures plainly, and the integration notes say that the chip needs the memory
       supplier's views of the two new shapes before tape-out
     - the integration notes (Release 3.0, Memory list, Memory power and Memory views) and the README, which
       state the memory list, the derived figures and the need for the supplier's views
   * - W2
     - With every slot taken from the row register, row r must be read one edge before 1.4 reads sample 8r. The
       plan has an automatic table pass read OBS address 0 on the edge after the capture writes sample 2047, so
       the read of row 0 would fall on the edge that writes row 255 of the single-port macro, and a third pass
       would meet the last RES write in the same way. Either the bins go wrong or ``TABLE_DONE`` comes 2,066
       cycles after ``CAPTURE_DONE`` instead of 2,065
     - high
     - Slot 0 comes straight from the macro's read data, and the row register loads the row on the next edge, so
       no read comes before 1.4's (the specification, Release 3.0, Read and write edges)
     - lockstep bench of 3.0 (``make r3-lockstep``), phase ``row_edges``: the automatic table pass reads OBS row 0
       two cycles after the write of row 255 and the third pass reads RES row 0 nine cycles after the last write,
       both as 1.4; 47 of 47 runs pass (``runs/release3_lockstep.rst``)
   * - W3
     - The exception to lockstep covered one row after a core reset. With ``ALIGN`` 13 and a core reset at
       t0 + 100, REF holds samples 96 to 99 of row 12 and OBS samples 80 to 86 of row 10 only in their row
       registers, so two rows differ, and a later iteration on that capture differs in the bins, R[k] and p[k].
       A capture that ends with ``CAPTURE_ERROR`` (the chain's valid dropped at t0 + 20, where 1.4 writes REF 0
       to 20, the last with the word of that cycle, and 3.0 only 0 to 15) lies outside the exception, so the
       lockstep bench would fail on its own stimulus
     - medium
     - The exception is stated per stream for every early end of a capture (core reset or ``CAPTURE_ERROR``) and
       of a second pass, with every result computed from those rows, until the next capture or second pass that
       completes (the specification, Release 3.0, Early ends). The bench skips and counts exactly those reads
     - lockstep bench of 3.0 (``make r3-lockstep``), phase ``early_end``: 16 runs with ends in each slot cycle at
       ``ALIGN`` 0 and 13, 772 to 1,367 reads skipped in each, every other read compared; all pass
       (``runs/release3_lockstep.rst``)
   * - W4
     - The power goal took 1.4's 7.97 mW of logic, which includes the recovery ECO of 1.2, while 3.0 is built from
       the RTL with no recovery step. By the method of 2.0, from 1.1's 8.90 mW before recovery, 3.0 comes to
       25.15 mW against the goal of 24.5 mW, and with only 1.2's tree cells to 24.46 mW
     - medium
     - The 3.0 flow ends with the recovery of 1.2 and 2.1 as a scripted stage on the routed layout, and the goal
       is derived from 1.1's figure less the two savings of 1.2 (24.20 mW), with 0.3 mW for the longer bus and
       the delay that the hold margin at the edge needs (the specification, Release 3.0, Power goal)
     - the recorded sign-off run ``signoff_wide``: 24.27 mW against the goal of 24.5 mW after the recovery stage,
       which changed 8,490 cells (``runs/release3_first_pass.rst``)
   * - X1
     - An AXI reset alone asserts ``u_axi_reset_sync``'s output between ``core_clk`` edges, and the register file's
       ``reset_any`` gates decisions that it does not clear. With the pin falling just before the edge after a
       ``TAP[0]`` write entered CHECK, ``state`` takes WAIT while ``register_pending`` takes 0, the register file
       waits for ever, and each tap bit takes the write or not on its own
     - high
     - The register file takes the AXI reset from a ``core_clk`` register after the synchronizer (the
       specification, Resets)
     - ``tb_reset_edges`` in ``make eco5-unit``: an assertion that ``u_register_file.axi_reset`` changes only at
       ``core_clk`` edges, and an AXI reset at 16 points of a tap write, after which ``INFO`` is answered and the
       tap holds its old or new value; the bench fails on 1.4 (``runs/eco5_reset_edges.rst``)
   * - X2
     - A core reset alone asserts ``u_axi_core_reset_sync``'s output between ``axi_clk`` edges, and the AXI
       slave's ``state``, readies, valids and codes take decisions on it that it does not clear. With the pin just
       before the edge that takes a write, ``write_ready`` takes 1 while ``state`` stays IDLE, and the slave takes
       two writes for one response
     - high
     - Every unit, the register file and the slave take the core reset from one register on ``axi_clk`` after
       that synchronizer, so both sides of the handshake see it at one edge
     - ``tb_reset_edges``: an assertion on ``u_axi_slave.core_reset`` at ``axi_clk`` edges, and every handshake
       answered once through core resets at six points of a cycle; the locked bench with 1.5's bench patch
   * - X3
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and ``tx_out_valid`` are gated combinationally by
       synchronizer outputs, so they fall between clock edges on a core reset alone, while the master and the
       receiver of the sample bus keep running
     - high
     - The readies are registers gated only by the AXI reset and the core reset's register, and ``tx_out_valid``
       comes from the stage 2 register, which the core reset clears (the interface description, Ports and Resets)
     - ``tb_reset_edges``: the readies and ``tx_out_valid`` may change only at their clock's edges, with resets at
       several points of the cycle; the bench fails 397 of its 679 checks on 1.4
   * - X4
     - In the first repair the units took the core reset on ``core_clk`` and the slave and register file one
       ``axi_clk`` edge later. A ``CAPTURE`` write accepted by the register file in between was dropped by the
       sequencer, which was already in reset, and answered with OKAY, where 1.4 answers SLVERR
     - medium
     - The core reset's register is clocked by ``axi_clk``, so the whole block takes it at one edge and an OKAY
       means that the core carried the transfer out before its reset
     - the locked bench with 1.5's bench patch, whose sweep holds every answer to the slave's reset edge, and a
       faulty copy with the first repair's wiring, which it fails (``runs/eco5_reset_edges.rst``)
   * - X5
     - ``irq`` falls as soon as ``axi_rst_n`` asserts, between ``axi_clk`` edges, and nothing said that its
       receiver is in that reset
     - low
     - None in the RTL, since the interface description states that ``irq`` falls with the ``s_axi`` outputs.
       The integration notes require the receiver of ``irq`` to be held in ``axi_rst_n``, as the AXI master is
     - the integration notes, Resets
   * - X6
     - The interface description defined the first edge after an assertion only for an assertion inside a setup
       and hold window, and named no edge for one outside it
     - low
     - It is the first edge whose setup time the assertion meets, and an assertion inside the window may be taken
       at that edge or the next
     - the interface description, Resets
   * - X7
     - The interface description said that 1.4 differs from 1.5 only in dropping its readies and ``tx_out_valid``
       at once, but 1.4 also leaves a core reset earlier
     - low
     - The difference is stated, as X8 corrects it
     - the interface description, first paragraph
   * - X8
     - The figure that X7 added was wrong: with a ``TAP`` write waiting through a core reset of 10 cycles, 1.4's
       core leaves the reset two ``core_clk`` cycles before 1.5's (three when the pin rises in the first half of
       an ``axi_clk`` cycle), and 1.4 raises its first ready one ``axi_clk`` cycle earlier at all 16 rise points
     - low
     - The interface description states both figures
     - the interface description, first paragraph
   * - X9
     - With ``ALIGN`` 13 and the pin falling before a ``core_clk`` edge e that is not an ``axi_clk`` edge, the
       sample pipe drops the valid at e but the capture takes the reset only at e + 2, so 1.5 writes ``REF[100]``
       and ``OBS[87]`` with the words of the cut-off cycle, where the example gave ``REF[99]`` and ``OBS[86]``
     - low
     - The example gives both phases, and the first paragraph lists the difference from 1.4. Firmware captures
       again after a core reset, as the description asks, so no RTL change follows
     - the interface description, Release 3.0, and the lockstep bench, whose early ends measure the extra sample
       (``runs/release3_lockstep.rst``)
   * - X10
     - The sample pipe leaves the core reset at the second ``core_clk`` edge after the pin rises, up to three
       cycles before the units, and its synchronizer may see the pin up to 400 ps apart from the ``axi_clk`` one,
       so ``tx_out_valid`` can fall a cycle after the readies
     - low
     - The interface description states when the sample bus enters and leaves the reset, and that its edge lies
       within one ``core_clk`` cycle of the block's
     - the interface description, Ports and Resets
