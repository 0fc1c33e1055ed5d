Specification of dpd_adapt
==========================

``dpd_adapt`` is the adaptation engine of the digital predistortion (DPD) of a transceiver with eight transmit
chains. Two engines serve four chains each, in turn. The engine captures 2,048 aligned samples of one chain's
predistorted output and of the observation receiver, then replays them at one sample per clock to build the sums
from which firmware solves the two least-squares fits of the actuator model: a static complex-gain table indexed by
magnitude, and a short linear memory filter. The engine also carries the four chains' 128-bit sample bus from the
actuator partitions to the DAC interface through exactly two register stages.

The block is hardened flat on ASAP7 at 1228.8 MHz with seven SRAM macros. Ports and registers are given in the
interface description, which this page does not repeat. Release 2.0 is the same block at 1474.56 MHz (see
`Release 2.0`_), and release 3.0 is the function of 1.5 with row-wide capture memories (see `Release 3.0`_).

Operation
---------

Firmware runs the engine with three commands.

1. ``CAPTURE`` writes 2,048 samples of the selected chain into REF and 2,048 observation words (I/Q and bin) into
   OBS.
2. ``TABLE_PASS`` replays the capture once. The lanes filter the observation with the current taps, and each
   sample's cross product and energy are added into its magnitude bin.
3. Firmware reads the bins, solves the gain table and writes it into TABLE.
4. ``CORRELATE`` replays the capture twice. The second pass applies the table, stores the result u in RES and
   accumulates the autocorrelation row R. The third pass accumulates the cross-correlation p.
5. Firmware reads R and p, solves the filter taps and writes them for the next iteration.

Steps 2 to 5 form one iteration. The two fits alternate on the same capture, so the table is solved between the
first and the second pass. The active time of the two commands together is at most 6,400 cycles.

Numeric formats
---------------

Captured samples are 16-bit two's complement I/Q. Every multiplier operand is a 12-bit two's complement replay
operand, and every sum is exact in 40 bits. The rescaling points below are exact, and the reference model and the
RTL agree with them bit for bit. In the table, ``>>>`` is an arithmetic shift, and ``sat(v, w)`` limits v to the
range of a w-bit two's complement number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - Replay operand of a 16-bit value v
     - ``r12(v) = sat((v + 8) >>> 4, 12)``
   * - Filter taps h[k], table gains G[b]
     - 12-bit two's complement I and Q, 10 fraction bits (1.0 is 1024)
   * - Filter output f[n]
     - ``f = sat((s + 512) >>> 10, 12)`` for I and Q, where s is the exact sum over k of h[k] · y[n-k]
   * - Second-pass result u[n] (stored in RES)
     - ``u = sat((G[b[n]] · y[n] + 32) >>> 6, 16)`` for I and Q
   * - Conjugate product a · conj(b)
     - real ``ar·br + ai·bi``, imaginary ``ai·br - ar·bi``. No operand is negated, so -2048 needs no thirteenth bit
   * - Plain product a · b
     - real ``ar·br - ai·bi``, imaginary ``ai·br + ar·bi``
   * - Bin sums, R[k], p[k]
     - 40-bit two's complement, never wrapping for 2,048 samples
   * - Hit count
     - 12 bits, up to 2,048

Here x[n] = r12(REF[n]) and y[n] = r12(OBS[n]), for I and Q apart. Samples before the first one count as zero in
every delay line.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Lanes
     - Result
   * - 1, table pass
     - filter: f[n] = sum over k of h[k] · y[n-k]
     - for each n, with b = OBS bin of n: ``XRE[b] += re(x[n] · conj(f[n]))``, ``XIM[b] += im(x[n] · conj(f[n]))``,
       ``EN[b] += fr² + fi²``, ``COUNT[b] += 1``
   * - 2, autocorrelation
     - correlator: R[k] = sum over n of r12(u[n]) · conj(r12(u[n-k]))
     - RES[n] = u[n]. At the end of the pass the lanes copy R[k] into their result registers
   * - 3, cross-correlation
     - correlator: p[k] = sum over n of x[n] · conj(r12(RES[n-k]))
     - the lanes' accumulators hold p[k]

The second pass feeds the lanes r12(u), the same rounding that the third pass applies to RES, so that both rows use
the same operands. The lanes take their taps from ``TAP[k]`` at the start of each table pass.

The bin loop
------------

Bin accumulation retires one sample every cycle into any bin, runs of one bin included. The three bin sums live in
three 128x64 1R1W register-file macros (BIN_XRE, BIN_XIM, BIN_EN, which also holds the hit count in bits 51 to 40).
Each sample i goes through the following stages. Edge e is the rising edge of ``core_clk`` at the end of cycle e.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - i
     - The read address (bin b) and the registered increments are presented to the macros
   * - i + 1
     - The macros latch the read address. The forwarding selects for sample i are registered
   * - i + 2
     - ``read_data`` takes the macro output, or a forwarded sum, or 0 if the bin's valid bit is clear
   * - i + 3
     - ``loop_sum`` takes ``read_data`` (or its own value) plus the increment
   * - i + 4
     - The write stage takes ``loop_sum``
   * - i + 5
     - The macros latch the write address and data. The bin's valid bit is set

A sample j = i + d in the same bin reads the macro at edge j + 1 = i + d + 1, so for d up to 4 it would miss the
write of sample i. The loop therefore forwards the newer sum.

