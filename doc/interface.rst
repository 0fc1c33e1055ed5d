Interface of dpd_adapt
======================

This page gives what is seen at the ports and through the registers of ``dpd_adapt``. You can verify the block
from it alone. Numeric formats and the passes themselves are in the specification.

The page describes release 1.5. Release 1.4 differs only at a core reset. Its readies and ``tx_out_valid`` fall as
soon as ``core_rst_n`` asserts, between clock edges, and a transfer that its slave had taken is answered with
SLVERR from that moment. Its core takes the reset at the first ``core_clk`` edge, so a capture cut off by a reset
writes one sample fewer where that edge is not an ``axi_clk`` edge. It leaves the reset two ``core_clk`` cycles
earlier than 1.5, or three where ``core_rst_n`` rises in the first half of an ``axi_clk`` cycle, and its slave
takes its first transfer after the reset one ``axi_clk`` cycle earlier. Releases 1.1 to 1.3 are release 1.4, except
that bit 2 of ``CAPTURE_CONFIG`` (``AUTO_TABLE``) reads 0 and ignores writes, so a capture never starts a table
pass by itself. Release 1.0 is release 1.1 without the ``CAPTURE_ERROR_INFO`` register. Releases 2.0 and 2.1 are
release 1.4 at faster clocks, and release 2.2 is release 1.5 at those clocks (see `Release 2.0`_). Release 3.0 is
release 1.5 with other capture memories (see `Release 3.0`_).

Ports
-----

All ports are synchronous to the clock in the third column, except the two resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction and width
     - Clock
     - Function
   * - ``core_clk``
     - in, 1
     -
     - Sample clock, 1228.8 MHz
   * - ``axi_clk``
     - in, 1
     -
     - Register clock, 614.4 MHz, ``core_clk`` divided by two outside the block
   * - ``core_rst_n``
     - in, 1
     - asynchronous
     - Reset of the ``core_clk`` domain, active low
   * - ``axi_rst_n``
     - in, 1
     - asynchronous
     - Reset of the ``axi_clk`` domain, active low
   * - ``tx_in_data``
     - in, 128
     - ``core_clk``
     - Predistorted samples of four chains. Chain c is bits 32c+31 to 32c, I in the low and Q in the high 16 bits
   * - ``tx_in_valid``
     - in, 4
     - ``core_clk``
     - One valid for each chain
   * - ``tx_out_data``
     - out, 128
     - ``core_clk``
     - ``tx_in_data`` exactly two cycles later
   * - ``tx_out_valid``
     - out, 4
     - ``core_clk``
     - ``tx_in_valid`` exactly two cycles later
   * - ``obs_data``
     - in, 32
     - ``core_clk``
     - Observation receiver sample, I in the low and Q in the high 16 bits
   * - ``obs_bin``
     - in, 7
     - ``core_clk``
     - Magnitude bin of the observation sample
   * - ``obs_valid``
     - in, 1
     - ``core_clk``
     - Observation valid
   * - ``s_axi_*``
     - AXI4-Lite slave
     - ``axi_clk``
     - 16-bit byte addresses, 32-bit data, ``wstrb``, no protection signals
   * - ``irq``
     - out, 1
     - ``axi_clk``
     - Level interrupt, straight from a register
   * - ``scan_en``
     - in, 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in 16, out 16
     - both
     - Scan chains, stitched in the layout. ``scan_out`` has no meaning while ``scan_en`` is 0

Chain c of the sample bus leaves the block exactly two ``core_clk`` cycles after it enters, data and valid alike.
The sample bus takes the core reset from its own synchronizer on ``core_clk``: ``tx_out_valid`` comes from a
register that the reset clears, so it falls at the first ``core_clk`` edge after ``core_rst_n`` asserts and changes
only at ``core_clk`` edges, and ``tx_in_valid`` is ignored from that edge until the second ``core_clk`` edge after
``core_rst_n`` rises. The bus can therefore carry samples again up to three ``core_clk`` cycles before the rest of
the block leaves the reset (see `Resets`_). ``tx_out_data`` is not reset and has no meaning while its valid is low.

