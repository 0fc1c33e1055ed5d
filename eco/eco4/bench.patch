--- a/tb/README.rst
+++ b/tb/README.rst
@@ -34,7 +34,7 @@
    * - ``tb/sample_source.sv``
      - Sample bus and observation source, the capture plans, the port recorder and the check of the two-stage bus
    * - ``tb/dpd_tests.sv``
-     - Register helpers, command and capture sequences, and the eight tests
+     - Register helpers, command and capture sequences, and the eleven tests
    * - ``tb/tb_dpd_adapt.sv``
      - Top: clocks, the design under test, the watchdog
    * - ``tb/files.f``
@@ -89,7 +89,7 @@
      - A response comes only for a taken transfer, stays unchanged until its ready, and carries read data 0 unless
        it is OKAY
    * - Iterations
-     - Each iteration takes at most 6,400 cycles (see below)
+     - Each iteration takes at most 6,400 cycles (see below), with a commanded or an automatic table pass
    * - Capture error report
      - ``CAPTURE_ERROR_INFO`` equals the model's report after every capture and in every check of the registers.
        The model takes the report from the port streams, and clears it at every accepted ``CAPTURE`` write and
@@ -185,6 +185,39 @@
        outcomes occur. After each core reset ``STATUS`` and the report are 0, and the sweep raised ``irq`` for the
        report before the reset in some cycles and not in others. After the AXI reset the report and
        ``CAPTURE_ERROR`` are as for a capture without it
+   * - ``auto_table``
+     - A commanded iteration. An automatic capture (chain 2, ALIGN 700) with new taps written in mid-capture and
+       ``STATUS`` read back to back from the ``CAPTURE`` write to ``TABLE_DONE``, then a commanded ``TABLE_PASS``
+       on the same capture. An automatic capture waited for by ``irq``, and a ``CORRELATE``. Captures at ALIGN 0
+       with one ``STATUS`` read presented in a chosen cycle from the last sample, without and with ``AUTO_TABLE``,
+       and with requests or an AXI reset during the pass. Two automatic passes on the plan of ``same_bin``, one
+       with each set of -2048 taps, each followed by ``CORRELATE``
+     - ``BUSY`` in every read until ``TABLE_DONE``, which comes with ``BUSY`` clear, and ``CAPTURE_DONE`` read
+       while ``BUSY`` is set. Every bin word after each automatic pass, and the commanded pass's bins equal to the
+       automatic pass's. ``CAPTURE_DONE`` in the same cycle as without ``AUTO_TABLE``, ``TABLE_DONE`` the same
+       number of cycles later in every trial, that number no larger than the commanded pass, and equal to
+       ``TABLE_PASS_CYCLES`` (2,065), the interface's figure. Every operand of the table pass reached -2048, I and Q
+   * - ``auto_table_edges``
+     - ``CAPTURE_CONFIG`` written in six patterns, with partial strobes and at 0x0012. Two failed automatic
+       captures (bus valid low at t0 + 500, observation valid low at t0 + 1240). ``AUTO_TABLE`` cleared during an
+       automatic capture and set during a capture without it, both before t0 and in the window, each followed by
+       a capture with the value left. During an automatic pass ``TAP`` writes, ``COMMAND`` writes of 0x1, 0x2,
+       0x4 and 0, accesses to every memory window and a ``CAPTURE_CONFIG`` write. An automatic capture with
+       ``irq`` enabled for ``TABLE_DONE`` alone
+     - Reset value 0, bit 2 read back with the other fields unchanged, and refused writes change nothing. A
+       failed capture ends with ``CAPTURE_ERROR``, ``BUSY`` clear and its report, and for 4,000 cycles after it
+       ``STATUS`` stays as it is, ``irq`` does not rise and the bins keep the last pass. The value copied at the
+       start decides whether a pass follows. Every ``COMMAND`` write and window access during the pass gets
+       SLVERR, the bins follow the taps at the start of the pass, and the next commanded pass takes the taps
+       written during it. ``irq`` rises once, with both done bits set and ``BUSY`` clear
+   * - ``auto_table_resets``
+     - ``axi_rst_n`` alone during an automatic capture and during its pass. ``core_rst_n`` during the pass and
+       during the capture, and a minimum-length ``core_rst_n`` asserted in each of the 15 ``core_clk`` cycles from
+       two before the last sample to 12 after it. An automatic iteration at the end
+     - After an AXI reset the pass completes with ``TABLE_DONE``, the bins match the model and ``AUTO_TABLE`` keeps
+       its value. After a core reset every register reads its reset value, every bin reads 0, ``REF``, ``OBS`` and
+       ``TABLE`` keep their contents, and for 4,000 cycles ``STATUS`` stays 0 and ``irq`` does not rise. The
+       sweep raised ``irq`` for ``CAPTURE_DONE`` before the reset in some cycles and not in others
 
 Every run other than ``start`` holds both resets for 16 ``core_clk`` cycles at power-on. Nothing is judged until the
 resets have been held for four cycles. The simulator starts the RTL from all ones in the sign-off runs, and the
@@ -245,6 +278,118 @@
 ``irq``. The run fails if an iteration exceeds 6,400 cycles, and prints the largest count of the run once at its
 end.
 
