--- a/model/dpd_model.sv
+++ b/model/dpd_model.sv
@@ -133,9 +133,16 @@
     // Capture outcome
     longint capture_t0;
     bit capture_error;
+    bit capture_error_reference;
+    bit capture_error_observation;
     longint capture_error_cycle;
     longint capture_end_cycle;
 
+    // CAPTURE_ERROR_INFO
+    bit info_reference;
+    bit info_observation;
+    int info_cycle;
+
     // Table pass results
     bit bin_hit[BINS];
     longint bin_xre[BINS];
@@ -191,8 +198,11 @@
       end
       capture_t0 = -1;
       capture_error = 0;
+      capture_error_reference = 0;
+      capture_error_observation = 0;
       capture_error_cycle = -1;
       capture_end_cycle = -1;
+      clear_error_info();
       clear_extremes();
     endfunction
 
@@ -226,14 +236,21 @@
         overflow_count++;
     endfunction
 
-    // Capture: find t0 after the stream start, copy the windows, flag a dropped valid
-    function bit load_capture(port_stream stream, int chain, int align);
+    // Capture outcome from the streams recorded so far. Returns 1 once it is decided: at the first dropped valid
+    // in either window, or when both windows are recorded.
+    function bit capture_outcome(port_stream stream, int chain, int align);
       longint offset;
-      longint obs_offset;
+      longint recorded;
+      longint tx_drop;
+      longint obs_drop;
       capture_t0 = -1;
       capture_error = 0;
+      capture_error_reference = 0;
+      capture_error_observation = 0;
       capture_error_cycle = -1;