Every AXI output comes from a register. The AXI reset gates each of them, so that it falls as soon as ``axi_rst_n``
asserts. The core reset reaches them only through registers of ``axi_clk``, so on a core reset alone they change
only at ``axi_clk`` edges. The slave takes one transfer at a time and answers it before it takes the next. It
raises no ready before the ``axi_clk`` edge after the one at which the master takes the response. A write needs
``awvalid`` and ``wvalid`` together, and ``awready`` and ``wready`` are then raised together for one cycle, one or
more cycles later.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide, and bits that a table does not name read as 0 and
ignore writes. All values reset to 0 on a core reset unless the table says otherwise. An AXI reset alone changes
none of them, apart from a write that it cuts off (see `Resets`_).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``INFO``
     - read only
     - [3:0] number of lanes (``LANES``)
   * - 0x0004
     - ``COMMAND``
     - write only, reads 0
     - [0] ``CAPTURE``, [1] ``TABLE_PASS``, [2] ``CORRELATE``
   * - 0x0008
     - ``STATUS``
     - see fields
     - [0] ``BUSY`` (read only), [1] ``CAPTURE_DONE``, [2] ``TABLE_DONE``, [3] ``CORRELATE_DONE``,
       [4] ``CAPTURE_ERROR`` (each of [4:1] is set by the engine and cleared by writing 1)
   * - 0x000C
     - ``IRQ_ENABLE``
     - read and write
     - [4:1] enable of the ``STATUS`` bit of the same number
   * - 0x0010
     - ``CAPTURE_CONFIG``
     - read and write
     - [1:0] ``CHAIN``, [2] ``AUTO_TABLE`` (from release 1.4), [25:16] ``ALIGN`` (0 to 1023 cycles)
   * - 0x0014
     - ``CAPTURE_ERROR_INFO``
     - read only, from release 1.1
     - [0] ``REFERENCE``, [1] ``OBSERVATION``, [27:16] ``CYCLE``, the end of the last failed capture (see
       `Capture error report`_)
   * - 0x0100 + 4k
     - ``TAP[k]``, k < ``LANES``
     - read and write
     - [11:0] I, [27:16] Q of filter tap k, 12-bit two's complement with 10 fraction bits
   * - 0x0200 + 32k + 4j
     - lane k results, k < ``LANES``
     - read only
     - j = 0 to 7: R[k] real low, real high, imaginary low, imaginary high, then p[k] in the same order
   * - 0x1000 + 32b + 4j
     - bin b, b < 128
     - read only
     - j = 0 to 6: cross-product real low, real high, imaginary low, imaginary high, energy low, energy high,
       hit count [11:0]. j = 7 is unmapped
   * - 0x2000 + 4b
     - ``TABLE[b]``, b < 128
     - read and write
     - [11:0] I, [27:16] Q of the complex gain of bin b, 12-bit two's complement with 10 fraction bits
   * - 0x8000 + 4n
     - ``REF[n]``, n < 2048
     - read only
     - [15:0] I, [31:16] Q of captured reference sample n
   * - 0xA000 + 4n
     - ``RES[n]``, n < 2048
     - read only
     - [15:0] I, [31:16] Q of u[n], written by the second pass
   * - 0xC000 + 8n
     - ``OBS[n]``, n < 2048
     - read only
     - [15:0] I, [31:16] Q of captured observation sample n
   * - 0xC004 + 8n
     - ``OBS_BIN[n]``, n < 2048
     - read only
     - [6:0] bin of captured observation sample n

A 40-bit sum is read as two words. The low word holds bits 31 to 0, and the high word holds bits 39 to 32
sign-extended to 32 bits. Every address that the table does not list is unmapped, including taps and lane results
of k at or above ``LANES``. In release 1.0 the address 0x0014 is unmapped too, and a read or a write of it is
answered with DECERR.

The bin sums, ``TABLE``, ``REF``, ``RES``, and ``OBS`` with ``OBS_BIN`` are the memory windows. The memories are
not cleared by any reset. A bin whose valid bit is clear reads as 0 in every word. The valid bits are cleared by a
core reset and at the start of every table pass, and a bin's bit is set when the table pass first adds a sample
into it.

