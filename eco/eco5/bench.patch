diff -ru a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -61,6 +61,12 @@
     logic [31:0] previous_rdata;
     logic previous_axi_rst_n;
     logic previous_core_rst_n;
+    bit write_in_reset;
+    bit read_in_reset;
+
+    // Core reset as the slave takes it, at the axi_clk edge after the first core_clk edge that samples the pin low
+    bit core_reset_sampled;
+    longint slave_reset_cycle;
 
     function new(virtual dpd_signals signals);
       vif = signals;
@@ -91,6 +97,10 @@
       previous_rdata = 0;
       previous_axi_rst_n = 0;
       previous_core_rst_n = 0;
+      write_in_reset = 0;
+      read_in_reset = 0;
+      core_reset_sampled = 0;
+      slave_reset_cycle = -1;
     endfunction
 
     function void reset_outputs();
@@ -239,12 +249,40 @@
 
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
 
+    // Edges are named by the cycle of the sample point before them, as in monitor(). The cycle count and axi_clk
+    // are read at the falling edge, since both change at the rising one.
+    task track_core_reset();
+      longint edge_cycle;
+      bit axi_edge;
+      forever begin
+        @(negedge vif.core_clk);
+        edge_cycle = vif.cycle;
+        axi_edge = vif.axi_clk === 1'b0;
+        @(posedge vif.core_clk);
+        if (vif.core_rst_n === 1'b1)
+          core_reset_sampled = 0;
+        else if (!core_reset_sampled) begin
+          core_reset_sampled = 1;
+          slave_reset_cycle = edge_cycle + (axi_edge ? 2 : 1);
+        end
+      end
+    endtask
+
+    // A handshake at the coming edge while core_rst_n is low. If no core_clk edge has sampled the pin yet, the
+    // coming edge is the first, and the slave takes the reset one axi_clk edge later.
+    function bit handshake_allowed_in_reset(longint cycle);
+      return !core_reset_sampled || cycle <= slave_reset_cycle;
+    endfunction
+
     function void keep_previous();
       previous_awvalid = vif.s_axi_awvalid;
       previous_wvalid = vif.s_axi_wvalid;
@@ -293,6 +331,8 @@
           fail($sformatf("cycle %0d: irq not low during the AXI reset", cycle));
         write_outstanding = 0;
         read_outstanding = 0;
+        write_in_reset = 0;
+        read_in_reset = 0;
         keep_previous();
         previous_awready = 0;
         previous_bvalid = 0;
@@ -328,24 +368,42 @@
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
+      if ((write_handshake || read_handshake) && vif.core_rst_n !== 1'b1 && !handshake_allowed_in_reset(cycle))
+        fail($sformatf("cycle %0d: transfer taken while the core reset is asserted, later than cycle %0d",
+                       cycle, slave_reset_cycle));
+      if ((write_handshake || read_handshake)
+          && (previous_axi_rst_n !== 1'b1 || (previous_core_rst_n !== 1'b1 && vif.core_rst_n === 1'b1)))
         fail($sformatf("cycle %0d: transfer taken at the first edge after a reset release", cycle));
 
-      if (write_answer)
+      // A transfer taken in the core reset is answered SLVERR
+      if (write_answer && write_in_reset && vif.s_axi_bresp !== 2'(SLVERR))
+        fail($sformatf("cycle %0d: write taken in the core reset answered %s", cycle,
+                       response_name(int'(vif.s_axi_bresp))));
+      if (read_answer && read_in_reset && vif.s_axi_rresp !== 2'(SLVERR))
+        fail($sformatf("cycle %0d: read taken in the core reset answered %s", cycle,
+                       response_name(int'(vif.s_axi_rresp))));
+
+      if (write_answer) begin
         write_outstanding = 0;
-      if (read_answer)
+        write_in_reset = 0;
+      end
+      if (read_answer) begin
         read_outstanding = 0;
-      if (write_handshake)
+        read_in_reset = 0;
+      end
+      if (write_handshake) begin
         write_outstanding = 1;
-      if (read_handshake)
+        write_in_reset = vif.core_rst_n !== 1'b1;
+      end
+      if (read_handshake) begin
         read_outstanding = 1;
+        read_in_reset = vif.core_rst_n !== 1'b1;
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
@@ -1317,13 +1319,26 @@
         join
         core_reset_state();
 
+        // The slave answers as usual up to and at the axi_clk edge at which it takes the core reset, and later
+        // answers SLVERR to a transfer that it took up to that edge. The sweep keeps bready and rready high, so
+        // each answer is presented at the axi_clk edge before the one at which the master takes it.
+        reset_edge_cycle = master.slave_reset_cycle;
+        if (reset_edge_cycle <= assert_cycle || reset_edge_cycle > assert_cycle + 2)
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
@@ -1334,14 +1349,17 @@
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