-      for (int index = 0; index < stream.tx_valid.size(); index++) begin
+      capture_end_cycle = -1;
+      recorded = stream.tx_valid.size();
+      for (int index = 0; index < recorded; index++) begin
         if (stream.tx_valid[index][chain] === 1'b1) begin
           capture_t0 = stream.first_cycle + index;
           break;
@@ -242,37 +259,76 @@
       if (capture_t0 < 0)
         return 0;
       offset = capture_t0 - stream.first_cycle;
-      obs_offset = offset + align;
-      if (obs_offset + SAMPLES > stream.tx_valid.size() || offset + SAMPLES > stream.tx_valid.size())
-        return 0;
-
-      for (int n = 0; n < SAMPLES; n++) begin
-        ref_word[n] = stream.tx_data[offset + n][32 * chain +: 32];
-        obs_word[n] = stream.obs_data[obs_offset + n];
-        obs_bin[n] = stream.obs_bin[obs_offset + n];
-      end
+      capture_end_cycle = capture_t0 + align + SAMPLES - 1;
 
-      // First dropped valid in either window ends the capture
-      for (int n = 1; n < SAMPLES; n++) begin
+      // First dropped valid of each window, in cycles from t0
+      tx_drop = -1;
+      for (longint n = 1; n < SAMPLES && offset + n < recorded; n++) begin
         if (stream.tx_valid[offset + n][chain] !== 1'b1) begin
-          capture_error = 1;
-          capture_error_cycle = capture_t0 + n;
+          tx_drop = n;
           break;
         end
       end
-      for (int n = 0; n < SAMPLES; n++) begin
-        if (stream.obs_valid[obs_offset + n] !== 1'b1) begin
-          if (!capture_error || capture_t0 + align + n < capture_error_cycle) begin
-            capture_error = 1;
-            capture_error_cycle = capture_t0 + align + n;
-          end
+      obs_drop = -1;
+      for (longint n = align; n < align + SAMPLES && offset + n < recorded; n++) begin
+        if (stream.obs_valid[offset + n] !== 1'b1) begin
+          obs_drop = n;
           break;
         end
       end
-      capture_end_cycle = capture_t0 + align + SAMPLES - 1;
+
+      // The streams are recorded cycle by cycle, so a drop that was found is the first of the capture
+      if (tx_drop >= 0 || obs_drop >= 0) begin
+        capture_error = 1;
+        if (tx_drop < 0 || (obs_drop >= 0 && obs_drop < tx_drop))
+          capture_error_cycle = capture_t0 + obs_drop;
+        else
+          capture_error_cycle = capture_t0 + tx_drop;
+        capture_error_reference = tx_drop >= 0 && capture_t0 + tx_drop == capture_error_cycle;
+        capture_error_observation = obs_drop >= 0 && capture_t0 + obs_drop == capture_error_cycle;
+        return 1;
+      end
+      return offset + align + SAMPLES <= recorded;
+    endfunction
+
+    // Capture: find t0 after the stream start, copy the windows, flag a dropped valid
+    function bit load_capture(port_stream stream, int chain, int align);
+      longint offset;
+      longint obs_offset;
+      if (!capture_outcome(stream, chain, align))
+        return 0;
+      offset = capture_t0 - stream.first_cycle;
+      obs_offset = offset + align;
+      if (obs_offset + SAMPLES > stream.tx_valid.size())
+        return 0;
+      for (int n = 0; n < SAMPLES; n++) begin
+        ref_word[n] = stream.tx_data[offset + n][32 * chain +: 32];
+        obs_word[n] = stream.obs_data[obs_offset + n];
+        obs_bin[n] = stream.obs_bin[obs_offset + n];
+      end
       return 1;
     endfunction
 
+    // CAPTURE_ERROR_INFO: cleared by a core reset and by the start of a capture, written at its end
+    function void clear_error_info();
+      info_reference = 0;
+      info_observation = 0;
+      info_cycle = 0;
+    endfunction
+
+    function void capture_ended();
+      clear_error_info();
+      if (capture_error) begin
+        info_reference = capture_error_reference;
+        info_observation = capture_error_observation;
+        info_cycle = int'(capture_error_cycle - capture_t0);
+      end
+    endfunction
+
+    function logic [31:0] error_info_read();
+      return {4'b0, 12'(info_cycle), 14'b0, info_observation, info_reference};
+    endfunction
+
     // Pass 1: filter and bin sums
     function void table_pass();
       int tap_i[MAX_LANES];
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,8 +22,8 @@
    * - File
      - Contents
    * - ``model/dpd_model.sv``
-     - Reference model: r12, saturation, the filter, the three passes, the register view of every sum, and the
-       alignment of a capture from port streams
+     - Reference model: r12, saturation, the filter, the three passes, the register view of every sum, the
+       alignment of a capture from port streams, and ``CAPTURE_ERROR_INFO``
    * - ``tb/bench_report.sv``
      - Error count and the verdict line
    * - ``tb/dpd_signals.sv``
@@ -34,7 +34,7 @@
    * - ``tb/sample_source.sv``
      - Sample bus and observation source, the capture plans, the port recorder and the check of the two-stage bus
    * - ``tb/dpd_tests.sv``
-     - Register helpers, command and capture sequences, and the six tests
+     - Register helpers, command and capture sequences, and the eight tests
    * - ``tb/tb_dpd_adapt.sv``
      - Top: clocks, the design under test, the watchdog
    * - ``tb/files.f``
@@ -90,6 +90,10 @@
        it is OKAY
    * - Iterations
      - Each iteration takes at most 6,400 cycles (see below)
+   * - Capture error report
+     - ``CAPTURE_ERROR_INFO`` equals the model's report after every capture and in every check of the registers.
+       The model takes the report from the port streams, and clears it at every accepted ``CAPTURE`` write and
+       core reset
 
 Runs
 ----
@@ -117,11 +121,13 @@
        matches at each distance from 1 to 5 and every multiplier operand, I and Q, reached -2048
    * - ``axi``
      - Reset values and field masks of every register and ``TABLE`` entry. Unaligned, unmapped (the gaps, taps and
-       lanes at k of ``LANES`` and above, word 7 of all 128 bins), partial-strobe and read-only accesses while idle.
+       lanes at k of ``LANES`` and above, word 7 of all 128 bins), partial-strobe and read-only accesses while idle,
+       ``CAPTURE_ERROR_INFO`` among them.
        A write and a read presented in one cycle. Memory windows, bin word 7, ``COMMAND`` writes and register
        accesses while a capture waits for t0. Tap writes during ``TABLE_PASS`` and a ``TABLE`` write during
        ``CORRELATE``. Each ``IRQ_ENABLE`` bit against each ``STATUS`` bit. A ``W1C`` of ``CAPTURE_ERROR`` in 37
-       cycles around the cycle that sets it. ``bready`` and ``rready`` stall 30% of the time
+       cycles around the cycle that sets it, with ``CAPTURE_ERROR_INFO`` read after each. ``bready`` and ``rready``
+       stall 30% of the time
      - Every response against the first rule that applies, and that a refused write changed nothing. The read of a
        simultaneous pair returns the written value. The running capture keeps its copied config and the next table
        pass takes the new taps. ``irq`` follows within four ``axi_clk`` cycles of each response. A cleared
@@ -153,6 +159,32 @@
      - Both resets at exactly their minimum lengths from whatever state the simulator starts in, then a capture
        and two iterations
      - Every register's reset value, ``irq`` low, all 896 bin words 0, and the first table pass bit-exact
+   * - ``error_info``
+     - Valids 60% (bus) and 70% (observation) outside the windows. At ALIGN 0, 1 and 1023, failed captures with
+       ``tx_in_valid[CHAIN]`` low at t0 + 1 and at t0 + 2047 and with ``obs_valid`` low at t0 + ALIGN and at
+       t0 + ALIGN + 2047. At ALIGN 1 the last of these also has the chain's valid low at t0 + 2048. Both streams
+       low in one cycle (t0 + 1 at ALIGN 1, t0 + 1500 at ALIGN 600), and one cycle apart in either order (t0 + 300
+       and 301, t0 + 400 and 401, ALIGN 2). A capture at ALIGN 1 with both valids low right outside their windows
+     - ``REFERENCE``, ``OBSERVATION`` and ``CYCLE`` of every failed capture against the model and against the
+       plan, ``CYCLE`` 0 for the observation drop at t0 with ALIGN 0, ``OBSERVATION`` alone where the chain's
+       valid falls legally in the same cycle, the first stream alone for drops one cycle apart.
+       ``CAPTURE_DONE`` and a report of 0 for the last capture
+   * - ``error_info_access``
+     - Writes to 0x0014 (full and partial strobe, idle and busy). A failed capture with ``CAPTURE_ERROR`` left
+       set, then ``COMMAND`` writes that start nothing (0x0, 0x8, 0x3, 0x5, a partial strobe), an AXI reset alone
+       with a read in the first cycle after it, and a ``TABLE_PASS`` with reads and a refused ``CAPTURE`` while
+       busy. A ``CAPTURE`` presented together with a read of 0x0014, a read in mid-capture, and the capture
+       completing. A failed capture whose ``CAPTURE_ERROR`` is cleared, then a core reset. Reads of ``STATUS`` and
+       of 0x0014, each presented in the same cycle relative to a drop at t0 + 1, in 16 positions around the end of
+       the capture. A core reset in mid-capture with a drop planned after it, a minimum-length core reset in each
+       of the 10 ``core_clk`` cycles from one before the drop at the ports, and an AXI reset held across the drop
+     - Every write to 0x0014 gets SLVERR and changes nothing. The report holds through everything but a started
+       ``CAPTURE`` and a core reset, reads 0 right after the ``CAPTURE`` write, during the capture and after it
+       completes, while ``CAPTURE_ERROR`` stays set. In each position around the end the 0x0014 read returns 0
+       or the whole report, and the report exactly where the ``STATUS`` read returned ``CAPTURE_ERROR``. Both
+       outcomes occur. After each core reset ``STATUS`` and the report are 0, and the sweep raised ``irq`` for the
+       report before the reset in some cycles and not in others. After the AXI reset the report and
+       ``CAPTURE_ERROR`` are as for a capture without it
 
 Every run other than ``start`` holds both resets for 16 ``core_clk`` cycles at power-on. Nothing is judged until the
 resets have been held for four cycles. The simulator starts the RTL from all ones in the sign-off runs, and the
@@ -195,6 +227,14 @@
      - ``resets``
      - Minimum-length ``axi_rst_n`` asserted in each of 20 ``core_clk`` cycles of a ``TAP`` write, a ``TABLE`` read
        and a ``TABLE`` write
+   * - Core reset around the end of a failed capture
+     - ``error_info_access``
+     - Minimum-length ``core_rst_n`` asserted in each ``core_clk`` cycle from one before the observation drop at
+       the ports to eight after it, and once in mid-capture
+   * - AXI reset across the end of a failed capture
+     - ``error_info_access``
+     - ``axi_rst_n`` held for 16 ``axi_clk`` cycles from 10 cycles before a drop at t0 + 200, and a minimum-length
+       ``axi_rst_n`` while a report is held
 
 Iteration figure
 ----------------
@@ -219,6 +259,12 @@
 - The limits of 40 cycles for ``CAPTURE_ERROR`` and 16 cycles for the bus after a core reset are the bench's own.
 - ``LANES`` keeps its default, because the bench overrides no parameter. The model takes 4 to 7.
 - ``scan_in`` stays 0 and ``scan_en`` stays low.
+- The earliest read of ``CAPTURE_ERROR_INFO`` after a ``CAPTURE`` write is the one presented with it, which the
+  slave takes only after the write's response. A clear that came a few cycles after the write was accepted, but
+  before that read, would go unseen.
+- That the report and ``CAPTURE_ERROR`` are written in the same cycle is judged from two captures for each
+  position, one with a ``STATUS`` read and one with a ``CAPTURE_ERROR_INFO`` read presented in the same cycle
+  relative to the drop. This assumes that the design answers both the same way for the same timing at the ports.
 - Whether a clock gate closes while its unit idles. A unit behind an open gate clocks only idle inputs, its stage
   valid bits stay 0, and no port or register changes, so only power shows it. The sign-off mutant check keeps two
   such survivors, number 0, which holds the replay gate's enable at 1, and number 15, which holds the table gate's
@@ -231,8 +277,10 @@
   each lane replaces the loaded tap with its first correlator operand before it accumulates any product. No port
   changes. The proof reports "No output failed in 6 frames" and stops at its limit of 8 frames, so the mutant
   stays undecided.
-- An inverted first register in the register file's detector of ``axi_clk`` edges (survivor 109, ``phase_seen``).
-  Both registers of the detector then hold inverted values, and their comparison gives the right result from the
-  first ``core_clk`` edge after power-up on. It differs only before that edge, while the power-on reset is still
-  held. No port changes. The proof reports "No output failed in 6 frames" and stops at its limit of 8 frames, so
-  the mutant stays undecided.
+- An inverted first register in the register file's detector of ``axi_clk`` edges (survivor 109 of the release
+  1.0 draw, ``phase_seen``). Both registers of the detector then hold inverted values, and their comparison gives
+  the right result from the first ``core_clk`` edge after power-up on. It differs only before that edge, while the
+  power-on reset is still held. No port changes. The proof reports "No output failed in 6 frames" and stops at its
+  limit of 8 frames, so the mutant stays undecided. The release 1.1 draw does not contain this mutant. Its
+  number 109 there is another mutant of the sequencer, which the bench catches, and its survivors are 0, 15 and 98
+  as described above.
--- a/tb/dpd_tests.sv
+++ b/tb/dpd_tests.sv
@@ -14,6 +14,7 @@
   localparam logic [15:0] STATUS = 16'h0008;
   localparam logic [15:0] IRQ_ENABLE = 16'h000C;
   localparam logic [15:0] CAPTURE_CONFIG = 16'h0010;
+  localparam logic [15:0] CAPTURE_ERROR_INFO = 16'h0014;
   localparam logic [15:0] TAP_BASE = 16'h0100;
   localparam logic [15:0] LANE_BASE = 16'h0200;
   localparam logic [15:0] BIN_BASE = 16'h1000;
@@ -32,6 +33,10 @@
   localparam logic [31:0] ALL_DONE_BITS = 32'h1E;
   localparam longint ITERATION_LIMIT = 6400;
   localparam int CROSSING_CYCLES = 20;
+  localparam int END_SWEEP_FIRST = -5;
+  localparam int END_SWEEP_LAST = 10;
+  localparam int RESET_SWEEP_FIRST = -1;
+  localparam int RESET_SWEEP_LAST = 8;
 
   class dpd_test;
     virtual dpd_signals vif;
@@ -115,6 +120,8 @@
         "resets": test_resets();
         "capture": test_capture();
         "start": test_start();
+        "error_info": test_error_info();
+        "error_info_access": test_error_info_access();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       master.idle(4);
@@ -209,6 +216,8 @@
       command_irq_rises = irq_rises;
       write_register(COMMAND, 32'h1 << command);
       command_cycle = master.write_present_cycle;
+      if (command == CAPTURE)
+        model.clear_error_info();
       read_register(STATUS, status);
       if (status[0] !== 1'b1)
         fail($sformatf("cycle %0d: BUSY not set after the command %0d write response (STATUS %h)", vif.cycle, command,
@@ -294,16 +303,26 @@
       capture_config_shadow = in_window;
     endtask
 
-    // Wait for the capture to end and check it against the port streams
+    // Wait for the capture to end and check it against the port streams. An early end judges a planned drop from
+    // the streams up to it, without waiting for the windows to pass.
     task capture_end(input int chain, input int align, input longint t0, input int readback, input bit poll,
-                     input bit clear = 1);
+                     input bit clear = 1, input bit early = 0);
       longint unused_cycles;
       int done_bit;
       longint rise;
       bit aligned;
-      while (!source.plan_finished())
-        @(negedge vif.core_clk);
-      aligned = model.load_capture(source.stream, chain, align);
+      if (early) begin
+        while (vif.cycle <= last_planned_drop() + 1 && !source.plan_finished())
+          @(negedge vif.core_clk);
+        aligned = model.capture_outcome(source.stream, chain, align);
+        if (aligned && !model.capture_error)
+          fail("bench: planned drop not seen by the model");
+      end
+      else begin
+        while (!source.plan_finished())
+          @(negedge vif.core_clk);
+        aligned = model.load_capture(source.stream, chain, align);
+      end
       if (!aligned || model.capture_t0 != t0) begin
         fail($sformatf("bench: capture stream of chain %0d gives t0 %0d, planned %0d", chain, model.capture_t0, t0));
         return;
@@ -320,10 +339,16 @@
         fail($sformatf("cycle %0d: CAPTURE_DONE raised irq at cycle %0d, before the last sample in cycle %0d",
                        vif.cycle, rise, model.capture_end_cycle));
       source.clear_plan();
+      model.capture_ended();
+      expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO after the capture");
       if (!model.capture_error && readback > 0)
         check_capture_memory(readback > 1);
     endtask
 
+    function longint last_planned_drop();
+      return source.plan_drop_tx > source.plan_drop_obs ? source.plan_drop_tx : source.plan_drop_obs;
+    endfunction
+
     task run_capture(input int chain, input int align, input int readback = 1, input bit poll = 0);
       longint t0;
       capture_begin(chain, align, t0);
@@ -561,6 +586,7 @@
         model.tap_word[k] = '0;
       for (int b = 0; b < BINS; b++)
         model.bin_hit[b] = 0;
+      model.clear_error_info();
     endtask
 
     task check_registers();
@@ -569,6 +595,7 @@
       expect_register(STATUS, status_sticky, "STATUS");
       expect_register(IRQ_ENABLE, irq_enable_shadow, "IRQ_ENABLE");
       expect_register(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG");
+      expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO");
       for (int k = 0; k < lanes; k++)
         expect_register(TAP_BASE + 16'(4 * k), model.tap_word[k], $sformatf("TAP[%0d]", k));
     endtask
@@ -829,10 +856,10 @@
       write_register(16'h0005, 32'h1, SLVERR);
 
       // Unmapped: gaps, taps and lanes at k >= LANES, word 7 of every bin, above TABLE
-      for (int index = 0; index < 10; index++) begin
-        logic [15:0] unmapped[10];
-        unmapped = '{16'h0014, 16'h0018, 16'h0080, 16'h00FC, 16'h01FC, 16'h0FFC, 16'h2200, 16'h3000, 16'h4000,
-                     16'h7FFC};
+      for (int index = 0; index < 11; index++) begin
+        logic [15:0] unmapped[11];
+        unmapped = '{16'h0018, 16'h001C, 16'h0034, 16'h0080, 16'h00FC, 16'h01FC, 16'h0FFC, 16'h2200, 16'h3000,
+                     16'h4000, 16'h7FFC};
         expect_response(0, unmapped[index], DECERR);
         expect_response(1, unmapped[index], DECERR);
         expect_response(1, unmapped[index], DECERR, 4'h3);
@@ -873,6 +900,9 @@
 
       // Read-only locations
       write_register(INFO, 32'h0, SLVERR);
+      write_register(CAPTURE_ERROR_INFO, 32'hFFFF_FFFF, SLVERR);
+      write_register(CAPTURE_ERROR_INFO, 32'h0, SLVERR, 4'h3);
+      expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO after refused writes");
       for (int k = 0; k < lanes; k++)
         for (int j = 0; j < 8; j += 3)
           write_register(LANE_BASE + 16'(32 * k + 4 * j), 32'h0, SLVERR);
@@ -941,6 +971,8 @@
         for (int j = 0; j < 8; j++)
           read_register(LANE_BASE + 16'(32 * k + 4 * j), data);
       expect_register(INFO, 32'(lanes), "INFO while busy");
+      expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO while busy");
+      write_register(CAPTURE_ERROR_INFO, 32'h0, SLVERR);
       set_irq_enable(32'h1E);
       expect_register(STATUS, 32'h1 | status_sticky, "STATUS while the capture waits");
     endtask
@@ -988,6 +1020,10 @@
         if (status[4] === 1'b1) begin
           write_register(STATUS, 32'h10);
         end
+        if (!model.capture_outcome(source.stream, 0, 0) || !model.capture_error)
+          fail("bench: planned drop of the W1C trial not seen by the model");
+        model.capture_ended();
+        expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO after the W1C trial");
         status_sticky = 0;
         expect_irq(0, "after the collision trial");
       end
@@ -1575,6 +1611,306 @@
       source.obs_valid_percent = 97;
     endtask
 
+    // Capture error report: each window alone at its ends, both in one cycle and one cycle apart
+
+    function logic [31:0] info_word(bit on_reference, bit on_observation, int cycle);
+      return {4'b0, 12'(cycle), 14'b0, on_observation, on_reference};
+    endfunction
+
+    function string drops_text(longint tx_drop, longint obs_drop, bit tx_gap_after);
+      string text;
+      text = "";
+      if (tx_drop >= 0)
+        text = $sformatf("tx valid low at t0 + %0d", tx_drop);
+      if (tx_drop >= 0 && obs_drop >= 0)
+        text = {text, ", "};
+      if (obs_drop >= 0)
+        text = {text, $sformatf("obs valid low at t0 + %0d", obs_drop)};
+      if (tx_gap_after)
+        text = {text, ", tx valid low after its window at t0 + 2048"};
+      return text;
+    endfunction
+
+    // Failed capture with its drops in cycles from t0 (-1 for none), ended as soon as the report is in
+    task failed_capture(input int chain, input int align, input longint tx_drop, input longint obs_drop,
+                        input logic [31:0] planned, input bit tx_gap_after = 0, input bit poll = 0,
+                        input bit clear = 1);
+      longint t0;
+      note($sformatf("ALIGN %0d, chain %0d: %s", align, chain, drops_text(tx_drop, obs_drop, tx_gap_after)));
+      source.clear_plan();
+      capture_begin(chain, align, t0);
+      source.plan_tx_gap_after = tx_gap_after;
+      if (tx_drop >= 0)
+        source.plan_drop_tx = t0 + tx_drop;
+      if (obs_drop >= 0)
+        source.plan_drop_obs = t0 + obs_drop;
+      capture_end(chain, align, t0, 0, poll, clear, 1);
+      if (model.error_info_read() !== planned)
+        fail($sformatf("bench: the model reports %h for the plan of %h", model.error_info_read(), planned));
+    endtask
+
+    task test_error_info();
+      int aligns[3];
+      int chain;
+      longint t0;
+      set_irq_enable(ALL_DONE_BITS);
+      source.tx_valid_percent = 60;
+      source.obs_valid_percent = 70;
+      aligns = '{0, 1, 1023};
+      chain = 0;
+
+      // Each window alone, at its first and last cycle. At ALIGN 1 the chain's valid also falls at t0 + 2048,
+      // after its window.
+      foreach (aligns[index]) begin
+        int align;
+        align = aligns[index];
+        failed_capture(chain, align, 1, -1, info_word(1, 0, 1));
+        failed_capture((chain + 1) % 4, align, 2047, -1, info_word(1, 0, 2047));
+        failed_capture((chain + 2) % 4, align, -1, align, info_word(0, 1, align));
+        failed_capture((chain + 3) % 4, align, -1, align + 2047, info_word(0, 1, align + 2047), align == 1);
+        chain = (chain + 1) % 4;
+      end
+
+      // Both streams in one cycle, and one cycle apart in either order
+      failed_capture(1, 1, 1, 1, info_word(1, 1, 1));
+      failed_capture(2, 600, 1500, 1500, info_word(1, 1, 1500));
+      failed_capture(3, 2, 300, 301, info_word(1, 0, 300));
+      failed_capture(0, 2, 401, 400, info_word(0, 1, 400));
+
+      // Valids low right outside both windows: the capture completes and leaves 0
+      note("ALIGN 1 with valids low right outside both windows");
+      source.clear_plan();
+      source.plan_tx_gap_after = 1;
+      source.plan_obs_gap_outside = 1;
+      capture_begin(2, 1, t0);
+      capture_end(2, 1, t0, 1, 0);
+      if (model.capture_error)
+        fail("bench: the model ends the capture with valids low only outside the windows");
+      source.tx_valid_percent = 97;
+      source.obs_valid_percent = 97;
+      check_registers();
+    endtask
+
+    // Capture error report: clearing, holding, reads as the capture starts and ends, resets
+
+    // CAPTURE write and a read of CAPTURE_ERROR_INFO presented in one cycle, so that the read is taken right after
+    // the write's response
+    task start_capture_with_read();
+      int write_response;
+      int read_response;
+      logic [31:0] data;
+      command_irq_rises = irq_rises;
+      master.transfer(1, COMMAND, 32'h1, 4'hF, 1, CAPTURE_ERROR_INFO, write_response, read_response, data);
+      command_cycle = master.write_present_cycle;
+      model.clear_error_info();
+      if (write_response != OKAY || read_response != OKAY)
+        fail($sformatf("cycle %0d: CAPTURE write and CAPTURE_ERROR_INFO read answered %s and %s", vif.cycle,
+                       response_name(write_response), response_name(read_response)));
+      note($sformatf("CAPTURE write answered in cycle %0d, CAPTURE_ERROR_INFO read taken in cycle %0d",
+                     master.write_response_cycle, master.read_accept_cycle));
+      if (data !== model.error_info_read())
+        fail($sformatf("cycle %0d: CAPTURE_ERROR_INFO read right after the CAPTURE write returned %h, expected %h",
+                       vif.cycle, data, model.error_info_read()));
+    endtask
+
+    // STATUS and CAPTURE_ERROR_INFO read in turn, each presented in the same cycle relative to a dropped valid,
+    // over the cycles around the end of the capture. Where the STATUS read sees CAPTURE_ERROR, the other read
+    // must see the report, and where it does not, the other read must return 0.
+    task end_read_sweep();
+      int before_end;
+      int after_end;
+      before_end = 0;
+      after_end = 0;
+      set_irq_enable(32'h0);
+      write_capture_config(1, 0);
+      for (int shift = END_SWEEP_FIRST; shift <= END_SWEEP_LAST; shift++) begin
+        bit status_seen;
+        status_seen = 0;
+        for (int pass = 0; pass < 2; pass++) begin
+          longint present;
+          longint t0;
+          logic [31:0] data;
+          source.clear_plan();
+          source.arm(1);
+          wait_cycles(2);
+          start_command(CAPTURE);
+          master.wait_early();
+          present = vif.cycle + 24;
+          t0 = present + shift - 1;
+          source.plan_drop_tx = t0 + 1;
+          source.launch(t0, 0);
+          while (vif.cycle < present)
+            master.wait_early();
+          if (vif.cycle != present)
+            fail("bench: read not presented in its planned cycle");
+          read_register(pass == 0 ? STATUS : CAPTURE_ERROR_INFO, data);
+          wait_until_cycle((t0 > present ? t0 : present) + 48);
+          if (!model.capture_outcome(source.stream, 1, 0) || !model.capture_error)
+            fail("bench: planned drop of the read trial not seen by the model");
+          model.capture_ended();
+          if (pass == 0) begin
+            if (data !== 32'h1 && data !== 32'h10)
+              fail($sformatf("cycle %0d: STATUS %h read around the end of a capture", vif.cycle, data));
+            status_seen = data[4];
+          end
+          else begin
+            if (data !== 32'h0 && data !== model.error_info_read())
+              fail($sformatf("cycle %0d: CAPTURE_ERROR_INFO %h read around the end of a capture, report %h",
+                             vif.cycle, data, model.error_info_read()));
+            if ((data !== 32'h0) != status_seen)
+              fail($sformatf("cycle %0d: CAPTURE_ERROR_INFO %h read at drop offset %0d, where STATUS showed %s",
+                             vif.cycle, data, shift, status_seen ? "CAPTURE_ERROR" : "BUSY"));
+          end
+          status_sticky |= 32'h10;
+          clear_status(32'h10);
+          expect_register(CAPTURE_ERROR_INFO, model.error_info_read(), "CAPTURE_ERROR_INFO after the read trial");
+        end
+        if (status_seen)
+          after_end++;
+        else
+          before_end++;
+      end
+      note($sformatf("end read sweep: %0d positions before the end, %0d after it", before_end, after_end));
+      if (before_end == 0 || after_end == 0)
+        fail("bench: end read sweep did not cross the end of the capture");
+      source.clear_plan();
+    endtask
+
+    // Minimum-length core reset asserted in each cycle from the drop at the ports to past the report
+    task failure_reset_sweep();
+      int reported;
+      int unreported;
+      reported = 0;
+      unreported = 0;
+      for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
+        longint t0;
+        longint drop;
+        int rises;
+        set_irq_enable(32'h10);
+        source.clear_plan();
+        capture_begin(offset & 3, 4, t0);
+        drop = t0 + 4 + 30;
+        source.plan_drop_obs = drop;
+        rises = irq_rises;
+        wait_until_cycle(drop + offset - 1);
+        @(posedge vif.core_clk);
+        #(period_ns / 4.0);
+        if (vif.cycle != drop + offset)
+          fail("bench: core reset not asserted in its planned cycle");
+        pulse_minimum(1);
+        core_reset_state();
+        if (irq_rises != rises)
+          reported++;
+        else
+          unreported++;
+        check_registers();
+      end
+      note($sformatf("core reset sweep: irq rose for the report %0d times, not %0d times", reported, unreported));
+      if (reported == 0 || unreported == 0)
+        fail("bench: core reset sweep did not cross the report");
+      source.clear_plan();
+    endtask
+
+    task test_error_info_access();
+      logic [31:0] report;
+      longint t0;
+      longint unused_cycles;
+
+      // Reset value and refused writes
+      note("reset value and writes");
+      check_registers();
+      write_register(CAPTURE_ERROR_INFO, 32'hFFFF_FFFF, SLVERR);
+      write_register(CAPTURE_ERROR_INFO, 32'hFFFF_FFFF, SLVERR, 4'h1);
+      expect_register(CAPTURE_ERROR_INFO, 32'h0, "CAPTURE_ERROR_INFO after refused writes");
+
+      // Held through writes, an AXI reset and a table pass, CAPTURE_ERROR left set
+      note("report held until the next CAPTURE");
+      set_irq_enable(32'h0);
+      failed_capture(2, 9, -1, 46, info_word(0, 1, 46), 0, 1, 0);
+      report = model.error_info_read();
+      write_register(CAPTURE_ERROR_INFO, 32'h0, SLVERR);
+      write_register(COMMAND, 32'h0);
+      write_register(COMMAND, 32'h8);
+      write_register(COMMAND, 32'h3, SLVERR);
+      write_register(COMMAND, 32'h5, SLVERR);
+      write_register(COMMAND, 32'h1, SLVERR, 4'h1);
+      expect_register(CAPTURE_ERROR_INFO, report, "CAPTURE_ERROR_INFO after writes that start no capture");
+      expect_register(STATUS, status_sticky, "STATUS after writes that start no capture");
+      reset_pulse(0, 1, 4);
+      first_cycle_access(CAPTURE_ERROR_INFO, report, "CAPTURE_ERROR_INFO in the first cycle after an AXI reset");
+      expect_register(STATUS, status_sticky, "STATUS after an AXI reset");
+      start_command(TABLE_PASS);
+      expect_register(CAPTURE_ERROR_INFO, report, "CAPTURE_ERROR_INFO while BUSY");
+      write_register(COMMAND, 32'h1, SLVERR);
+      write_register(CAPTURE_ERROR_INFO, 32'h0, SLVERR);
+      expect_register(CAPTURE_ERROR_INFO, report, "CAPTURE_ERROR_INFO after a CAPTURE refused while BUSY");
+      wait_command(TABLE_DONE, 4000, 1, unused_cycles, 1);
+      expect_register(CAPTURE_ERROR_INFO, report, "CAPTURE_ERROR_INFO after TABLE_PASS");
+
+      // Next CAPTURE with CAPTURE_ERROR still set: 0 from the write on, and after the capture completes
+      note("CAPTURE with CAPTURE_ERROR still set");
+      source.clear_plan();
+      write_capture_config(1, 3);
+      source.arm(1);
+      wait_cycles(2);
+      start_capture_with_read();
+      expect_register(STATUS, 32'h11, "STATUS after the CAPTURE write");
+      capture_launch(3, t0);
+      wait_until_cycle(t0 + 1000);
+      expect_register(CAPTURE_ERROR_INFO, 32'h0, "CAPTURE_ERROR_INFO during the capture");
+      expect_register(STATUS, 32'h11, "STATUS during the capture");
+      capture_end(1, 3, t0, 1, 1, 0);
+      if (status_sticky !== 32'h12)
+        fail("bench: CAPTURE_ERROR not kept through the capture");
+      clear_status(32'h12);
+
+      // Clearing CAPTURE_ERROR keeps the report, and a core reset clears it
+      note("CAPTURE_ERROR cleared, then a core reset");
+      failed_capture(3, 0, 700, -1, info_word(1, 0, 700), 0, 1, 1);
+      expect_register(STATUS, 32'h0, "STATUS after CAPTURE_ERROR was cleared");
+      reset_pulse(1, 0, 4);
+      first_cycle_access(CAPTURE_ERROR_INFO, 32'h0, "CAPTURE_ERROR_INFO in the first cycle after a core reset");
+      check_registers();
+
+      // Reads across the end of a capture
+      note("reads around the end of a capture");
+      end_read_sweep();
+
+      // Core reset in mid-capture, the drop planned after it
+      note("core reset in mid-capture");
+      set_irq_enable(ALL_DONE_BITS);
+      failed_capture(0, 5, 9, -1, info_word(1, 0, 9));
+      source.clear_plan();
+      capture_begin(0, 20, t0);
+      source.plan_drop_obs = t0 + 620;
+      wait_until_cycle(t0 + 300);
+      reset_pulse(1, 0, 4);
+      first_cycle_access(CAPTURE_ERROR_INFO, 32'h0, "CAPTURE_ERROR_INFO after a core reset in mid-capture");
+      set_irq_enable(ALL_DONE_BITS);
+      wait_until_cycle(t0 + 700);
+      check_registers();
+      if (vif.irq !== 1'b0)
+        fail("irq after a capture cut by the core reset");
+      source.clear_plan();
+
+      // Core reset around the failure
+      note("core reset in each cycle around the failure");
+      failure_reset_sweep();
+
+      // AXI reset across the failure: the report is written as usual
+      note("AXI reset across the end of a failed capture");
+      set_irq_enable(ALL_DONE_BITS);
+      source.clear_plan();
+      capture_begin(1, 2, t0);
+      source.plan_drop_tx = t0 + 200;
+      wait_until_cycle(t0 + 190);
+      reset_pulse(0, 1, 16);
+      capture_end(1, 2, t0, 0, 1, 1, 1);
+      if (model.error_info_read() !== info_word(1, 0, 200))
+        fail($sformatf("bench: the model reports %h for a drop at t0 + 200", model.error_info_read()));
+      check_registers();
+    endtask
+
     // Random start: every unit from its reset, then one checked iteration
 
     task test_start();
--- a/design.json
+++ b/design.json
@@ -67,7 +67,9 @@
       "+test=axi",
       "+test=resets",
       "+test=capture",
-      "+test=start"
+      "+test=start",
+      "+test=error_info",
+      "+test=error_info_access"
     ]
   },
   "spec": "doc/specification.rst",