The lane results hold no reset value. They are defined once a ``CORRELATE`` command has completed. A reset leaves
them as they are, except that a core reset during ``CORRELATE`` leaves them undefined until the next ``CORRELATE``
completes.

Responses
---------

Each transfer gets exactly one response. The first rule in this list that applies decides it, and read data is 0
with every response other than OKAY.

1. An address with bit 1 or bit 0 set is answered with SLVERR.
2. An unmapped address is answered with DECERR.
3. A write whose ``wstrb`` is not 0xF is answered with SLVERR.
4. A write to a read-only location is answered with SLVERR.
5. An access to a memory window while ``BUSY`` is 1 is answered with SLVERR.
6. A write to ``COMMAND`` while ``BUSY`` is 1, or with more than one of bits [2:0] set, is answered with SLVERR.
7. Every other transfer is answered with OKAY.

A transfer that is answered with SLVERR or DECERR has no effect. A write of 0 to ``COMMAND`` while ``BUSY`` is 0
is answered with OKAY and starts nothing.

Commands
--------

Write one bit of ``COMMAND`` to start a command. ``BUSY`` is set before the write response is given, and is
cleared when the command ends. When it ends the engine sets its done bit, or ``CAPTURE_ERROR`` for a failed
capture, in the same cycle as it clears ``BUSY``.

``CAPTURE`` copies ``CHAIN``, ``ALIGN`` and ``AUTO_TABLE`` when it starts. Later writes to ``CAPTURE_CONFIG`` apply
to the next capture. The capture then waits for the first ``core_clk`` cycle t0, from the one sampled at the fourth
``core_clk`` edge after the ``axi_clk`` edge at which the slave takes the ``CAPTURE`` write, in which
``tx_in_valid[CHAIN]`` is 1 at the ports. ``REF[n]`` receives chain ``CHAIN`` of ``tx_in_data`` from cycle t0 + n,
and ``OBS[n]`` and ``OBS_BIN[n]`` receive ``obs_data`` and ``obs_bin`` from cycle t0 + ``ALIGN`` + n, for n from 0
to 2047. If ``tx_in_valid[CHAIN]`` is 0 in one of the cycles t0 + 1 to t0 + 2047, or ``obs_valid`` is 0 in one of
the cycles t0 + ``ALIGN`` to t0 + ``ALIGN`` + 2047, the capture ends with ``CAPTURE_ERROR``, and the contents of
``REF`` and ``OBS`` are undefined. The cycles are counted at the ports. The engine sets ``CAPTURE_ERROR`` at the
third ``core_clk`` edge after the edge that samples the failing cycle, and ``CAPTURE_DONE`` at the third
``core_clk`` edge after the edge that samples cycle t0 + ``ALIGN`` + 2047 of a capture that completes.

``TABLE_PASS`` runs the first replay. It loads every lane's tap from ``TAP[k]`` when it starts, so a tap written
while the engine is busy applies to the next table pass. It clears every bin's valid bit, then adds the cross
product, energy and a hit of each sample into its bin. It ends with ``TABLE_DONE``.

``CORRELATE`` runs the second and third replays back to back. It reads ``TABLE`` as it stands when the command is
given, writes ``RES``, leaves R[k] and p[k] in the lane results, and ends with ``CORRELATE_DONE``.

One iteration is a ``TABLE_PASS`` and a ``CORRELATE``. Between them firmware reads the bins, solves the table and
writes ``TABLE``. The time from each command's write to its done bit, summed over the two commands, is at most
6,400 ``core_clk`` cycles.

Automatic table pass
--------------------

From release 1.4 a capture can start its own table pass. Set ``AUTO_TABLE`` before you write ``CAPTURE``. When a
capture that started with ``AUTO_TABLE`` at 1 completes, the engine sets ``CAPTURE_DONE`` and starts a table pass
in the same cycle, exactly as a ``TABLE_PASS`` command would. ``BUSY`` stays 1 from the ``CAPTURE`` write to the
end of that pass, and the pass ends with ``TABLE_DONE`` in the cycle in which ``BUSY`` clears. So ``CAPTURE_DONE``
is set while ``BUSY`` is still 1.