.. list-table::
   :header-rows: 1

   * - Distance d
     - Source of the old sum for sample j
   * - 1
     - ``loop_sum`` itself, through the 2:1 mux in front of the adder. This is the one-cycle loop
   * - 2
     - ``loop_sum``, loaded into ``read_data`` at edge j + 2
   * - 3
     - the write stage, loaded into ``read_data``
   * - 4
     - a second write stage that holds the sum for one more cycle, loaded into ``read_data``. Sample j reads the
       macro at the edge at which sample i writes it, and that read is never used
   * - 5 and more
     - the macro

The newest match wins. The bin comparisons for distances 1 to 4 are made one stage early and registered, and every
comparison is qualified by the stage valid bits. These bits are cleared by reset and at the start of every table
pass, so a sample of one pass never forwards into the next. The 40-bit adder is a parallel-prefix (Kogge-Stone)
adder. The loop is reported as the path group ``bin_loop``, every path that ends at a ``loop_sum`` register, and
keeps 30 ps of setup slack at the slow corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Source
   * - ``core_clk``
     - 813.8 ps (1228.8 MHz, 30.72 MHz x 40)
     - 24 ps, 8 ps
     - input port
   * - ``axi_clk``
     - 1627.6 ps (614.4 MHz)
     - 49 ps, 8 ps
     - input port, ``core_clk`` divided by two outside the block

``axi_clk`` is synchronous to ``core_clk``, and every rising edge of ``axi_clk`` coincides with one of
``core_clk`` at the block's pins. Paths between the two clocks are therefore timed as synchronous paths and need no
synchronizer. The chip must deliver the two pins within 20 ps of each other, and the constraints add 20 ps to the
setup and hold uncertainty of every path between the clocks for that skew. A path from ``core_clk`` to ``axi_clk``
has one ``core_clk`` period for setup, because the capturing ``axi_clk`` edge can follow the launching
``core_clk`` edge by one period.

The block has two modes. In ``func`` both clocks run at their rates and ``scan_en`` is 0. In ``shift`` both clocks
run at 100 MHz and ``scan_en`` is 1. Capture cycles of a scan test are not a signed-off mode.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. They go through two-stage reset
synchronizers, which assert at once and release on the second clock edge: ``axi_rst_n`` through one on
``axi_clk``, and ``core_rst_n`` through one on ``axi_clk`` and one on ``core_clk``. Every other
flip-flop is reset synchronously, because the kit's scan flip-flops have no asynchronous reset, and sees a reset
only at an edge of its own clock. Datapath registers without a control role have no reset.

A synchronizer's output asserts between clock edges, so it may only reach flip-flops that the same reset clears,
where a decision that the assertion splits is cleared again while the reset holds. ``core_rst_n`` has a
synchronizer on ``axi_clk``, and the block's core reset is a register after it, clocked by ``axi_clk``. Every
``axi_clk`` edge is also a ``core_clk`` edge, so every unit, the register file and the AXI slave take a core reset
at the same edge, and the slave answers OKAY only for a transfer that the core carried out before its reset. The
readies, which the core reset gates, change only at ``axi_clk`` edges. A second synchronizer of ``core_rst_n``, on
``core_clk``, clears only the sample pipe, whose stage 2 register drives ``tx_out_valid``, so the valids fall at
the first ``core_clk`` edge. The register file takes the AXI reset from a ``core_clk`` register after the AXI
synchronizer, the only flip-flop that samples an asynchronous assertion from the other domain, so every
flip-flop behind it sees the assertion at one edge. Every AXI output is gated by the AXI synchronizer, so that it
falls as soon as ``axi_rst_n`` asserts, which is allowed because the AXI master and the receiver of ``irq`` are
in that reset too. A table write that the register file has issued at the ``axi_clk`` edge at which the slave
answers it with OKAY is finished by the table unit even if the core reset asserts at that edge.

The clock gates are held open while their domain's synchronized reset is asserted, so that the synchronous reset
reaches the gated units. The minimum reset lengths count the cycles that must pass while the reset is held:

.. list-table::
   :header-rows: 1

   * - Step
     - ``core_clk`` cycles
   * - Synchronizer output asserts (asynchronous)
     - 0
   * - Reset register after the synchronizer, at the next ``axi_clk`` edge, and the gate enable that it opens
     - 2
   * - Clock gate latch opens, and the gated flip-flops take the reset
     - 2
   * - The AXI slave and the register file clear their request and response toggles at the next ``axi_clk`` edge
     - 2
   * - Margin
     - 2
   * - Minimum length of ``core_rst_n``
     - 8

The toggles are cleared in the same cycles as the gated flip-flops, so the table adds them as a bound.
``axi_rst_n`` needs its synchronizer's output, one ``axi_clk`` edge for the AXI registers, and two ``core_clk``
edges for the register file, one for its ``core_clk`` register and one to clear its toggles, which fits in 2
``axi_clk`` cycles. With margin its minimum length is 4 ``axi_clk`` cycles. What each reset does alone is given in
the interface description.

Clock gating and scan
---------------------

Each unit that idles has its own clock gate, an ICG cell behind the ``clock_gate`` wrapper with its test enable on
``scan_en``. The gated units are the capture unit, the replay unit with the lanes and the adder tree, the bin
accumulation unit and the table unit. A gate is open while its unit is active, while the core reset is asserted,
or while a firmware access to that unit is in flight. Every value that firmware writes (taps, capture
configuration, commands and interrupt enables) is held in the register file on the ungated clock, so no firmware
write is lost behind a closed gate. The sample pipe, the sequencer, the register file and the AXI slave are not
gated. The macros' clock pins are never gated.

