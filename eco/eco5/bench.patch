diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,8 +59,8 @@
 
 The reset sweeps of the ``resets`` run change a reset a quarter period after a rising edge of ``core_clk`` instead.
 A reset that asserts in the second ``core_clk`` cycle of an ``axi_clk`` cycle then reaches the sample at the falling
-edge of the same cycle. Driven after that sample, it would drop a ready that the bench had already counted as a
-handshake.
+edge of the same cycle. Driven after that sample, it would reach the slave at the coming ``axi_clk`` edge while the
+sample still showed the pin high.
 
 Cycle numbers in the messages count ``core_clk`` rising edges since time zero. A capture's t0 is the cycle in which
 the bench raises ``tx_in_valid[CHAIN]``. From the cycle before the ``CAPTURE`` write until t0 the bench holds that
@@ -78,16 +78,19 @@
      - ``tx_out_valid`` equals ``tx_in_valid`` two cycles earlier, and each valid chain's ``tx_out_data`` equals its
        input. For 16 cycles after the core reset is released a low valid is accepted, never a wrong one
    * - Core reset
-     - ``tx_out_valid`` is low an eighth of a period after ``core_rst_n`` falls and while it is low
+     - ``tx_out_valid`` is low just after the first ``core_clk`` edge that samples ``core_rst_n`` low and while the
+       pin stays low, and changes only at ``core_clk`` rising edges
    * - AXI reset
      - Every AXI output and ``irq`` is low an eighth of a period after ``axi_rst_n`` falls and while it is low
    * - AXI handshakes
      - ``awready`` equals ``wready``, rises only for a write presented in the cycle before, and lasts one cycle.
        A transfer is taken only when no other is open, never at the same edge as a write response, never while
-       ``core_rst_n`` is low and never at the first edge after a reset release
+       ``core_rst_n`` is low except at the first ``axi_clk`` edge that samples it low, and never at the first edge
+       after a reset release
    * - AXI responses
      - A response comes only for a taken transfer, stays unchanged until its ready, and carries read data 0 unless
-       it is OKAY
+       it is OKAY. A transfer that the slave has taken but not answered at the first ``axi_clk`` edge that samples
+       ``core_rst_n`` low is answered SLVERR
    * - Iterations
      - Each iteration takes at most 6,400 cycles (see below), with a commanded or an automatic table pass
    * - Capture error report
@@ -144,9 +147,11 @@
      - After an AXI reset the command completes with its done bit and registers keep their values, a dropped
        transfer gets no response, and the slave answers the next transfer. A write answered before the reset was
        stored, and a dropped one left the old or the new value. After a core reset ``STATUS`` is 0 and stays 0, every register reads its reset
-       value, every bin reads 0, and ``REF``, ``OBS``, ``RES`` and ``TABLE`` keep their contents. A transfer taken
-       before the core reset and not yet answered gets SLVERR and has no effect, one taken after it is answered
-       normally. No valid reaches ``tx_out_valid`` from inputs given during the reset
+       value, every bin reads 0, and ``REF``, ``OBS``, ``RES`` and ``TABLE`` keep their contents. The slave takes
+       the core reset at the first ``axi_clk`` edge that samples ``core_rst_n`` low. An answer presented up to and
+       at that edge comes from the core, so the sweeps expect OKAY there, and a ``TABLE`` write so answered is
+       stored. A transfer taken up to that edge and answered after it gets SLVERR and has no effect, and one taken
+       after the reset is answered normally. No valid reaches ``tx_out_valid`` from inputs given during the reset
    * - ``capture``
      - Valids 60% (bus) and 70% (observation) outside the windows. A capture at ALIGN 1023 with both valids low just
        outside their windows. Six captures with a valid dropped: tx at samples 1, 2047 and 1000, observation at
diff -ru a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -61,6 +61,12 @@
     logic [31:0] previous_rdata;
     logic previous_axi_rst_n;
     logic previous_core_rst_n;