The pass is a table pass in every respect. It loads every lane's tap from ``TAP[k]`` when it starts, so a tap
written during the capture applies to it. It clears every bin's valid bit and then adds each sample into its bin,
and the bins read back exactly as after a ``TABLE_PASS`` command on the same capture with the same taps.

The pass takes the same number of ``core_clk`` cycles from its start as a commanded pass, and it starts in the cycle
in which ``CAPTURE_DONE`` is set. ``TABLE_DONE`` is therefore set exactly 2,065 cycles after
``CAPTURE_DONE``, which is never more than a ``TABLE_PASS`` command takes from its write to ``TABLE_DONE``. An
iteration of an automatic pass and a ``CORRELATE``, counted from ``CAPTURE_DONE`` to ``TABLE_DONE`` and from the
``CORRELATE`` write to ``CORRELATE_DONE``, takes at most 6,400 cycles.

A capture that fails ends with ``CAPTURE_ERROR`` and its report, and clears ``BUSY``, exactly as with
``AUTO_TABLE`` at 0. It starts no pass.

``CAPTURE_DONE`` raises ``irq`` if its enable is set, although the engine is still busy. Firmware that uses the
automatic pass enables ``TABLE_DONE`` instead and reads the bins once it is set. While the pass runs, a
``COMMAND`` write and a memory-window access are answered with SLVERR, as at any time that ``BUSY`` is 1.

With ``AUTO_TABLE`` at 0 the engine behaves exactly as in release 1.3.

Capture error report
--------------------

From release 1.1 ``CAPTURE_ERROR_INFO`` tells you in which cycle, and on which stream, the last failed capture
ended. The engine writes it in the same cycle as it sets ``CAPTURE_ERROR``, so from the end of a failed capture to
the next ``CAPTURE`` a read that sees ``CAPTURE_ERROR`` set also sees the report.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [0]
     - ``REFERENCE``
     - 1 if the capture ended with ``CAPTURE_ERROR`` in a cycle of the reference window, t0 + 1 to t0 + 2047, in
       which ``tx_in_valid[CHAIN]`` was 0
   * - [1]
     - ``OBSERVATION``
     - 1 if the capture ended with ``CAPTURE_ERROR`` in a cycle of the observation window, t0 + ``ALIGN`` to
       t0 + ``ALIGN`` + 2047, in which ``obs_valid`` was 0
   * - [27:16]
     - ``CYCLE``
     - That cycle, counted at the ports from t0 (0 to ``ALIGN`` + 2047)

Both bits are set only when both streams drop inside their own windows in the same cycle. A drop of
``tx_in_valid[CHAIN]`` after t0 + 2047 is legal and never sets ``REFERENCE``. With ``ALIGN`` at 0, a drop of
``obs_valid`` in cycle t0 gives ``OBSERVATION`` with ``CYCLE`` 0.

The register is cleared by a core reset and when a ``CAPTURE`` starts, and it reads 0 from the cycle after the
``CAPTURE`` write is accepted. It then holds its value until the next ``CAPTURE`` starts, so it reads 0 during a
capture and after a capture that completes. Clearing ``CAPTURE_ERROR`` by writing 1 to ``STATUS`` bit 4 leaves the
report as it is, and so does an AXI reset alone. The register is not a memory window, so you can read it while
``BUSY`` is 1. A write to it is answered with SLVERR, as for every read-only location.

``STATUS`` stays sticky as in release 1.0. Clear ``CAPTURE_ERROR`` before you write ``CAPTURE`` again, because a
later capture that completes leaves ``CAPTURE_ERROR`` set next to ``CAPTURE_DONE`` with a report of 0.

Interrupt
---------