Every flip-flop except those of the reset synchronizers is a scan flip-flop. The layout replaces the flip-flops
with their scan versions after the floorplan and stitches 16 chains by location after the first global placement.
The ``axi_clk`` flip-flops form chain 0 and the ``core_clk`` flip-flops share chains 1 to 15. No chain ends on
the first stage of a synchronizer. The kit's scan flip-flop has only an inverted output, so a chain inverts the
data once at every stage.

In release 1.0 the ``core_clk`` chains differ in length by at most one. Release 1.1 adds the 29 flip-flops of the
capture error report by ECO, and each unit's new flip-flops join the chain that runs nearest to them in one piece:
the 14 of ``capture`` follow ``u_register_file.align[7]`` in chain 4, and the 15 of ``register_file`` follow
``u_register_file.tap_im[4]`` in chain 5. The chain lengths, traced from the routed netlist of each release, are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.0
     - Release 1.1
   * - 0
     - ``axi_clk``
     - 87
     - 87
   * - 1 and 8
     - ``core_clk``
     - 350
     - 350
   * - 4
     - ``core_clk``
     - 351
     - 365
   * - 5
     - ``core_clk``
     - 351
     - 366
   * - 2, 3, 6, 7 and 9 to 15
     - ``core_clk``
     - 351
     - 351
   * - all
     -
     - 5,350
     - 5,379

A shift through chain 5 of release 1.1 therefore takes 366 cycles. Releases 1.2 and 1.3 keep the chains of 1.1.
The 52 spare flip-flops of release 1.3 are on no chain: their scan input and scan enable are tied low.

Release 1.4 adds the two flip-flops of the automatic table pass, ``AUTO_TABLE`` and its copy, on the spare
flip-flops ``spare_c42_flop`` and ``spare_c41_flop`` of 1.3. Both join chain 5, ``AUTO_TABLE`` after
``u_adder_tree.side[4][26]`` and the copy after it, so chain 5 holds 368 flip-flops in 1.4 and the other chains
keep the lengths of 1.1. The other 50 spare flip-flops stay off every chain.

Release 1.5 moves the core reset's register to ``axi_clk``. It leaves chain 5 and joins chain 0 after
``u_axi_slave.request_address[15]``, and the new ``core_clk`` register of the AXI reset joins chain 6 after
``u_register_file.request_seen``. So 1.5 has 88 flip-flops on chain 0, 367 on chain 5 and 352 on chain 6, and a
full shift takes 367 cycles. In release 2.2 the same two changes give chain 0 88 flip-flops, chain 6 354 and
chain 10 352 against 2.0's chains, so a full shift of 2.2 takes 354 cycles. These lengths were traced by the scan
shift simulation of each routed netlist (``make eco5-scan-shift`` and ``make r22-scan-shift``).

Macro clocks and hold
---------------------

The macros' timing is typical only, and sign-off derates it by 10%. Their figures are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty
     - Derated
   * - Clock to read data
     - 218 ps
     - 240 ps
   * - Setup of every input
     - 50 ps
     - 55 ps
   * - Hold of every input
     - 50 ps
     - 55 ps
   * - Clock pin capacitance
     - 25 fF
     -

A flip-flop beside a macro launches its data about 38 ps after its clock edge at the fast corner. With aligned
clocks a macro input would miss hold by 55 + 8 - 38 = 25 ps, where 8 ps is the hold uncertainty. The macros' clocks
therefore lead their flip-flops by a designed amount L, and hold at a macro input needs L of at least 25 ps. The
plan takes L = 40 ps, which leaves 15 ps for skew among the flip-flops that feed the macro. A macro input then has
813.8 - 40 - 55 - 24 = 695 ps for its path from a register beside the pins, and a macro output gains the 40 ps.

A macro clock pin loads 25 fF, as much as about fifty flip-flops, so each macro has its own clock buffer with no
flip-flop on that net and no clock gate above it.

Clock trees
-----------

``core_clk`` and ``axi_clk`` enter on the north edge near the middle. The two trees are built to the same
insertion delay, so that the paths between the clocks see no skew from the block itself, and the registers at
the ports stay within 30 ps of their clock's mean arrival. The tree's buffers are SLVT, because each LVT level
took 30 to 36 ps at SS and the deepest branch, through the replay unit's clock gate to the lanes, has eight
levels. Every cell that the clock hooks add is of the same flavour, so that delays tuned at FF keep their
proportions at SS.

The memories are taken off the clock before the tree is built and hung back on the ungated ``core_clk`` tree
afterwards, each through repeaters to a buffer of its own beside its pins, tuned until it leads the registers
that feed it by about 40 ps at the fast corner. Where no tree net is early enough, the repeaters start from the
clock pin's own net. A memory that still cannot reach 40 ps takes the nearest lead of 30 ps or more, which covers
the 25 ps that hold needs, and hold repair covers the rest of its registers' spread. BIN_XRE, at the bottom of
the stack at the east edge, is the one such memory. The tree wires are estimated on M5, where most of them run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed layout
   * - Insertion delay, ``core_clk`` and ``axi_clk``, SS
     - 190.2 and 190.1 ps
   * - Insertion delay, ``core_clk`` and ``axi_clk``, FF
     - 121.9 and 124.6 ps
   * - Port registers, largest distance from the mean
     - 10.6 ps
   * - Memory clock lead over the registers that feed it, FF
     - 31.7 to 46.8 ps
   * - Memory clock lead over the registers that feed it, SS
     - 32.7 to 71.7 ps

