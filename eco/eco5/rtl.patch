diff -ru a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -185,7 +185,8 @@
     end
   end
 
-  // Force the outputs low from the moment a reset asserts, which comes between clock edges.
+  // Force the outputs low from the moment the AXI reset asserts, which comes between clock edges. The core reset
+  // comes from a register of axi_clk.
   assign s_axi_awready = write_ready && !rst && !core_reset;
   assign s_axi_wready = write_ready && !rst && !core_reset;
   assign s_axi_arready = read_ready && !rst && !core_reset;
diff -ru a/rtl/dpd_adapt.sv b/rtl/dpd_adapt.sv
--- a/rtl/dpd_adapt.sv
+++ b/rtl/dpd_adapt.sv
@@ -47,6 +47,7 @@
   logic core_reset;
   logic axi_reset;
   logic axi_core_reset;
+  logic axi_reset_core;
 
   reset_synchronizer u_core_reset_sync (
     .clk        (core_clk),
@@ -60,17 +61,23 @@
     .reset_out  (axi_reset)
   );
 
-  // The AXI slave takes the core reset on its own clock, so that its readies fall as soon as the core reset
-  // asserts while their timing stays within axi_clk.
   reset_synchronizer u_axi_core_reset_sync (
     .clk        (axi_clk),
     .reset_n_in (core_rst_n),
     .reset_out  (axi_core_reset)
   );
 
-  // Register the core reset once more before its wide fanout
+  // Register the core reset once more before its wide fanout, on axi_clk, whose edges are also core_clk edges.
+  // Every unit, the register file and the AXI slave then take a core reset at the same edge, so the slave
+  // answers OKAY only for what the core did before it.
+  always_ff @(posedge axi_clk) begin
+    core_reset <= axi_core_reset;
+  end
+
+  // Take the AXI reset into core_clk for the register file. Its synchronizer output asserts between edges, and
+  // the register file's flip-flops that it does not clear must all see it at one edge.
   always_ff @(posedge core_clk) begin
-    core_reset <= core_reset_sync;
+    axi_reset_core <= axi_reset;
   end
 
   // Carry the sample bus
@@ -491,7 +498,7 @@
   ) u_register_file (
     .clk                 (core_clk),
     .rst                 (core_reset),
-    .axi_reset           (axi_reset),
+    .axi_reset           (axi_reset_core),
     .request_toggle      (request_toggle),
     .request_write       (request_write),
     .request_address     (request_address),
@@ -564,7 +571,7 @@
   axi_slave u_axi_slave (
     .clk                 (axi_clk),
     .rst                 (axi_reset),
-    .core_reset          (axi_core_reset),
+    .core_reset          (core_reset),
     .s_axi_awaddr        (s_axi_awaddr),
     .s_axi_awvalid       (s_axi_awvalid),
     .s_axi_awready       (s_axi_awready),
diff -ru a/rtl/sample_pipe.sv b/rtl/sample_pipe.sv
--- a/rtl/sample_pipe.sv
+++ b/rtl/sample_pipe.sv
@@ -36,11 +36,17 @@
 
   always_ff @(posedge clk) begin
     stage2_data <= stage1_data;
-    stage2_valid <= stage1_valid;
   end
 
-  // Hold the valids low from the moment the reset asserts, which comes between clock edges.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage2_valid <= '0;
+    end else begin
+      stage2_valid <= stage1_valid;
+    end
+  end
+
   assign tx_out_data = stage2_data;
-  assign tx_out_valid = stage2_valid & {4{~rst}};
+  assign tx_out_valid = stage2_valid;
 
 endmodule
diff -ru a/rtl/table_apply.sv b/rtl/table_apply.sv
--- a/rtl/table_apply.sv
+++ b/rtl/table_apply.sv
@@ -33,14 +33,11 @@
   logic [11:0] macro_gain_re;
   logic [11:0] macro_gain_im;
 
+  // Finish a table write even when the core reset asserts after its request. The register file issues it at
+  // the axi_clk edge at which the AXI slave answers it with OKAY, and the core reset can assert at that edge.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      macro_enable <= 1'b0;
-      macro_write <= 1'b0;
-    end else begin
-      macro_enable <= stream_valid || table_request;
-      macro_write <= table_request && table_write;
-    end
+    macro_enable <= (stream_valid && !rst) || table_request;
+    macro_write <= table_request && table_write;
   end
 
   always_ff @(posedge clk) begin