``irq`` is 1 while any of ``STATUS`` bits [4:1] is 1 together with its ``IRQ_ENABLE`` bit. It follows a change of
``STATUS`` or ``IRQ_ENABLE`` within four ``axi_clk`` cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a whole write (``awvalid`` and ``wvalid``) are both waiting at the ``axi_clk`` edge at which the
       slave can take a transfer, for example presented in the same cycle
     - The write is taken first. The read is taken after the write response, and returns the value after the write.
       Otherwise the slave takes transfers in the order in which it sees them
   * - The engine sets a ``STATUS`` bit in the cycle in which a write of 1 clears it
     - The bit stays set
   * - A memory window is accessed while ``BUSY`` is 1
     - SLVERR, and a write has no effect
   * - A command is written while ``BUSY`` is 1
     - SLVERR, and the running command goes on unchanged
   * - A tap is written during a command
     - The register takes the value at once. The lanes use it from the next table pass
   * - ``CAPTURE_CONFIG`` is written during a capture
     - The register takes the value at once. The capture in progress keeps the values it copied, ``AUTO_TABLE``
       included, so the write decides only whether the next capture starts a pass
   * - ``COMMAND`` is written during an automatic table pass
     - SLVERR, and the pass goes on unchanged
   * - ``TABLE`` is written between ``TABLE_PASS`` and ``CORRELATE``
     - ``CORRELATE`` uses the new table
   * - A bin whose valid bit is clear is read
     - OKAY with 0 in every word
   * - Lane results are read while ``BUSY`` is 1
     - OKAY with the value that the register holds in that cycle, which is undefined while a ``CORRELATE`` runs
   * - ``CAPTURE_ERROR_INFO`` is read in the cycle in which a capture ends with ``CAPTURE_ERROR``
     - OKAY with either 0 or the whole report, never a part of it. The read returns the report exactly when a read
       of ``STATUS`` in its place would return ``CAPTURE_ERROR`` set
   * - ``CAPTURE_ERROR_INFO`` is read right after a ``CAPTURE`` write is accepted, for example presented in the
       same cycle as the write
     - OKAY with 0, also when the last capture failed, because the read is taken after the write's response

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block. Hold ``core_rst_n`` low for at
least 8 ``core_clk`` cycles and ``axi_rst_n`` low for at least 4 ``axi_clk`` cycles, with both clocks running. In
this section the first edge after a reset asserts is the first edge whose setup time the assertion meets. An
assertion inside an edge's setup and hold window may be taken at that edge or at the next.

While ``core_rst_n`` is in effect:

- ``tx_out_valid`` is low from the first ``core_clk`` edge after ``core_rst_n`` asserts, and ``tx_in_valid`` and
  the observation inputs are ignored,
- any capture, command or automatic table pass ends without a done bit, and ``BUSY`` is 0,
- every register of the map returns to its reset value, and every bin's valid bit is cleared,
- the AXI slave accepts no new transfer after the edge at which the block takes the reset, a transfer that it has
  taken and not yet answered by then is answered with SLVERR, and a response that is already presented stays as
  it is until the master takes it.

Every unit, the register file and the AXI slave take the core reset together, at the first ``axi_clk`` edge after
``core_rst_n`` asserts, and leave it together at the third ``axi_clk`` edge after it rises. Only the sample pipe
takes it from its own synchronizer, at the first ``core_clk`` edge, which lies within one ``core_clk`` cycle of
that ``axi_clk`` edge, since the two synchronizers of ``core_rst_n`` may see the pin up to 400 ps apart. From that
``axi_clk`` edge on, ``awready``, ``wready`` and ``arready`` are low. A ready that is high before it stays high up
to that edge, so the master can still complete a handshake at it, and that transfer is answered with SLVERR and has
no effect. A response that the slave presents at that edge or earlier is the core's own answer, and the core did
that transfer before the reset.

While ``axi_rst_n`` alone is in effect the core keeps running. A command in progress completes, and sets its done
bit. A capture that started with ``AUTO_TABLE`` at 1 still starts its table pass, which sets ``TABLE_DONE``, and
``AUTO_TABLE`` keeps its value. The AXI slave drops any transfer in progress without a response, and its outputs
are low. A write that it had already taken may or may not take effect, and a ``COMMAND`` write among them may
start its command. ``irq`` falls as soon as ``axi_rst_n`` asserts, as the ``s_axi`` outputs do.