The figures come from the sign-off runs ``signoff_outline_53`` and ``release_1_0`` on sign-off's parasitics. They
are estimates, because they rest on the memories' typical-only timing.

Power grid and IR drop
----------------------

The grid runs from the M1 and M2 rails through M5 and M6 straps to M7 straps, which are the block's supply pins.
M8 and M9 belong to the chip. The static drop on each rail must stay within 3% of 0.63 V, which is 18.9 mV, at the
slow corner. The drop counts from the block's M7 pins, fed where the chip's M8 straps cross them, so the chip
must hold its own drop at those points within its share of the chip's budget, since the drops of the two levels
add. The block takes 1% of the supply, 6.3 mV, as its share, and the chip's grid keeps the other 2%. Each 2048x39
macro counts 3 mW and each 128x64 macro 1.5 mW, 15 mW for the seven.

Pipelines and iteration time
----------------------------

The replay unit reads one address per cycle, from the cycle after a pass starts. The latencies below are counted
in ``core_clk`` cycles from that start. A pass ends when the replay unit has issued its 2,048 reads and every
unit's stage valid bits have cleared, so the sequencer needs no table of depths.

.. list-table::
   :header-rows: 1

   * - Pass
     - Sample n reaches
     - Last stage
   * - 1, table pass
     - the lanes at n + 4, the filter output at n + 9, its bin's write at n + 15
     - bin write of sample 2,047 at cycle 2,062
   * - 2, autocorrelation
     - TABLE lookup at n + 5, RES write at n + 10, r12(u) at n + 11, the lanes at n + 12
     - accumulation of sample 2,047 at cycle 2,063
   * - 3, cross-correlation
     - the lanes at n + 4
     - accumulation of sample 2,047 at cycle 2,054

The testbench counts ``core_clk`` cycles from the ``axi_clk`` edge after which the master raises ``awvalid`` and
``wvalid`` to the ``axi_clk`` edge after which ``irq`` is 1, which includes the AXI request path. Its workload run gives 2,074 cycles for ``TABLE_PASS`` and 4,132 for
``CORRELATE``, 6,206 together, against the limit of 6,400.

Sizes
-----

The plan put the block at about 52,000 logic cells. The first synthesis at the slow corner, with every register
kept under its name and polarity for the equivalence checks, gives 30,997 cells with ``LANES`` = 7, of which 5,356
are flip-flops. Each lane adds 2,479 cells, so no value of ``LANES`` from 4 to 7 comes near 52,000, and 7 is the
nearest. The planned size of the block is therefore about 31,000 logic cells. Nothing is added to reach a size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
     - Area (um²)
   * - lanes, each of 7
     - 2,479
     - 355
     - 355.4
   * - ``bin_accumulate``
     - 5,873
     - 1,090
     - 818.9
   * - ``table_apply``
     - 2,032
     - 337
     - 299.5
   * - ``register_file``
     - 1,781
     - 352
     - 274.7
   * - ``adder_tree``
     - 974
     - 255
     - 165.1
   * - ``capture``
     - 699
     - 273
     - 114.7
   * - ``replay``
     - 504
     - 180
     - 82.8
   * - ``sample_pipe``
     - 400
     - 264
     - 83.1
   * - ``axi_slave``
     - 230
     - 87
     - 39.7
   * - ``sequencer``
     - 70
     - 26
     - 11.7
   * - memory wrappers, clock gates, reset synchronizers and top level
     - 784
     - 7
     - 45.7

The counts come from a second synthesis that groups the cells into their modules, so their total (30,700)
differs slightly from the block's count. Of the block's cells, 20% are LVT, 72% RVT and 7.5% SLVT at synthesis.

Floorplan
---------

Outline
~~~~~~~

The outline follows from 53% starting utilization, standard cells and macros over the core at the floorplan. The
floorplan script measures both in the netlist that it reads: 4,441 um² of standard cells in the synthesized
netlist and 11,365 um² for the seven macros, so the core needs (4,441 + 11,365) / 0.53 = 29,823 um².

The 2048x39 memories stand upright, because their devices must keep the die's orientation, and they are 166.6 um
tall. They sit on the south edge of the core with a 1.08 um halo above them, so the core is 167.68 um tall at
least, 167.94 um in whole 0.27 um rows. No band is kept above the memories, because nothing that the block places
needs one: the north pins reach the logic on M5 and M6 over the halo. The width is the area over that height,
rounded down to the 0.432 um placement grid so that the utilization stays at 53% or above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 177.552 x 167.940 um, 29,818 um², from (2.16, 2.16)
   * - Die
     - 181.872 x 172.260 um, 31,329 um², the core plus 2.16 um on every side
   * - Utilization at the floorplan
     - 53.0%
   * - Aspect ratio
     - 1.057, long side west to east

The die stays within the limit of 31,400 um² while the standard cells that the floorplan measures stay under
4,477 um². At that area the width would step to 177.984 um and the die to 31,404 um². The RTL is frozen, so the
figure holds, and the floorplan prints the die area that it derives.

The requirements ask for about 1.3:1 at 53%. A 1.3:1 core of 29,823 um² would be 151.5 um tall, lower than one
memory, so the two cannot hold together with upright memories at this size. The area is kept, because the chip
pays for it, and the aspect ratio is a listed miss of the block. Its figure comes from the own aspect-ratio check of
the routed layout.

Placement
~~~~~~~~~