+For an automatic pass the first part is counted from the last sample of the capture at the ports to the cycle in
+which ``irq`` rises for ``TABLE_DONE``. ``CAPTURE_DONE`` is never set before the last sample, so this is also an
+upper bound of the interface's count from ``CAPTURE_DONE``.
+
+Automatic table pass
+--------------------
+
+Release 1.4 adds ``AUTO_TABLE``, bit 2 of ``CAPTURE_CONFIG``. Its bench is this one with ``eco/eco4/bench.patch``
+applied to the copy of release 1.1, and adds the runs ``auto_table``, ``auto_table_edges`` and
+``auto_table_resets``. The bench writes ``AUTO_TABLE`` into every ``CAPTURE_CONFIG`` value from a flag of its own,
+which stays 0 in every run of releases 1.0 to 1.3. A capture takes the bit from the bench's copy of the register at
+the ``CAPTURE`` write. When such a capture completes, the bench waits for both done bits, runs the model's table
+pass with the taps that the register held at the end of the capture, and checks every bin word.
+
+The reference model is unchanged. It holds neither the register map nor the timing of the commands, and an
+automatic pass computes the same bins as a commanded one, so the bench calls the same table pass of the model for
+both.
+
+Cycles of the pass
+~~~~~~~~~~~~~~~~~~
+
+``irq`` follows ``STATUS`` only within four ``axi_clk`` cycles, so the run ``auto_table`` finds the cycles of the
+done bits with ``STATUS`` reads. Each trial is a capture at ALIGN 0 whose t0 is placed so that one ``STATUS`` read
+is presented a chosen number of cycles after the last sample, always in the first half of an ``axi_clk`` cycle. A
+search over that offset gives the first offset at which the read returns ``CAPTURE_DONE``, and then the first at
+which it returns ``TABLE_DONE``. Every read has the same latency from its presentation, so the difference of the
+two offsets is the number of cycles from ``CAPTURE_DONE`` to ``TABLE_DONE``. Each read must also return exactly
+``BUSY`` before the first offset, ``BUSY`` with ``CAPTURE_DONE`` after it, and both done bits without ``BUSY`` from
+the second offset on. The search covers -32 to 64 cycles for ``CAPTURE_DONE`` and 24 cycles either side of the
+``irq`` estimate for ``TABLE_DONE``, and fails if the bit is not found inside.
+
+The exact figure is the parameter ``TABLE_PASS_CYCLES`` in ``tb/dpd_tests.sv``, 2,065 as the interface gives it.
+The run also requires that the automatic pass takes no more cycles than the commanded pass of the same run,
+counted from its write to the ``irq`` rise. Passes that are waited for by ``irq``
+are checked against the found figure to within 8 cycles, the four ``axi_clk`` cycles that each ``irq`` may take.
+
+.. list-table:: Run ``auto_table`` with ``+seed=1`` on the copy of release 1.4 (RTL patch of commit c9348bd), simulated directly with Verilator
+   :header-rows: 1
+
+   * - Figure
+     - Cycles
+   * - ``CAPTURE_DONE`` to ``TABLE_DONE`` of the automatic pass, from ``STATUS`` reads
+     - 2,065
+   * - ``TABLE_PASS`` write to the ``irq`` rise for ``TABLE_DONE``
+     - 2,074
+   * - ``irq`` rise for ``CAPTURE_DONE`` to the one for ``TABLE_DONE``, in four passes
+     - 2,064 to 2,066
+   * - Iteration with an automatic pass (last sample to ``irq``, then ``CORRELATE``)
+     - 6,203 and 6,204
+
+Expected values changed by release 1.4
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Every run of releases 1.0 to 1.3 runs on release 1.4 with ``AUTO_TABLE`` at 0. One expected value differs, and the
+line carries a comment.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Check
+     - Releases 1.1 to 1.3
+     - Release 1.4
+   * - ``axi``
+     - ``CAPTURE_CONFIG`` after a write of 0xFFFF_FFFF
+     - 0x03FF_0003
+     - 0x03FF_0007
+
+The run writes ``CAPTURE_CONFIG`` again before its next capture, so no capture of the run takes ``AUTO_TABLE``.
+
+Results of the 1.4 runs
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The sign-off command ran its bench, coverage and mutant checks on the copy of release 1.4 at commit b04d31e
+(``--only lock,design,bench,coverage,mutants``), and all five checks passed. All eleven runs passed. The three new
+runs took 1.0 to 1.2 seconds each and the eight earlier ones 4.7 seconds together. Coverage reached 843 of 843
+lines and 305 of 305 branches. The mutant check caught 28 of 30 drawn mutants and 19 of 20 in control logic. Its
+survivors are numbers 0, 15 and 98, the same three mutants as in the release 1.1 draw (see below), and the one
+mutant of the new logic in the draw, ``auto_copy`` set to 1 by the reset, was caught.
+
+With Verilator run directly as shown above on the RTL of release 1.1, the three new runs and ``axi`` fail, and the
+other seven pass. The first errors of each failing run were these::
+
+    axi                 CAPTURE_CONFIG (0010) reads 03ff0003, expected 03ff0007
+    auto_table          STATUS 00000002 during an automatic capture and pass (0 reads with CAPTURE_DONE)
+    auto_table_edges    CAPTURE_CONFIG (0010) reads 00000000, expected 00000004
+    auto_table_resets   CAPTURE_CONFIG after an AXI reset in the capture (0010) reads 00090001, expected 00090005
+
+The new runs were also run on four faulty copies of the 1.4 RTL outside the repository, and each fault failed a
+run.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Fault
+     - Failed run
+     - First error
+   * - ``AUTO_TABLE`` copied in every cycle, not when the capture starts
+     - ``auto_table_edges``
+     - ``STATUS when CAPTURE_DONE raised irq (0008) reads 00000002, expected 00000003``
+   * - A failed capture starts the pass as well
+     - ``auto_table_edges``
+     - ``STATUS at command end (0008) reads 00000011, expected 00000010``
+   * - ``AUTO_TABLE`` not cleared by the core reset
+     - ``auto_table_resets``
+     - ``CAPTURE_CONFIG (0010) reads 00000004, expected 00000000``
+   * - ``BUSY`` clear for one cycle between the capture and its pass, which starts a cycle later
+     - ``auto_table``
+     - ``STATUS 00000002 read -2 cycles after the last sample of an automatic capture, expected 00000003``
+
+The last copy gave a pass of 2,066 cycles, which only the check against ``TABLE_PASS_CYCLES`` rejects.
+
 Unit benches
 ------------
 
@@ -390,6 +535,13 @@
 - The limits of 40 cycles for ``CAPTURE_ERROR`` and 16 cycles for the bus after a core reset are the bench's own.
 - ``LANES`` keeps its default, because the bench overrides no parameter. The model takes 4 to 7.
 - ``scan_in`` stays 0 and ``scan_en`` stays low.