+    bit write_cut_off;
+    bit read_cut_off;
+
+    // Core reset as the slave takes it, at the first axi_clk edge that samples the pin low
+    bit core_reset_sampled;
+    longint slave_reset_cycle;
 
     function new(virtual dpd_signals signals);
       vif = signals;
@@ -91,6 +97,10 @@
       previous_rdata = 0;
       previous_axi_rst_n = 0;
       previous_core_rst_n = 0;
+      write_cut_off = 0;
+      read_cut_off = 0;
+      core_reset_sampled = 0;
+      slave_reset_cycle = -1;
     endfunction
 
     function void reset_outputs();
@@ -239,12 +249,38 @@
 
     // Protocol checks just before each axi_clk rising edge
     task run_monitor();
+      fork
+        track_core_reset();
+      join_none
       forever begin
         wait_late();
         monitor();
       end
     endtask
 
+    // Edges are named by the cycle of the sample point before them, as in monitor(). The cycle count is read at
+    // the sample point, since it changes at the rising edge.
+    task track_core_reset();
+      longint edge_cycle;
+      forever begin
+        wait_late();
+        edge_cycle = vif.cycle;
+        @(posedge vif.axi_clk);
+        if (vif.core_rst_n === 1'b1)
+          core_reset_sampled = 0;
+        else if (!core_reset_sampled) begin
+          core_reset_sampled = 1;
+          slave_reset_cycle = edge_cycle;
+        end
+      end
+    endtask
+
+    // A handshake at the coming edge while core_rst_n is low. Only the first axi_clk edge that samples the pin low
+    // can take one, since the slave takes the reset at that edge.
+    function bit handshake_allowed_in_reset();
+      return !core_reset_sampled;
+    endfunction
+
     function void keep_previous();
       previous_awvalid = vif.s_axi_awvalid;
       previous_wvalid = vif.s_axi_wvalid;
@@ -293,6 +329,8 @@
           fail($sformatf("cycle %0d: irq not low during the AXI reset", cycle));
         write_outstanding = 0;
         read_outstanding = 0;
+        write_cut_off = 0;
+        read_cut_off = 0;
         keep_previous();
         previous_awready = 0;
         previous_bvalid = 0;
@@ -328,24 +366,51 @@
       if (vif.s_axi_rvalid === 1'b1 && vif.s_axi_rresp !== 2'b00 && vif.s_axi_rdata !== 32'b0)
         fail($sformatf("cycle %0d: read data %h with response %0d", cycle, vif.s_axi_rdata, vif.s_axi_rresp));
 
-      // One transfer at a time, never taken while a reset is in effect
+      // One transfer at a time, taken in a core reset only up to the edge at which the slave takes it
       if ((write_handshake || read_handshake) && (write_outstanding || read_outstanding))
         fail($sformatf("cycle %0d: transfer taken before the previous one was answered", cycle));
       if (write_handshake && read_handshake)
         fail($sformatf("cycle %0d: write and read taken at the same edge", cycle));
-      if ((write_handshake || read_handshake) && vif.core_rst_n !== 1'b1)
-        fail($sformatf("cycle %0d: transfer taken while the core reset is asserted", cycle));
-      if ((write_handshake || read_handshake) && (previous_axi_rst_n !== 1'b1 || previous_core_rst_n !== 1'b1))
+      if ((write_handshake || read_handshake) && vif.core_rst_n !== 1'b1 && !handshake_allowed_in_reset())
+        fail($sformatf("cycle %0d: transfer taken while the core reset is asserted, later than cycle %0d",
+                       cycle, slave_reset_cycle));
+      if ((write_handshake || read_handshake)
+          && (previous_axi_rst_n !== 1'b1 || (previous_core_rst_n !== 1'b1 && vif.core_rst_n === 1'b1)))
         fail($sformatf("cycle %0d: transfer taken at the first edge after a reset release", cycle));
 
-      if (write_answer)
+      // Mark the transfers that the slave's core reset edge cut off. An answer presented at that edge shows here,
+      // two cycles later, and one still missing comes after the edge.
+      if (cycle == slave_reset_cycle + 2) begin
+        if (write_outstanding && vif.s_axi_bvalid !== 1'b1)
+          write_cut_off = 1;
+        if (read_outstanding && vif.s_axi_rvalid !== 1'b1)
+          read_cut_off = 1;
+      end
+
+      // A transfer taken up to the slave's core reset edge and answered after it is answered SLVERR
+      if (write_answer && write_cut_off && vif.s_axi_bresp !== 2'(SLVERR))
+        fail($sformatf("cycle %0d: write cut off by the core reset in cycle %0d answered %s", cycle,
+                       slave_reset_cycle, response_name(int'(vif.s_axi_bresp))));
+      if (read_answer && read_cut_off && vif.s_axi_rresp !== 2'(SLVERR))
+        fail($sformatf("cycle %0d: read cut off by the core reset in cycle %0d answered %s", cycle,
+                       slave_reset_cycle, response_name(int'(vif.s_axi_rresp))));
+
+      if (write_answer) begin
         write_outstanding = 0;
-      if (read_answer)
+        write_cut_off = 0;
+      end
+      if (read_answer) begin
         read_outstanding = 0;
-      if (write_handshake)
+        read_cut_off = 0;
+      end
+      if (write_handshake) begin
         write_outstanding = 1;
-      if (read_handshake)
+        write_cut_off = vif.core_rst_n !== 1'b1;
+      end
+      if (read_handshake) begin
         read_outstanding = 1;
+        read_cut_off = vif.core_rst_n !== 1'b1;
+      end
       keep_previous();
     endfunction
 
diff -ru a/tb/dpd_tests.sv b/tb/dpd_tests.sv
--- a/tb/dpd_tests.sv
+++ b/tb/dpd_tests.sv
@@ -1295,6 +1295,8 @@
         int n;
         logic [31:0] new_value;
         longint assert_cycle;
+        longint reset_edge_cycle;
+        longint answer_cycle;
         b = (offset * 13) % BINS;
         n = (offset * 201) % SAMPLES;
         new_value = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
@@ -1317,13 +1319,27 @@
         join
         core_reset_state();
 
+        // The slave answers as usual up to and at the axi_clk edge at which it takes the core reset, and later
+        // answers SLVERR to a transfer that it took up to that edge. That edge is the first axi_clk edge after the
+        // pin falls, so it ends the pin's cycle or the next. The sweep keeps bready and rready high, so each answer
+        // is presented at the axi_clk edge before the one at which the master takes it.
+        reset_edge_cycle = master.slave_reset_cycle;
+        if (reset_edge_cycle < assert_cycle || reset_edge_cycle > assert_cycle + 1)
+          fail($sformatf("cycle %0d: bench found the slave's core reset edge in cycle %0d for a pin low in cycle %0d",
+                         vif.cycle, reset_edge_cycle, assert_cycle));
+        answer_cycle = (is_write ? master.write_response_cycle : master.read_response_cycle) - 2;
         if (is_write) begin
-          if (write_response == OKAY && master.write_response_cycle <= assert_cycle + 1)
-            model.table_word[b] = new_value;
-          else if (master.write_accept_cycle < assert_cycle) begin
+          if (answer_cycle <= reset_edge_cycle) begin
+            if (write_response != OKAY)
+              fail($sformatf("cycle %0d: TABLE write answered in cycle %0d, slave reset in cycle %0d, answered %s",
+                             vif.cycle, answer_cycle, reset_edge_cycle, response_name(write_response)));
+            else
+              model.table_word[b] = new_value;
+          end
+          else if (master.write_accept_cycle <= reset_edge_cycle) begin
             if (write_response != SLVERR)
-              fail($sformatf("cycle %0d: TABLE write taken in cycle %0d, core reset in cycle %0d, answered %s",
-                             vif.cycle, master.write_accept_cycle, assert_cycle, response_name(write_response)));
+              fail($sformatf("cycle %0d: TABLE write taken in cycle %0d, slave reset in cycle %0d, answered %s",
+                             vif.cycle, master.write_accept_cycle, reset_edge_cycle, response_name(write_response)));
           end
           else if (write_response != OKAY)
             fail($sformatf("cycle %0d: TABLE write taken after the core reset answered %s", vif.cycle,
@@ -1334,14 +1350,17 @@
                           $sformatf("TABLE[%0d] after a core reset at offset %0d", b, offset));
         end
         else begin
-          if (read_response == OKAY && master.read_response_cycle <= assert_cycle + 1) begin
-            if (data !== model.ref_word[n])
-              fail($sformatf("cycle %0d: REF[%0d] read %h, expected %h", vif.cycle, n, data, model.ref_word[n]));
+          if (answer_cycle <= reset_edge_cycle) begin
+            if (read_response != OKAY || data !== model.ref_word[n])
+              fail($sformatf("cycle %0d: REF[%0d] read answered %s %h in cycle %0d, slave reset in %0d, expected %h",
+                             vif.cycle, n, response_name(read_response), data, answer_cycle, reset_edge_cycle,
+                             model.ref_word[n]));
           end
-          else if (master.read_accept_cycle < assert_cycle) begin
+          else if (master.read_accept_cycle <= reset_edge_cycle) begin
             if (read_response != SLVERR || data !== 32'b0)
-              fail($sformatf("cycle %0d: REF read taken in cycle %0d, core reset in cycle %0d, answered %s data %h",
-                             vif.cycle, master.read_accept_cycle, assert_cycle, response_name(read_response), data));
+              fail($sformatf("cycle %0d: REF read taken in cycle %0d, slave reset in cycle %0d, answered %s data %h",
+                             vif.cycle, master.read_accept_cycle, reset_edge_cycle, response_name(read_response),
+                             data));
           end
           else if (read_response != OKAY || data !== model.ref_word[n])
             fail($sformatf("cycle %0d: REF[%0d] read after the core reset answered %s data %h, expected %h",
diff -ru a/tb/sample_source.sv b/tb/sample_source.sv
--- a/tb/sample_source.sv
+++ b/tb/sample_source.sv
@@ -53,6 +53,7 @@
     logic [3:0] valid_history[4];
     bit history_known[4];
     longint checked_words;
+    realtime core_edge_time;
 
     function new(virtual dpd_signals signals);
       vif = signals;
@@ -78,6 +79,7 @@
       quiet_until = -1;
       previous_rst_n = 0;
       checked_words = 0;
+      core_edge_time = -1.0;
       for (int slot = 0; slot < 4; slot++) begin
         data_history[slot] = '0;
         valid_history[slot] = '0;
@@ -295,14 +297,36 @@
       end
     endfunction
 
-    // tx_out_valid low right after the core reset is asserted
+    // tx_out_valid low right after the first core_clk edge that samples the core reset
     task run_reset_check();
+      bit sampled;
+      fork
+        check_valid_edges();
+      join_none
       forever begin
         @(negedge vif.core_rst_n);
+        @(posedge vif.core_clk);
+        sampled = vif.core_rst_n === 1'b0;
         #(quarter_period / 2.0);
-        if (checking && vif.core_rst_n === 1'b0 && vif.tx_out_valid !== 4'b0)
-          fail($sformatf("cycle %0d: tx_out_valid %b right after the core reset asserted", vif.cycle,
-                         vif.tx_out_valid));
+        if (checking && sampled && vif.tx_out_valid !== 4'b0)
+          fail($sformatf("cycle %0d: tx_out_valid %b right after the first core_clk edge of the core reset",
+                         vif.cycle, vif.tx_out_valid));
+      end
+    endtask
+
+    // tx_out_valid changes only at core_clk rising edges
+    task check_valid_edges();
+      fork
+        forever begin
+          @(posedge vif.core_clk);
+          core_edge_time = $realtime;
+        end
+      join_none
+      forever begin
+        @(vif.tx_out_valid);
+        if (checking && $realtime != core_edge_time)
+          fail($sformatf("cycle %0d: tx_out_valid changed to %b at %0.3f ns, between core_clk edges", vif.cycle,
+                         vif.tx_out_valid, $realtime));
       end
     endtask
   endclass