The units are placed west to east in the order of the data flow, with x given from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West band
     - 2.16 to 8.86
     - stage 1 of the sample bus, each group of 16 pins with its registers beside it
   * - REF
     - 9.936 to 30.266
     - mirrored, pins facing east
   * - Capture channel
     - 31.35 to 42.55
     - REF and OBS pin cells in bands of 5.4 um on either side, the capture and replay logic, the observation
       input below it
   * - OBS and RES
     - 43.632 to 63.962 and 66.528 to 86.858
     - back to back, OBS's pins facing west and RES's pins facing east
   * - Table channel
     - 87.94 to 100.44
     - RES and TABLE pin cells in bands of 5.4 um that do not overlap, ``table_apply``
   * - TABLE
     - 101.52 to 118.24, y 75.6 to 97.2
     - pins facing west towards RES
   * - Middle
     - 101 to 157
     - the lanes, the adder tree, the sequencer, the register file and the AXI slave, placed by timing
   * - Bin channel
     - 157.25 to 162.65
     - ``bin_accumulate``'s pin cells and loop beside the register files
   * - BIN_XRE, BIN_XIM, BIN_EN
     - 163.728 to 172.088, y from 30.24, 71.28 and 112.32
     - stacked with 7.44 um between them, pins facing west
   * - East band
     - 173.232 to 179.712
     - stage 2 of the sample bus at the same heights as stage 1

Every macro stands on the 0.432 um placement grid with a hard placement blockage over it and its halo. The cells
of each macro's pin nets are held in a 5.4 um band on its pin side, which keeps the lanes out of the pin
channels and leaves the rest of each channel to routing and hold buffers. The placement regions are dropped
before the clock tree, so that clock buffers can stand in the bands.

Pins and tracks
~~~~~~~~~~~~~~~

Pin positions are given in die coordinates, from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placing
   * - West
     - ``tx_in_data``, ``tx_in_valid`` (132)
     - M4 and M6 in turn, 1.152 um apart (24 M4 and 18 M6 tracks) at y = 10.674 to 161.586 um, centred on the
       core, bit position first (bit k of every chain, then bit k + 1), the valids last
   * - East
     - ``tx_out_data``, ``tx_out_valid`` (132)
     - the same heights and order as the west edge
   * - South
     - ``obs_data``, ``obs_bin``, ``obs_valid`` (40)
     - M5, 0.24 um apart (5 tracks), at x = 32.27 to 41.63 um under the capture channel
   * - North
     - ``scan_in``, ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``, ``scan_en``, ``scan_out`` (37)
     - M5, 0.576 um apart (12 tracks), at x = 88.23 to 108.96 um, east of RES's halo because no row stands above
       the memories. ``core_clk`` is at x = 98.02 um and ``axi_clk`` at 98.59 um, 7.1 um east of the die's middle
   * - North
     - ``s_axi_*`` and ``irq`` (115)
     - M5, 0.528 um apart (11 tracks), at x = 113.83 to 174.03 um

The macros block M1 to M4, so every signal that crosses a memory runs on M5 to M7. Over REF, OBS and RES the
sample bus runs west to east on M6, the only horizontal layer there. Along the memories' 166.6 um the M6 pitch of
0.064 um gives 2,603 tracks, of which the M6 supply straps (two of 0.288 um in every 2.7 um) take about 30%. That
leaves about 1,800 tracks, and the bus needs 132 of them. Every bus bit enters and leaves the block at one
height, so no track is reserved for it. The pins stand on whole tracks, but the M6 straps keep their own 2.7 um pitch, so by the
pitches 33 to 42 of the 132 bits meet a strap over the memories and must jog to the nearest free M6 track there.
The routes themselves were not counted. The memories'
pins are on M4 on their pin edge, and the channels' vertical wiring runs on M3 and M5.

Clock entry
~~~~~~~~~~~

``core_clk`` and ``axi_clk`` enter in the middle of the north edge, between RES and the logic. The memories'
clock buffers are hung on the ``core_clk`` tree after it is built (see Clock trees), and the three register
files at the east edge are reached by repeaters from the tree or, where no tree net is early enough, from the
clock pin's own net.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - 0.216 um, VDD and VSS every 2.7 um
   * - M6
     - 0.288 um, VDD and VSS every 2.7 um
   * - M7
     - 0.544 um, VDD and VSS every 5.4 um over the whole die height, the block's supply pins
   * - over the macros
     - M5 straps of 0.12 um every 2.16 um join the macros' M4 supply stripes to the M6 grid

The 177.552 um core carries 33 M7 straps of each supply. The drop is judged with a feed point wherever a chip M8
strap crosses an M7 pin, with the chip's straps 21.6 um apart along each pin, VDD's at 5.4 um from the die's south
edge and VSS's at 16.2 um. On the narrower core the logic draws the same power from a smaller area, and the drop
at SS came to 0.29% on VDD and 0.33% on VSS (run ``signoff_outline_53``), against 0.33% on the 1.3:1 core. That
is a third of the block's 1% share, so the straps and the feed pitch of the earlier grid were kept.

Release 2.0
-----------

Release 2.0 is a speed grade of release 1.4. It has the function of 1.4 and behaves exactly as 1.4 at every port
in every cycle, with ``core_clk`` at 1474.56 MHz and ``axi_clk`` at 737.28 MHz. The register map, the responses
and every cycle count are those of 1.4, so firmware sees no change but time. ``TABLE_DONE`` of an automatic pass is
still set exactly 2,065 cycles after ``CAPTURE_DONE``, and the limit of 6,400 cycles for an iteration stands. The
workload's iteration of 6,206 cycles (see `Pipelines and iteration time`_) takes 4.21 us at 2.0 against 5.05 us
at 1.4.