+- The comparison of the automatic pass with a commanded one counts the commanded pass to its ``irq``, which
+  allows up to four ``axi_clk`` cycles more than the commanded figure itself; the exact length rests on
+  ``TABLE_PASS_CYCLES``.
+- The cycles of the done bits of an automatic pass are found with ``STATUS`` reads at ALIGN 0 and chain 1 only,
+  and rest on the assumption that a ``STATUS`` read presented at the same phase always has the same latency.
+- That no pass follows a failed capture, a capture without ``AUTO_TABLE`` or a core reset is judged over the
+  4,000 cycles after it, about twice the length of a pass.
 - The earliest read of ``CAPTURE_ERROR_INFO`` after a ``CAPTURE`` write is the one presented with it, which the
   slave takes only after the write's response. A clear that came a few cycles after the write was accepted, but
   before that read, would go unseen.
@@ -414,4 +566,6 @@
   power-on reset is still held. No port changes. The proof reports "No output failed in 6 frames" and stops at its
   limit of 8 frames, so the mutant stays undecided. The release 1.1 draw does not contain this mutant. Its
   number 109 there is another mutant of the sequencer, which the bench catches, and its survivors are 0, 15 and 98
-  as described above.
+  as described above. The release 1.4 draw has the same three survivors. An automatic pass enters the table
+  pass through the same start pulse as a ``TABLE_PASS`` command, so it gives none of them a new way to show at the
+  ports.
--- a/tb/dpd_tests.sv
+++ b/tb/dpd_tests.sv
@@ -37,6 +37,19 @@
   localparam int END_SWEEP_LAST = 10;
   localparam int RESET_SWEEP_FIRST = -1;
   localparam int RESET_SWEEP_LAST = 8;
+  localparam int AUTO_TABLE = 2;
+  localparam longint PASS_WAIT_CYCLES = 4000;
+
+  // Cycles from CAPTURE_DONE to TABLE_DONE of an automatic pass, 0 while the interface does not give the figure
+  localparam longint TABLE_PASS_CYCLES = 2065;
+
+  // Requests made while an automatic pass runs
+  localparam int PASS_QUIET = 0;
+  localparam int PASS_REQUESTS = 1;
+  localparam int PASS_AXI_RESET = 2;
+
+  localparam int AUTO_RESET_FIRST = -2;
+  localparam int AUTO_RESET_LAST = 12;
 
   class dpd_test;
     virtual dpd_signals vif;
@@ -62,6 +75,24 @@
     longint max_iteration_cycles;
     int iterations_measured;
 
+    // Automatic table pass
+    bit auto_table_config;
+    bit capture_auto;
+    int pass_action;
+    bit taps_pending;
+    logic [31:0] pending_taps[MAX_LANES];
+    logic [31:0] bin_words[BINS][7];
+    longint auto_cycles;
+    longint auto_irq_cycles;
+    longint commanded_pass_cycles;
+    longint irq_wait_rise;
+    bit found_known;
+    longint found_offset;
+    bit done_known;
+    bit pass_known;
+    longint done_offset;
+    longint table_offset;
+
     function new(virtual dpd_signals signals, real period);
       vif = signals;
       period_ns = period;
@@ -82,6 +113,20 @@
       command_irq_rises = 0;
       max_iteration_cycles = 0;
       iterations_measured = 0;
+      auto_table_config = 0;
+      capture_auto = 0;
+      pass_action = PASS_QUIET;
+      taps_pending = 0;
+      auto_cycles = -1;
+      auto_irq_cycles = -1;
+      commanded_pass_cycles = -1;
+      irq_wait_rise = -1;
+      found_known = 0;
+      found_offset = 0;
+      done_known = 0;
+      pass_known = 0;
+      done_offset = 0;
+      table_offset = 0;
       model = new(lanes);
     endfunction
 
@@ -122,6 +167,9 @@
         "start": test_start();
         "error_info": test_error_info();
         "error_info_access": test_error_info_access();