The AXI slave accepts its first transfer no earlier than the cycle in which both resets have ended inside the
block. ``awready``, ``wready`` and ``arready`` stay low until then, so a request that is presented in the first
cycle after a reset ends waits, and is then answered as above.

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 1474.56 MHz (678.1 ps) and ``axi_clk`` at 737.28 MHz (1356.2 ps), still
``core_clk`` divided by two with every rising edge on a rising edge of ``core_clk``. Its ports, register map,
responses and resets, and its behaviour at every port in every cycle, are those of release 1.4, and so are those
of 2.1. Release 2.2 behaves as release 1.5 in every cycle. Everything on this page that is counted in cycles holds
for 2.0 to 2.2 unchanged, and only the time changes. For example ``TABLE_DONE`` of
an automatic pass is set exactly 2,065 cycles after ``CAPTURE_DONE``, which is 1.40 us at 2.0 against 1.68 us at
1.4.

The port budgets are those of 1.4 in picoseconds. They count from the mean clock arrival at the block's registers,
and every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the pins
   * - ``tx_in_*``
     - ``core_clk``
     - arrives at most 366 ps after the clock
   * - ``tx_out_*``
     - ``core_clk``
     - leaves at least 407 ps before the next clock
   * - ``obs_*``
     - ``core_clk``
     - arrives at most 326 ps after the clock
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - arrive at most 895 ps after the clock
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_clk``
     - leave at least 895 ps before the next clock

Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles (5.42 ns at 2.0) and ``axi_rst_n`` low for at least 4
``axi_clk`` cycles (5.42 ns), with both clocks running.

Release 3.0
-----------

Release 3.0 runs at the clocks of 1.5 and has its ports, register map, responses and resets. Its behaviour at
every port in every cycle is that of 1.5, apart from the early ends below, and every figure on this page that is
counted in cycles holds for 3.0 unchanged. For example ``TABLE_DONE`` of an automatic pass is set exactly 2,065
cycles after ``CAPTURE_DONE``. The memory windows keep their addresses and formats.

Inside the block REF, OBS and RES hold eight samples in each row of a macro, and a row is written only when its
eighth sample arrives. A capture or a second pass that ends early therefore leaves the row that it was filling as
it was before. Here a row is the eight samples 8r to 8r + 7, for example ``REF[96]`` to ``REF[103]``.

.. list-table::
   :header-rows: 1

   * - Event
     - Rows that read as they did before the event
     - Until
   * - A core reset during a capture, or a capture that ends with ``CAPTURE_ERROR``
     - the row of ``REF`` in which the capture stopped, unless it stopped right after the eighth sample of a row
     - the next capture that completes
   * - The same
     - the row of ``OBS`` and ``OBS_BIN`` in which the capture stopped, with the same exception. With ``ALIGN`` at
       0 it is the row of ``REF``. Otherwise it can be another, or none if the observation window had not begun
     - the next capture that completes
   * - A core reset during ``CORRELATE``, before its second pass has written ``RES[2047]``
     - the row of ``RES`` in which the second pass stopped, unless it stopped right after the eighth sample of a
       row
     - the next ``CORRELATE`` whose second pass runs to its end

For example, with ``ALIGN`` at 13 and a core reset in cycle t0 + 100, release 1.5 keeps ``REF[96]`` to ``REF[99]``
and ``OBS[80]`` to ``OBS[86]`` of the interrupted capture, while 3.0 returns the earlier contents of ``REF[96]`` to
``REF[103]`` and ``OBS[80]`` to ``OBS[87]``. Where the first ``core_clk`` edge after the pin falls is not an
``axi_clk`` edge, the capture takes the reset one cycle later and writes one sample more: 1.5 then also keeps
``REF[100]`` and ``OBS[87]``, and 3.0 completes OBS row 10 with those words.

Every result computed from such a row can also differ from 1.5's until it is computed again after a capture, or
a second pass, that completes. This holds for the bin sums and counts, R[k], p[k] and ``RES``. No other read
differs. After ``CAPTURE_ERROR`` release 1.5 leaves ``REF`` and ``OBS`` undefined as well, so nothing changes
for firmware that captures again after an error. After a core reset that ends a capture, capture again before
you use ``REF``, ``OBS`` or a result computed from them. After a core reset that ends ``CORRELATE``, run
``CORRELATE`` again before you read ``RES``.

The memories of 3.0 are not those that the requirements list. Eight macros, none of them a 2048x39, take the
place of seven with three 2048x39 (see the specification, Release 3.0, Memory list and IR-drop figures). You see
this only in the early ends above.