Release 2.0 is a new layout from the RTL, not an ECO of 1.4. Its ports, pin edges and pin order are those of 1.0,
and its outline is sized at 53% starting utilization from its own netlist. Its sign-off configuration is
``dpd_adapt_1474``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.4
     - Release 2.0
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - 813.8 ps (1228.8 MHz, 30.72 MHz x 40)
     - 678.1 ps (1474.56 MHz, 30.72 MHz x 48)
     - 24 ps, 8 ps
   * - ``axi_clk``
     - 1627.6 ps (614.4 MHz)
     - 1356.2 ps (737.28 MHz)
     - 49 ps, 8 ps

The periods are rounded down to 0.1 ps from 678.17 and 1356.34 ps, so the constraints are slightly tighter than
the clocks. The uncertainties are those of the requirements and do not scale with the clock. ``axi_clk`` is
``core_clk`` divided by two outside the block, synchronous, with every rising edge on a rising edge of
``core_clk``, and paths between the two clocks get 20 ps more uncertainty for the skew between the clock pins, as
in 1.0. A path from ``core_clk`` to ``axi_clk`` therefore has 678.1 ps for setup.

The shift mode is that of 1.0, with both clocks at 100 MHz and budgets of 2 ns at the ports.

Every bench run of 2.0 clocks ``core_clk`` at 678.1 ps through the bench's period argument
(``+period_ns=0.6781``), and ``axi_clk`` rises with every second rising edge of ``core_clk``. The workload run that
gives the activity for power is one of these runs.

Port budgets
~~~~~~~~~~~~

The port budgets stay in picoseconds, because the delays of the neighbouring blocks do not scale with this
block's clock. Each of these paths ends or starts at a register beside the pins, and that register's path inside
the block keeps what the period leaves after the setup uncertainty and the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the pins
     - Left inside the block, 1.4
     - Left inside the block, 2.0
   * - ``tx_in_*``
     - ``core_clk``
     - 366 ps in
     - 423.8 ps
     - 288.1 ps
   * - ``tx_out_*``
     - ``core_clk``
     - 407 ps out
     - 382.8 ps
     - 247.1 ps
   * - ``obs_*``
     - ``core_clk``
     - 326 ps in
     - 463.8 ps
     - 328.1 ps
   * - ``s_axi_*`` inputs and outputs, ``irq``
     - ``axi_clk``
     - 895 ps in and out
     - 683.6 ps
     - 412.2 ps

The sample bus output is the tightest, with 247.1 ps from the clock of its register to the pin. The scan ports do
not shift in ``func`` but keep a budget there, so that their paths stay timed. It is about half a ``core_clk``
period, 400 ps in 1.0 to 1.4 and 340 ps in 2.0.

Reset lengths
~~~~~~~~~~~~~

The pipelines behind each reset are those of 1.4, so the minimum lengths of the table in `Resets`_ stay the same
in cycles and become shorter in time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release 1.4
     - Release 2.0
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 6.51 ns
     - 5.42 ns
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - 6.51 ns
     - 5.42 ns

Outline and scan chains
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of 2.0 is that of 1.4, synthesized for 678.1 ps, so its netlist is larger than 1.0's. The floorplan
script of 1.0 sizes the core from it at 53% with the least height that the upright memories allow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 to 1.4
     - Release 2.0
   * - standard cells at the floorplan
     - 4,441 um²
     - 4,553 um²
   * - core
     - 177.552 x 167.940 um
     - 178.416 x 167.940 um
   * - die
     - 181.872 x 172.260 um (31,329 um²)
     - 182.736 x 172.260 um (31,478 um²)

The chains are stitched by location as in 1.0, after the first global placement of 2.0. Chain 0 holds the 87
``axi_clk`` flip-flops, chain 1 holds 352 ``core_clk`` flip-flops and chains 2 to 15 hold 353 each, 5,381 in all.
A shift through a ``core_clk`` chain of 2.0 therefore takes 353 cycles. The 52 spare flip-flops of 2.0 are on no
chain, as in 1.3.

Release 3.0
-----------

Release 3.0 has the function of release 1.5 at 1228.8 MHz, with ``core_clk`` at 813.8 ps and ``axi_clk`` at
1627.6 ps as in 1.5. Its REF, OBS and RES are built from macros 84 um tall, so that the core can be 1.3:1 at 53%
starting utilization. Every earlier release misses that aspect ratio, because a 2048x39 stands 166.6 um tall
while a 1.3:1 core of 1.0's area at 53% would be 151.5 um tall (see `Outline`_).

Release 3.0 is a new layout from the RTL, as 2.0 is, and releases 1.0 to 2.2 stay as they are. Its RTL is that of
1.5 with three new modules, the row register ``row_buffer`` and the macro wrappers ``sram_256x256`` and
``sram_256x64``. ``dpd_adapt`` connects them in place of the three 2048x39 wrappers, and ``register_file`` marks
the window reads for them. Its sign-off configuration is ``dpd_adapt_wide``.

Every port of 3.0 behaves as in 1.5 in every cycle, from reset and with any traffic, with the one exception that
`Early ends`_ gives for each stream. The pipeline depth, the register map, every response and every cycle figure
of the interface description are those of 1.5, so ``TABLE_DONE`` of an automatic pass is still set exactly 2,065
cycles after ``CAPTURE_DONE``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - One row holds
   * - REF
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - eight reference samples of 32 bits
   * - OBS
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - eight observation samples of 32 bits
   * - OBS_BIN
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - the eight 7-bit bins of the same samples in bits 55 to 0, with bits 63 to 56 written as 0
   * - RES
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - eight samples of u, 32 bits each
   * - BIN_XRE, BIN_XIM, BIN_EN
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - as in 1.0
   * - TABLE
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - as in 1.0