+        "auto_table": test_auto_table();
+        "auto_table_edges": test_auto_table_edges();
+        "auto_table_resets": test_auto_table_resets();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       master.idle(4);
@@ -216,8 +264,10 @@
       command_irq_rises = irq_rises;
       write_register(COMMAND, 32'h1 << command);
       command_cycle = master.write_present_cycle;
-      if (command == CAPTURE)
+      if (command == CAPTURE) begin
         model.clear_error_info();
+        capture_auto = capture_config_shadow[AUTO_TABLE];
+      end
       read_register(STATUS, status);
       if (status[0] !== 1'b1)
         fail($sformatf("cycle %0d: BUSY not set after the command %0d write response (STATUS %h)", vif.cycle, command,
@@ -269,7 +319,7 @@
     // Capture
 
     task write_capture_config(int chain, int align);
-      capture_config_shadow = {6'b0, 10'(align), 14'b0, 2'(chain)};
+      capture_config_shadow = {6'b0, 10'(align), 13'b0, auto_table_config, 2'(chain)};
       write_register(CAPTURE_CONFIG, capture_config_shadow);
     endtask
 
@@ -328,7 +378,10 @@
         return;
       end
       done_bit = model.capture_error ? CAPTURE_ERROR : CAPTURE_DONE;
-      wait_command(done_bit, 4000, poll, unused_cycles, clear);
+      if (capture_auto && !model.capture_error)
+        auto_pass_end(poll, clear);
+      else
+        wait_command(done_bit, 4000, poll, unused_cycles, clear);
       rise = irq_rise_cycle;
       if (!poll && model.capture_error) begin
         if (rise <= model.capture_error_cycle || rise > model.capture_error_cycle + 40)
@@ -424,6 +477,7 @@
       for (int b = 0; b < BINS; b++) begin
         for (int j = 0; j < 7; j++) begin
           read_register(BIN_BASE + 16'(32 * b + 4 * j), data);
+          bin_words[b][j] = data;
           if (data !== model.bin_read(b, j)) begin
             mismatches++;
             if (mismatches <= 6)
@@ -506,12 +560,13 @@
       check_res(0);
     endtask
 
-    task note_iteration(longint pass_cycles, longint correlate_cycles);
+    task note_iteration(longint pass_cycles, longint correlate_cycles, input string pass_name = "TABLE_PASS");
       longint total;
       if (pass_cycles < 0 || correlate_cycles < 0)
         return;
       total = pass_cycles + correlate_cycles;
-      note($sformatf("iteration: TABLE_PASS %0d + CORRELATE %0d = %0d cycles", pass_cycles, correlate_cycles, total));
+      note($sformatf("iteration: %s %0d + CORRELATE %0d = %0d cycles", pass_name, pass_cycles, correlate_cycles,
+                     total));
       iterations_measured++;
       if (total > max_iteration_cycles)
         max_iteration_cycles = total;
@@ -1130,7 +1185,8 @@
       check_registers();
       set_irq_enable(32'hFFFF_FFFF);
       write_register(CAPTURE_CONFIG, 32'hFFFF_FFFF);
-      capture_config_shadow = 32'h03FF_0003;
+      // AUTO_TABLE reads 1 from release 1.4 on, and is written back to 0 before the next capture
+      capture_config_shadow = 32'h03FF_0007;
       for (int k = 0; k < lanes; k++) begin
         write_register(TAP_BASE + 16'(4 * k), 32'hFFFF_FFFF);
         model.tap_word[k] = 32'h0FFF_0FFF;
@@ -1926,6 +1982,644 @@
       iteration(-1, -1);
       iteration(0, 0);
     endtask
+
+    // Automatic table pass: waits, requests during the pass, STATUS trials
+
+    // Cycle of the first irq rise after a count of rises, or -1, in irq_wait_rise
+    task wait_irq_rise(input int prior_rises, input longint timeout, input string name);
+      longint limit;
+      limit = vif.cycle + timeout;
+      while (irq_rises == prior_rises && vif.cycle < limit)
+        master.idle(1);
+      if (irq_rises == prior_rises) begin
+        fail($sformatf("cycle %0d: no irq for %s within %0d cycles", vif.cycle, name, timeout));
+        irq_wait_rise = -1;
+      end
+      else
+        irq_wait_rise = irq_rise_cycle;
+    endtask
+
+    // Read STATUS until BUSY clears
+    task wait_idle(input longint timeout, output logic [31:0] status);
+      longint limit;
+      limit = vif.cycle + timeout;
+      do
+        read_register(STATUS, status);
+      while (status[0] === 1'b1 && vif.cycle < limit);
+      if (status[0] !== 1'b0)
+        fail($sformatf("cycle %0d: BUSY still set after %0d cycles", vif.cycle, timeout));
+    endtask
+
+    // Poll STATUS from here to the end of an automatic pass. BUSY must stay set, CAPTURE_DONE may join it, and
+    // TABLE_DONE must come with BUSY clear. New taps are written once the cycle tap_cycle is reached.
+    task poll_auto_pass(input longint tap_cycle);
+      logic [31:0] status;
+      logic [31:0] busy;
+      logic [31:0] busy_done;
+      logic [31:0] finished;
+      longint limit;
+      int reads;
+      int done_reads;
+      bit running;
+      busy = status_sticky | 32'h1;
+      busy_done = busy | (32'h1 << CAPTURE_DONE);
+      finished = status_sticky | (32'h1 << CAPTURE_DONE) | (32'h1 << TABLE_DONE);
+      limit = vif.cycle + longint'(SAMPLES) + 1024 + 2 * PASS_WAIT_CYCLES;
+      reads = 0;
+      done_reads = 0;
+      running = 1;
+      while (running) begin
+        if (tap_cycle >= 0 && vif.cycle >= tap_cycle) begin
+          random_taps(1);
+          write_taps();
+          note("taps written during the capture");
+          tap_cycle = -1;
+        end
+        read_register(STATUS, status);
+        reads++;
+        if (status === finished)
+          running = 0;
+        else if (status === busy_done)
+          done_reads++;
+        else if (status !== busy || done_reads > 0) begin
+          fail($sformatf("cycle %0d: STATUS %h during an automatic capture and pass (%0d reads with CAPTURE_DONE)",
+                         vif.cycle, status, done_reads));
+          running = status[0] === 1'b1;
+        end
+        if (running && vif.cycle > limit) begin
+          fail($sformatf("cycle %0d: automatic pass still running", vif.cycle));
+          running = 0;
+        end
+      end
+      note($sformatf("%0d STATUS reads, %0d with BUSY and CAPTURE_DONE, then TABLE_DONE with BUSY clear", reads,
+                     done_reads));
+      if (done_reads == 0)
+        fail("CAPTURE_DONE never read while the automatic pass was busy");
+      status_sticky = finished;
+    endtask
+
+    // Requests while the automatic pass runs. The taps written here are kept for the next pass.
+    task run_pass_action(input int action, input logic [31:0] busy_status);
+      logic [31:0] data;
+      if (action == PASS_REQUESTS) begin
+        note("requests during the automatic pass");
+        for (int k = 0; k < lanes; k++) begin
+          pending_taps[k] = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
+          write_register(TAP_BASE + 16'(4 * k), pending_taps[k]);
+          expect_register(TAP_BASE + 16'(4 * k), pending_taps[k], "TAP written during the automatic pass");
+        end
+        taps_pending = 1;
+        write_register(COMMAND, 32'h2, SLVERR);
+        write_register(COMMAND, 32'h4, SLVERR);
+        write_register(COMMAND, 32'h1, SLVERR);
+        write_register(COMMAND, 32'h0, SLVERR);
+        read_register(BIN_BASE + 16'(32 * 9 + 4), data, SLVERR);
+        write_register(TABLE_BASE + 16'h0024, 32'h0123_0456, SLVERR);
+        read_register(TABLE_BASE + 16'h0024, data, SLVERR);
+        read_register(REF_BASE + 16'h0400, data, SLVERR);
+        read_register(OBS_BASE + 16'h0008, data, SLVERR);
+        read_register(RES_BASE + 16'h0010, data, SLVERR);
+        expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO during the automatic pass");
+        capture_config_shadow = 32'h0155_0001;
+        write_register(CAPTURE_CONFIG, capture_config_shadow);
+        expect_register(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG written during the automatic pass");
+        expect_register(STATUS, busy_status, "STATUS after requests refused during the automatic pass");
+      end
+      else if (action == PASS_AXI_RESET) begin
+        note("AXI reset during the automatic pass");
+        reset_pulse(0, 1, 4);
+        first_cycle_access(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG after an AXI reset in the pass");
+        expect_register(STATUS, busy_status, "STATUS after an AXI reset during the automatic pass");
+      end
+    endtask
+
+    function void apply_pending_taps();
+      if (taps_pending)
+        for (int k = 0; k < lanes; k++)
+          model.tap_word[k] = pending_taps[k];
+      taps_pending = 0;
+    endfunction
+
+    // End of an automatic capture that completed: both done bits by irq or by polling, then the bins. With
+    // CAPTURE_DONE enabled, irq must rise for it while the pass is busy, and is then left to TABLE_DONE alone.
+    task auto_pass_end(input bit poll, input bit clear);
+      logic [31:0] enable;
+      longint done_rise;
+      longint table_rise;
+      int rises;
+      if (status_sticky[CAPTURE_DONE] || status_sticky[TABLE_DONE])
+        fail("bench: automatic capture with CAPTURE_DONE or TABLE_DONE still set");
+      if (poll) begin
+        if (pass_action != PASS_QUIET)
+          fail("bench: requests during the pass need the irq of CAPTURE_DONE");
+        poll_auto_pass(-1);
+        done_rise = -1;
+        table_rise = -1;
+      end
+      else begin
+        enable = irq_enable_shadow;
+        if (!enable[TABLE_DONE])
+          fail("bench: automatic pass waited for by irq without TABLE_DONE enabled");
+        rises = command_irq_rises;
+        if (enable[CAPTURE_DONE]) begin
+          wait_irq_rise(rises, PASS_WAIT_CYCLES, "CAPTURE_DONE");
+          done_rise = irq_wait_rise;
+          if (done_rise >= 0 && done_rise <= model.capture_end_cycle)
+            fail($sformatf("cycle %0d: CAPTURE_DONE raised irq at cycle %0d, before the last sample in cycle %0d",
+                           vif.cycle, done_rise, model.capture_end_cycle));
+          status_sticky |= 32'h1 << CAPTURE_DONE;
+          expect_register(STATUS, status_sticky | 32'h1, "STATUS when CAPTURE_DONE raised irq");
+          set_irq_enable(32'h1 << TABLE_DONE);
+          expect_irq(expected_irq(), "CAPTURE_DONE disabled during the automatic pass");
+          rises = irq_rises;
+          run_pass_action(pass_action, status_sticky | 32'h1);
+        end
+        else begin
+          done_rise = -1;
+          if (pass_action != PASS_QUIET)
+            fail("bench: requests during the pass need the irq of CAPTURE_DONE");
+        end
+        pass_action = PASS_QUIET;
+        wait_irq_rise(rises, PASS_WAIT_CYCLES, "TABLE_DONE");
+        table_rise = irq_wait_rise;
+        status_sticky |= (32'h1 << CAPTURE_DONE) | (32'h1 << TABLE_DONE);
+        expect_register(STATUS, status_sticky, "STATUS when TABLE_DONE raised irq");
+        set_irq_enable(enable);
+        expect_irq(expected_irq(), "end of the automatic pass");
+      end
+
+      // Upper bound of the pass from CAPTURE_DONE, for the iteration figure
+      auto_cycles = table_rise >= 0 ? table_rise - model.capture_end_cycle : -1;
+      auto_irq_cycles = table_rise >= 0 && done_rise >= 0 ? table_rise - done_rise : -1;
+      if (auto_irq_cycles >= 0) begin
+        note($sformatf("automatic pass: irq for TABLE_DONE %0d cycles after the one for CAPTURE_DONE, %0d after the last sample",
+                       auto_irq_cycles, auto_cycles));
+        if (pass_known && (auto_irq_cycles < table_offset - done_offset - 8
+                                  || auto_irq_cycles > table_offset - done_offset + 8))
+          fail($sformatf("cycle %0d: irq rises %0d cycles apart for a pass of %0d cycles", vif.cycle,
+                         auto_irq_cycles, table_offset - done_offset));
+      end
+      model.table_pass();
+      apply_pending_taps();
+      check_bins();
+      if (clear) begin
+        clear_status((32'h1 << CAPTURE_DONE) | (32'h1 << TABLE_DONE));
+        if (!poll)
+          expect_irq(expected_irq(), "done bits of the automatic pass cleared");
+      end
+    endtask
+
+    // STATUS polled for longer than a pass: nothing may run or be set, and the bins must read as before
+    task expect_no_pass(input string name, input bit bins_kept = 1);
+      logic [31:0] status;
+      longint limit;
+      int rises;
+      rises = irq_rises;
+      limit = vif.cycle + PASS_WAIT_CYCLES;
+      while (vif.cycle < limit) begin
+        read_register(STATUS, status);
+        if (status !== status_sticky) begin
+          fail($sformatf("cycle %0d: STATUS %h after %s, expected %h", vif.cycle, status, name, status_sticky));
+          break;
+        end
+      end
+      if (irq_rises != rises)
+        fail($sformatf("cycle %0d: irq rose after %s", vif.cycle, name));
+      if (bins_kept)
+        check_bins();
+    endtask
+
+    // Capture at ALIGN 0 with a STATUS read presented exactly offset cycles after its last sample. The trial then
+    // waits until BUSY clears, so an automatic pass runs to its end.
+    task status_trial(input bit auto, input longint offset, input int action, output logic [31:0] status);
+      logic [31:0] final_status;
+      logic [31:0] expected;
+      longint base;
+      longint present;
+      longint t0;
+      source.clear_plan();
+      auto_table_config = auto;
+      write_capture_config(1, 0);
+      source.arm(1);
+      wait_cycles(2);
+      start_command(CAPTURE);
+      master.wait_early();
+      base = vif.cycle;
+      present = base + 2 * ((longint'(SAMPLES) + 4 + offset) / 2 + 1);
+      t0 = present - (SAMPLES - 1) - offset;
+      source.launch(t0, 0);
+      if (action != PASS_QUIET) begin
+        wait_until_cycle(t0 + SAMPLES + done_offset + 32);
+        run_pass_action(action, 32'h1 | (32'h1 << CAPTURE_DONE));
+      end
+      while (vif.cycle < present)
+        master.wait_early();
+      if (vif.cycle != present)
+        fail("bench: STATUS read of the trial not presented in its planned cycle");
+      read_register(STATUS, status);
+
+      // End of the trial
+      while (!source.plan_finished())
+        @(negedge vif.core_clk);
+      if (!model.capture_outcome(source.stream, 1, 0) || model.capture_error || model.capture_t0 != t0)
+        fail("bench: capture of the STATUS trial did not run as planned");
+      model.capture_ended();
+      wait_idle(2 * PASS_WAIT_CYCLES, final_status);
+      expected = auto ? 32'h6 : 32'h2;
+      if (final_status !== expected)
+        fail($sformatf("cycle %0d: STATUS %h at the end of the trial, expected %h", vif.cycle, final_status, expected));
+      write_register(STATUS, final_status);
+      apply_pending_taps();
+
+      // Judge the read against what is known of the boundaries
+      if (!auto)
+        expected = !done_known ? (status[CAPTURE_DONE] ? 32'h2 : 32'h1) : offset < done_offset ? 32'h1 : 32'h2;
+      else if (!done_known || offset < done_offset)
+        expected = 32'h1;
+      else if (!pass_known)
+        expected = status[TABLE_DONE] ? 32'h6 : 32'h3;
+      else
+        expected = offset < table_offset ? 32'h3 : 32'h6;
+      if (status !== expected)
+        fail($sformatf("cycle %0d: STATUS %h read %0d cycles after the last sample of %s capture, expected %h",
+                       vif.cycle, status, offset, auto ? "an automatic" : "a", expected));
+    endtask
+
+    // First offset from the last sample at which a trial reads the done bit, between low and high, in found_offset
+    task find_first_offset(input bit auto, input int done_bit, input longint low, input longint high);
+      logic [31:0] status;
+      found_known = 0;
+      status_trial(auto, low, PASS_QUIET, status);
+      if (status[done_bit] !== 1'b0) begin
+        fail($sformatf("bench: done bit %0d already read %0d cycles after the last sample", done_bit, low));
+        return;
+      end
+      status_trial(auto, high, PASS_QUIET, status);
+      if (status[done_bit] !== 1'b1) begin
+        fail($sformatf("bench: done bit %0d not yet read %0d cycles after the last sample", done_bit, high));
+        return;
+      end
+      while (high - low > 1) begin
+        longint middle;
+        middle = (low + high) / 2;
+        status_trial(auto, middle, PASS_QUIET, status);
+        if (status[done_bit] === 1'b1)
+          high = middle;
+        else
+          low = middle;
+      end
+      found_offset = high;
+      found_known = 1;
+    endtask
+
+    // Exact cycles of CAPTURE_DONE and TABLE_DONE, from STATUS reads presented in each cycle around them. The
+    // offsets hold for any read that is presented at the same phase, so their difference is the pass.
+    task auto_cycle_sweep(input longint estimate);
+      logic [31:0] status;
+      longint pass;
+      set_irq_enable(32'h0);
+      done_known = 0;
+      pass_known = 0;
+      note("CAPTURE_DONE of a capture without AUTO_TABLE, by STATUS reads");
+      find_first_offset(0, CAPTURE_DONE, -32, 64);
+      if (!found_known) begin
+        set_irq_enable(ALL_DONE_BITS);
+        return;
+      end
+      done_offset = found_offset;
+      done_known = 1;
+      note($sformatf("CAPTURE_DONE read from %0d cycles after the last sample on", done_offset));
+
+      note("CAPTURE_DONE of an automatic capture in the same cycle");
+      status_trial(1, done_offset - 1, PASS_QUIET, status);
+      status_trial(1, done_offset, PASS_QUIET, status);
+
+      note("TABLE_DONE of the automatic pass");
+      find_first_offset(1, TABLE_DONE, done_offset + estimate - 24, done_offset + estimate + 24);
+      if (!found_known) begin
+        set_irq_enable(ALL_DONE_BITS);
+        return;
+      end
+      table_offset = found_offset;
+      pass_known = 1;
+      pass = table_offset - done_offset;
+      note($sformatf("automatic pass: TABLE_DONE set %0d cycles after CAPTURE_DONE, BUSY clear in the same read",
+                     pass));
+      if (commanded_pass_cycles < 0 || pass > commanded_pass_cycles)
+        fail($sformatf("automatic pass of %0d cycles, commanded pass %0d cycles from its write to irq", pass,
+                       commanded_pass_cycles));
+      if (TABLE_PASS_CYCLES > 0 && pass != TABLE_PASS_CYCLES)
+        fail($sformatf("automatic pass of %0d cycles, the interface gives %0d", pass, TABLE_PASS_CYCLES));
+      if (TABLE_PASS_CYCLES <= 0)
+        note("TABLE_PASS_CYCLES not given: the pass is only compared with the commanded one");
+
+      // The same two cycles with requests and with an AXI reset during the pass
+      note("TABLE_DONE with requests refused during the pass");
+      status_trial(1, table_offset - 1, PASS_REQUESTS, status);
+      status_trial(1, table_offset, PASS_REQUESTS, status);
+      note("TABLE_DONE with an AXI reset during the pass");
+      status_trial(1, table_offset - 1, PASS_AXI_RESET, status);
+      status_trial(1, table_offset, PASS_AXI_RESET, status);
+      auto_table_config = 0;
+      set_irq_enable(ALL_DONE_BITS);
+    endtask
+
+    // Same-bin runs and -2048 operands through two automatic passes
+    task auto_same_bin();
+      longint t0;
+      longint correlate_cycles;
+      source.spread = 8000;
+      plan_same_bin();
+      check_same_bin_plan();
+      model.clear_extremes();
+      auto_table_config = 1;
+      for (int variant = 0; variant < 2; variant++) begin
+        note($sformatf("same-bin capture with AUTO_TABLE, tap set %0d", variant));
+        source.use_ref_plan = 1;
+        source.use_obs_plan = 1;
+        source.use_bin_plan = 1;
+        extreme_taps(variant);
+        write_taps();
+        capture_begin(variant == 0 ? 1 : 3, variant == 0 ? 37 : 0, t0);
+        capture_end(variant == 0 ? 1 : 3, variant == 0 ? 37 : 0, t0, 1, 0);
+        extreme_table();
+        write_table();
+        correlate(correlate_cycles);
+        note_iteration(auto_cycles, correlate_cycles, "automatic pass");
+      end
+      auto_table_config = 0;
+      source.spread = 4096;
+      note($sformatf("smallest pass operands: x %0d %0d, y %0d %0d, tap %0d %0d, f %0d %0d", model.min_x, model.min_x_q,
+                     model.min_y, model.min_y_q, model.min_tap, model.min_tap_q, model.min_f, model.min_f_q));
+      if (model.min_x != -2048 || model.min_y != -2048 || model.min_tap != -2048 || model.min_f != -2048
+          || model.min_x_q != -2048 || model.min_y_q != -2048 || model.min_tap_q != -2048 || model.min_f_q != -2048)
+        fail("bench: a table pass operand never reached -2048");
+    endtask
+
+    task test_auto_table();
+      longint t0;
+      longint pass_cycles;
+      longint correlate_cycles;
+      int differences;
+      logic [31:0] auto_words[BINS][7];
+      set_irq_enable(ALL_DONE_BITS);
+
+      // Commanded iteration, for the time of a commanded pass
+      note("commanded iteration");
+      random_taps(0);
+      random_table(0);
+      run_capture(0, 12, 1);
+      write_taps();
+      table_pass(pass_cycles);
+      commanded_pass_cycles = pass_cycles;
+      write_table();
+      correlate(correlate_cycles);
+      note_iteration(pass_cycles, correlate_cycles);
+
+      // STATUS polled from the CAPTURE write to TABLE_DONE, taps written in mid-capture
+      note("automatic capture and pass, STATUS polled throughout");
+      random_taps(0);
+      write_taps();
+      auto_table_config = 1;
+      capture_begin(2, 700, t0);
+      poll_auto_pass(t0 + SAMPLES / 2);
+      while (!source.plan_finished())
+        @(negedge vif.core_clk);
+      if (!model.load_capture(source.stream, 2, 700) || model.capture_t0 != t0 || model.capture_error)
+        fail("bench: automatic capture did not run as planned");
+      source.clear_plan();
+      model.capture_ended();
+      expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO after the automatic pass");
+      check_capture_memory(0);
+      model.table_pass();
+      check_bins();
+      expect_irq(expected_irq(), "end of the automatic pass");
+      clear_status((32'h1 << CAPTURE_DONE) | (32'h1 << TABLE_DONE));
+      auto_words = bin_words;
+
+      note("commanded pass on the same capture with the same taps");
+      table_pass(pass_cycles);
+      differences = 0;
+      for (int b = 0; b < BINS; b++)
+        for (int j = 0; j < 7; j++)
+          if (bin_words[b][j] !== auto_words[b][j]) begin
+            differences++;
+            if (differences <= 4)
+              fail($sformatf("bin %0d word %0d: %h after the automatic pass, %h after the command", b, j,
+                             auto_words[b][j], bin_words[b][j]));
+          end
+      random_table(1);
+      write_table();
+      correlate(correlate_cycles);
+
+      // Automatic pass by irq, and its iteration
+      note("automatic capture and pass by irq, then CORRELATE");
+      random_taps(0);
+      write_taps();
+      run_capture(3, 5, 1);
+      if (auto_irq_cycles < 0 || auto_irq_cycles > commanded_pass_cycles)
+        fail($sformatf("automatic pass: irq %0d cycles apart, commanded pass %0d cycles", auto_irq_cycles,
+                       commanded_pass_cycles));
+      random_table(0);
+      write_table();
+      correlate(correlate_cycles);
+      note_iteration(auto_cycles, correlate_cycles, "automatic pass");
+
+      auto_cycle_sweep(auto_irq_cycles > 0 ? auto_irq_cycles : commanded_pass_cycles);
+      auto_same_bin();
+    endtask
+
+    task test_auto_table_edges();
+      longint t0;
+      longint pass_cycles;
+      set_irq_enable(ALL_DONE_BITS);
+
+      // Field and read-back
+      note("AUTO_TABLE read-back");
+      check_registers();
+      for (int index = 0; index < 6; index++) begin
+        logic [31:0] values[6];
+        logic [31:0] read_back[6];
+        values = '{32'h0000_0004, 32'h0000_0000, 32'hFFFF_FFFF, 32'h03FF_0003, 32'h0155_0006, 32'hFC00_FFFC};
+        read_back = '{32'h0000_0004, 32'h0000_0000, 32'h03FF_0007, 32'h03FF_0003, 32'h0155_0006, 32'h0000_0004};
+        write_register(CAPTURE_CONFIG, values[index]);
+        capture_config_shadow = read_back[index];
+        check_registers();
+      end
+      write_register(CAPTURE_CONFIG, 32'h0000_0000, SLVERR, 4'h1);
+      write_register(CAPTURE_CONFIG, 32'h0000_0000, SLVERR, 4'hE);
+      write_register(CAPTURE_CONFIG + 16'h2, 32'h0000_0000, SLVERR);
+      expect_register(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG after refused writes");
+
+      // Known bins from a commanded pass
+      note("commanded pass for known bins");
+      random_taps(1);
+      auto_table_config = 0;
+      run_capture(1, 20, 1);
+      write_taps();
+      table_pass(pass_cycles);
+
+      // Failed captures start no pass
+      note("failed captures with AUTO_TABLE");
+      auto_table_config = 1;
+      failed_capture(0, 3, 500, -1, info_word(1, 0, 500));
+      expect_no_pass("a failed automatic capture");
+      failed_capture(2, 40, -1, 1240, info_word(0, 1, 1240), 0, 1);
+      expect_no_pass("a failed automatic capture");
+
+      // AUTO_TABLE cleared during an automatic capture
+      note("AUTO_TABLE cleared during an automatic capture");
+      random_taps(0);
+      write_taps();
+      capture_begin(3, 9, t0, 1);
+      move_capture_config(32'h0020_0002, 32'h0007_0000, 9, t0);
+      capture_end(3, 9, t0, 1, 0);
+      note("next capture without the pass");
+      capture_begin(0, 7, t0, 0, 0);
+      capture_end(0, 7, t0, 1, 0);
+      expect_no_pass("a capture after AUTO_TABLE was cleared");
+
+      // AUTO_TABLE set during a capture without it
+      note("AUTO_TABLE set during a capture without it");
+      auto_table_config = 0;
+      capture_begin(2, 3, t0, 1);
+      move_capture_config(32'h0100_0005, 32'h0011_0006, 3, t0);
+      capture_end(2, 3, t0, 1, 0);
+      expect_no_pass("a capture during which AUTO_TABLE was set");
+      note("next capture with the pass");
+      random_taps(1);
+      write_taps();
+      capture_begin(2, 17, t0, 0, 0);
+      capture_end(2, 17, t0, 1, 1);
+
+      // Requests during the pass, and taps written then for the next pass
+      note("requests during an automatic pass");
+      auto_table_config = 1;
+      random_taps(0);
+      write_taps();
+      pass_action = PASS_REQUESTS;
+      run_capture(1, 64, 1);
+      note("commanded pass with the taps written during the automatic one");
+      table_pass(pass_cycles);
+      check_registers();
+
+      // TABLE_DONE alone raises irq
+      note("irq enabled for TABLE_DONE alone");
+      set_irq_enable(32'h1 << TABLE_DONE);
+      run_capture(0, 2, 0);
+      set_irq_enable(ALL_DONE_BITS);
+      auto_table_config = 0;
+      check_registers();
+    endtask
+
+    // Minimum core reset in each cycle around the end of an automatic capture: no pass may follow
+    task auto_end_reset_sweep();
+      int reported;
+      int unreported;
+      reported = 0;
+      unreported = 0;
+      auto_table_config = 1;
+      for (int offset = AUTO_RESET_FIRST; offset <= AUTO_RESET_LAST; offset++) begin
+        longint t0;
+        longint last;
+        int rises;
+        set_irq_enable(ALL_DONE_BITS);
+        source.clear_plan();
+        capture_begin(offset & 3, 0, t0);
+        last = t0 + SAMPLES - 1;
+        rises = irq_rises;
+        wait_until_cycle(last + offset - 1);
+        @(posedge vif.core_clk);
+        #(period_ns / 4.0);
+        if (vif.cycle != last + offset)
+          fail("bench: core reset not asserted in its planned cycle");
+        pulse_minimum(1);
+        core_reset_state();
+        if (irq_rises != rises)
+          reported++;
+        else
+          unreported++;
+        check_registers();
+        set_irq_enable(ALL_DONE_BITS);
+        expect_no_pass($sformatf("a core reset %0d cycles after the last sample", offset), 0);
+      end
+      note($sformatf("core reset sweep: irq rose for CAPTURE_DONE %0d times, not %0d times", reported, unreported));
+      if (reported == 0 || unreported == 0)
+        fail("bench: core reset sweep did not cross CAPTURE_DONE");
+      check_bins_clear();
+      source.clear_plan();
+    endtask
+
+    task test_auto_table_resets();
+      longint t0;
+      longint correlate_cycles;
+      set_irq_enable(ALL_DONE_BITS);
+      random_taps(0);
+      random_table(0);
+      write_taps();
+      write_table();
+      auto_table_config = 1;
+
+      // AXI reset during the capture and during the pass: the pass completes
+      note("AXI reset during an automatic capture");
+      capture_begin(1, 9, t0);
+      wait_until_cycle(t0 + 500);
+      reset_pulse(0, 1, 6);
+      first_cycle_access(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG after an AXI reset in the capture");
+      capture_end(1, 9, t0, 1, 0);
+      pass_action = PASS_AXI_RESET;
+      run_capture(2, 30, 1);
+      check_registers();
+
+      // Core reset during the pass
+      note("core reset during an automatic pass");
+      capture_begin(0, 4, t0);
+      while (!source.plan_finished())
+        @(negedge vif.core_clk);
+      if (!model.load_capture(source.stream, 0, 4) || model.capture_t0 != t0 || model.capture_error)
+        fail("bench: automatic capture did not run as planned");
+      source.clear_plan();
+      model.capture_ended();
+      wait_irq_rise(command_irq_rises, PASS_WAIT_CYCLES, "CAPTURE_DONE");
+      expect_register(STATUS, 32'h3, "STATUS in the automatic pass");
+      wait_cycles(400);
+      reset_pulse(1, 0, 4);
+      first_cycle_access(STATUS, 32'h0, "STATUS after a core reset in the automatic pass");
+      check_registers();
+      set_irq_enable(ALL_DONE_BITS);
+      expect_no_pass("a core reset in the automatic pass");
+      check_capture_memory(0);
+      check_table();
+
+      // Core reset during the capture
+      note("core reset during an automatic capture");
+      write_taps();
+      capture_begin(3, 100, t0);
+      wait_until_cycle(t0 + 700);
+      reset_pulse(1, 0, 4);
+      check_registers();
+      set_irq_enable(ALL_DONE_BITS);
+      while (!source.plan_finished())
+        @(negedge vif.core_clk);
+      source.clear_plan();
+      expect_no_pass("a core reset in an automatic capture");
+
+      note("core reset in each cycle around the end of an automatic capture");
+      auto_end_reset_sweep();
+
+      // Everything still works
+      note("automatic capture and iteration after the resets");
+      set_irq_enable(ALL_DONE_BITS);
+      random_taps(1);
+      write_taps();
+      auto_table_config = 1;
+      run_capture(2, 1, 1);
+      random_table(0);
+      write_table();
+      correlate(correlate_cycles);
+      note_iteration(auto_cycles, correlate_cycles, "automatic pass");
+      auto_table_config = 0;
+    endtask
   endclass
 
 endpackage
--- a/tb/tb_dpd_adapt.sv
+++ b/tb/tb_dpd_adapt.sv
@@ -102,6 +102,7 @@
       "axi": watchdog_cycles = 500_000;
       "resets": watchdog_cycles = 800_000;
       "capture": watchdog_cycles = 600_000;
+      "auto_table", "auto_table_edges", "auto_table_resets": watchdog_cycles = 400_000;
       default: watchdog_cycles = 300_000;
     endcase
     -> watchdog_start;
--- a/design.json
+++ b/design.json
@@ -69,7 +69,10 @@
       "+test=capture",
       "+test=start",
       "+test=error_info",
-      "+test=error_info_access"
+      "+test=error_info_access",
+      "+test=auto_table",
+      "+test=auto_table_edges",
+      "+test=auto_table_resets"
     ]
   },
   "spec": "doc/specification.rst",
