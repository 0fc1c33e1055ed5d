Specification of dpd_adapt
==========================

``dpd_adapt`` is the adaptation engine of the digital predistortion (DPD) of a transceiver with eight transmit
chains. Two engines serve four chains each, in turn. The engine captures 2,048 aligned samples of one chain's
predistorted output and of the observation receiver, then replays them at one sample per clock to build the sums
from which firmware solves the two least-squares fits of the actuator model: a static complex-gain table indexed by
magnitude, and a short linear memory filter. The engine also carries the four chains' 128-bit sample bus from the
actuator partitions to the DAC interface through exactly two register stages.

The block is hardened flat on ASAP7 at 1228.8 MHz with seven SRAM macros. Ports and registers are given in the
interface description, which this page does not repeat.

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