The two new macros are the kit's abstracts, as its 2048x39 is.

.. list-table::
   :header-rows: 1

   * - Property
     - ``fakeram7_256x256``
     - ``fakeram_256x64``
   * - Words
     - 256 of 256 bits
     - 256 of 64 bits
   * - Pins
     - M4, on one vertical edge, 0.144 um apart
     - M4, on one vertical edge, 0.288 um apart
   * - Obstruction
     - M1 to M4
     - M1 to M4
   * - Timing
     - the tables of the 2048x39
     - the tables of the 2048x39
   * - Write mask
     - none
     - none
   * - Read data after a cycle without a read
     - unknown
     - unknown

Because the timing tables are those of the 2048x39, the figures of `Macro clocks and hold`_ hold for the new
macros too. Without a write mask a row can only be written whole, so each stream collects a row in a row
register before the row is written (see `Row registers`_).

Row and slot map
~~~~~~~~~~~~~~~~

Sample n of a stream lies in row n / 8, rounded down, at slot n mod 8. In REF, OBS and RES slot s is bits 32s + 31
to 32s of the row, with I in the low 16 bits and Q in the high 16 bits as at the ports. In OBS_BIN the bin of slot
s is bits 7s + 6 to 7s. The 2,048 samples of a capture fill all 256 rows. For example, sample 2047 is slot 7 of
row 255, which is bits 255 to 224 of that row in REF, and its bin is bits 55 to 49 of row 255 in OBS_BIN.

Row registers
~~~~~~~~~~~~~

Each stream has one row register, an instance of ``row_buffer`` beside its macro. A row register has seven
places of 32 bits, or 39 bits in the register of OBS, which keeps each sample with its bin. Every place has its
own clock gate and is clocked only when it loads.

.. list-table::
   :header-rows: 1

   * - Register
     - Stream
     - Places
     - Flip-flops in the places
   * - ``u_ref_row``
     - REF
     - 7 of 32 bits
     - 224
   * - ``u_obs_row``
     - OBS and OBS_BIN
     - 7 of 39 bits
     - 273
   * - ``u_res_row``
     - RES
     - 7 of 32 bits
     - 224

Each register also has five flip-flops that follow a read to its data, and the three registers add 21 clock
gates.

A write of slot 0 to 6 loads the place of that slot and leaves the macro idle. The write of slot 7 writes the
whole row on the edge on which 1.4 wrote that sample, from places 0 to 6 and, for slot 7, straight from the
write data.

A stream read reads the macro only for slot 0, on the edge on which 1.4 read the slot-0 sample and never
earlier. Slot 0 goes on straight from the macro's read data in the cycle in which 1.4 used it. On the next edge
the register loads the row, slots 1 to 6 into places 1 to 6 and slot 7 into place 0, which slot 0 no longer
needs. The register then hands on slots 1 to 7 in the following cycles. This relies on the replay unit, which
reads every address of a pass in order, one in each cycle.

A memory-window read reads the macro for every slot, selects the slot of its address from the read data and
leaves the places as they are. The register file tells each row register which of its reads are window reads
(``ref_window``, ``obs_window`` and ``res_window``). While a stream runs, each macro and each place sees one
access in eight cycles.

The row registers add one path that counts, the one of slot 0. It runs from the macro's clock pin through the
macro's read data and the slot select to the register that takes the sample, a word register of the replay
unit or, for a window read, the register file's memory word. It starts with the macro's clock-to-output of
218 ps, 240 ps with sign-off's 10% derate, and it is timed at SS.

Read and write edges
~~~~~~~~~~~~~~~~~~~~

Edges are numbered as in `The bin loop`_. The tables compare each access of 3.0 with the access of 1.4 that
it replaces. For a write of row r, w is the edge on which 1.4 writes sample 8r + k.

.. list-table::
   :header-rows: 1

   * - Sample
     - Edge
     - Release 1.4
     - Release 3.0
   * - 8r + k, k from 0 to 6
     - w
     - writes address 8r + k
     - place k takes the sample, and the macro is not accessed
   * - 8r + 7
     - w
     - writes address 8r + 7
     - the macro writes row r from places 0 to 6 and the write data

For a stream read of row r, e is the edge on which 1.4 reads address 8r.

.. list-table::
   :header-rows: 1

   * - Edge
     - Release 1.4
     - Release 3.0
   * - e
     - reads address 8r
     - reads row r
   * - e + 1
     - takes sample 8r from the macro and reads address 8r + 1
     - takes slot 0 from the macro's read data, and the places load the row
   * - e + 1 + k, k from 1 to 7
     - takes sample 8r + k from the macro
     - takes slot k from place k, or slot 7 from place 0

A window read of sample n reads row n / 8 on the edge on which 1.4 reads address n, and the register file
takes slot n mod 8 of the read data on the next edge, as it takes the word of 1.4.

No read of 3.0 comes before the read of 1.4 that it replaces, and every row is written on an edge on which 1.4
wrote, so a single-port macro never sees a read and a write on one edge. The last row of a capture is written on
the edge on which 1.4 wrote sample 2047. An automatic table pass then reads row 0 of REF and OBS on the edges on
which 1.4 read their address 0, and the third pass follows the last RES write of the second pass in the same way.

Early ends
~~~~~~~~~~

A row reaches its macro only with its slot 7, so the samples of a row that a stream has not finished are held in
its row register alone. When a capture or a second pass ends early, those samples are lost, and the row keeps
the contents it had before. 1.4 kept the samples that it had written before the end.

.. list-table::
   :header-rows: 1

   * - Stream
     - Ended early by
     - Left in the memory
     - Reads may differ until
   * - REF
     - a core reset during a capture, or ``CAPTURE_ERROR``
     - the row that REF was collecting, as it was before the capture
     - the next capture that completes
   * - OBS and OBS_BIN
     - a core reset during a capture, or ``CAPTURE_ERROR``
     - the row that OBS was collecting, as it was before the capture
     - the next capture that completes
   * - RES
     - a core reset during the second pass
     - the row that RES was collecting, as it was before the pass
     - the next second pass that completes

REF and OBS can each leave such a row, at different indices when ``ALIGN`` is not 0. Reads of those rows may
differ from 1.4's, and so may every result computed from them (bin sums and counts, RES, R[k] and p[k]) until it
is computed again from rows that a completed capture or second pass wrote. No other read differs. 1.4 already
leaves REF and OBS undefined after ``CAPTURE_ERROR``, so the exception adds to 1.4's behaviour only after a core
reset.

Memory list and IR-drop figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements name the capture memories, two 2048x39 for the capture and a third for RES, seven macros in
all, and give the IR-drop figure of 3 mW for each 2048x39, which carries one stream of samples. Release 3.0 has
eight macros and no 2048x39, so its memory list is not that of the requirements, and the figures of its two new
shapes are derived here rather than given.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Figure each
     - Derivation
   * - ``fakeram7_256x256``
     - REF, OBS, RES
     - 3 mW
     - each carries one stream of samples, as a 2048x39 does
   * - ``fakeram_256x64``
     - OBS_BIN
     - 0.75 mW
     - read and written in the same cycles as OBS, with a quarter of its word width
   * - ``fakeregfile_128x64``
     - BIN_XRE, BIN_XIM, BIN_EN
     - 1.5 mW
     - the figure of 1.0
   * - ``fakeram7_128x64``
     - TABLE
     - 1.5 mW
     - the figure of 1.0
   * - all eight
     -
     - 15.75 mW
     - against 15 mW for the seven of 1.0

The locked limits of ``dpd_adapt_wide`` hold these figures. The kit's 256x256 and 256x64 are abstracts, so the
chip needs the memory supplier's views of these two shapes before tape-out (see the integration notes,
Release 3.0).

Power goal
~~~~~~~~~~

Release 3.0 is built from the RTL rather than by ECO, so its flow ends with the power recovery of 1.2 and 2.1 as
a scripted stage on the routed layout. Its goal starts from 1.1's logic before any recovery, not from
1.4's, which includes the recovery of 1.2.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at SS (mW)
   * - logic of 1.1 before any recovery
     - 8.90
   * - recovery of 1.2 in the clock tree
     - -0.69
   * - recovery of 1.2 in the data step
     - -0.26
   * - row registers and their gated clocks, each loading once in eight cycles
     - 0.50
   * - memories, by the figures above
     - 15.75
   * - sum
     - 24.20
   * - longer bus wires of the wider outline, and the delay that the hold margin at the edge needs
     - 0.30
   * - goal on the workload run at 813.8 ps
     - 24.50

The clock network took 1.47 mW after the recovery of 1.2. The tree of 3.0 is built from 1.2's cells from the
start, and the 21 gated clocks of the row registers and their leaves are allowed 0.33 mW, so the goal for the
clock network is 1.80 mW.

Size and outline
~~~~~~~~~~~~~~~~

The estimate for 3.0 was 33,500 logic cells, the 31,572 of 1.4 and about 2,000 for the row registers, the slot
selects and the clock gates. Synthesis of the 3.0 copy (``make r3-synth``) gives 34,170 cells, of which 6,110 are
flip-flops, 2.0% over the estimate, so the planned size stands. The floorplan script of 3.0 sizes the core from
that netlist, 4,886 um² of standard cells and 10,285 um² of macros, at 53% and 1.3:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - From the frozen netlist
   * - core
     - about 193 x 148.5 um
     - 192.672 x 148.500 um (28,612 um²)
   * - die
     - about 197 x 153 um
     - 196.992 x 152.820 um (30,104 um²)
   * - utilization at the floorplan
     - 53%
     - 53.0% of the core in cells and macros
   * - aspect ratio, long along the bus
     - 1.30
     - 1.297
   * - west and east pin pitch
     - whole M4 and M6 tracks
     - 0.960 um, from y 13.548 to 139.280 um
   * - ports
     - on the edges of 1.0, in the order of 1.0
     - on the edges of 1.0, in the order of 1.0

The pitch of the sample bus changes because 132 pins 1.152 um apart span 151 um, more than the core is tall. The
floorplan's DEF holds 55.1% of the core once the scan flip-flops and tap cells are in, and the layout that the
power recovery leaves 56.9%.

RTL freeze
~~~~~~~~~~

The RTL of 3.0 is frozen at commit 3274669: the 1.5 copy with ``release3/rtl.patch`` and the files of
``release3/rtl/``. It differs from the first freeze (commit a6fef50, the 1.4 copy) only by the reset crossings of
1.5 (see `Resets`_), and the floorplan script gives its netlist the same outline, so the die area of 30,104 um² is
still the figure to lock. A later RTL change of 3.0 needs
a reason from a report, a review or a failing test, named in its commit, and must pass the lockstep bench.
