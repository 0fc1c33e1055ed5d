--- a/tb/unit/tb_axi_regs.sv
+++ b/tb/unit/tb_axi_regs.sv
@@ -139,6 +139,11 @@
   logic [2:0] engine_kind;
   logic       capture_fails = 1'b0;
 
+  // Report that the engine gives with a failed capture
+  logic        report_reference = 1'b0;
+  logic        report_observation = 1'b0;
+  logic [11:0] report_cycle = '0;
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       engine_count <= 0;
@@ -283,6 +288,9 @@
     .busy                (busy),
     .capture_done        (engine_done[1] || forced_set[1]),
     .capture_error       (engine_done[4] || forced_set[4]),
+    .error_reference     (report_reference),
+    .error_observation   (report_observation),
+    .error_cycle         (report_cycle),
     .table_done          (engine_done[2] || forced_set[2]),
     .correlate_done      (engine_done[3] || forced_set[3]),
     .command_capture     (command_capture),
@@ -421,7 +429,7 @@
   end
 
   // Addresses that no register or window covers
-  logic [15:0] unmapped_addresses [] = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h00FC, 16'h0118, 16'h011C,
+  logic [15:0] unmapped_addresses [] = '{16'h0018, 16'h001C, 16'h0020, 16'h00FC, 16'h0118, 16'h011C,
                                          16'h0120, 16'h01FC, 16'h02C0, 16'h02FC, 16'h0300, 16'h0FFC, 16'h101C,
                                          16'h1FFC, 16'h2200, 16'h3000, 16'h4000, 16'h7FFC};
 
@@ -531,6 +539,7 @@
     expect_read(16'h0008, 32'h0, OKAY);
     expect_read(16'h000C, 32'h0, OKAY);
     expect_read(16'h0010, 32'h0, OKAY);
+    expect_read(16'h0014, 32'h0, OKAY);
     for (int lane = 0; lane < LANES; lane++) begin
       expect_read(16'(16'h0100 + 4 * lane), 32'h0, OKAY);
     end
@@ -652,6 +661,7 @@
     expect_write(16'hA008, 32'h0, 4'hF, SLVERR);
     expect_write(16'hC000, 32'h0, 4'hF, SLVERR);
     expect_write(16'hFFFC, 32'h0, 4'hF, SLVERR);
+    expect_write(16'h0014, 32'hFFFF_FFFF, 4'hF, SLVERR);
     // Several command bits
     expect_write(16'h0004, 32'h3, 4'hF, SLVERR);
     expect_write(16'h0004, 32'h5, 4'hF, SLVERR);
@@ -950,6 +960,167 @@
     if (okay_count == 0 || slverr_count == 0) fail("the sweep did not cross the answer");
   endtask
 
+  // CAPTURE_ERROR_INFO
+  function automatic logic [31:0] report_word(logic reference, logic observation, logic [11:0] cycle_count);
+    return {4'd0, cycle_count, 14'd0, observation, reference};
+  endfunction
+
+  // Run a CAPTURE that fails with the given report, then change the engine's report to show that the register holds
+  task automatic fail_capture(logic reference, logic observation, logic [11:0] cycle_count);
+    report_reference = reference;
+    report_observation = observation;
+    report_cycle = cycle_count;
+    capture_fails = 1'b1;
+    expect_write(16'h0004, 32'h1, 4'hF, OKAY);
+    expect_read(16'h0014, 32'h0, OKAY);
+    wait_idle();
+    capture_fails = 1'b0;
+    report_reference = !reference;
+    report_observation = !observation;
+    report_cycle = ~cycle_count;
+    expect_read(16'h0008, 32'h10, OKAY);
+    expect_read(16'h0014, report_word(reference, observation, cycle_count), OKAY);
+  endtask
+
+  task automatic reset_core();
+    #0.3;
+    core_rst_n = 1'b0;
+    repeat (8) @(posedge core_clk);
+    #0.2;
+    core_rst_n = 1'b1;
+    repeat (4) @(posedge axi_clk);
+  endtask
+
+  task automatic check_error_info();
+    logic [31:0] report;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    $display("CAPTURE_ERROR_INFO");
+    reset_core();
+    expect_read(16'h0014, 32'h0, OKAY);
+
+    // Fields
+    fail_capture(1'b1, 1'b1, 12'hFFF);
+    fail_capture(1'b1, 1'b0, 12'h5A3);
+    fail_capture(1'b0, 1'b1, 12'h000);
+    fail_capture(1'b0, 1'b1, 12'hA5C);
+    report = report_word(1'b0, 1'b1, 12'hA5C);
+
+    // Kept through a W1C of CAPTURE_ERROR, an AXI reset and refused writes
+    expect_write(16'h0008, 32'h10, 4'hF, OKAY);
+    expect_read(16'h0008, 32'h0, OKAY);
+    expect_read(16'h0014, report, OKAY);
+    #0.3;
+    axi_rst_n = 1'b0;
+    repeat (4) @(posedge axi_clk);
+    #0.2;
+    axi_rst_n = 1'b1;
+    repeat (3) @(posedge axi_clk);
+    expect_read(16'h0014, report, OKAY);
+    expect_write(16'h0014, 32'h0, 4'hF, SLVERR);
+    expect_write(16'h0014, 32'h0, 4'h1, SLVERR);
+    expect_write(16'h0004, 32'h3, 4'hF, SLVERR);
+    expect_write(16'h0004, 32'h1, 4'h7, SLVERR);
+    expect_read(16'h0014, report, OKAY);
+
+    // Readable while BUSY, and kept through a refused CAPTURE and another command
+    expect_write(16'h0004, 32'h2, 4'hF, OKAY);
+    expect_read(16'h0014, report, OKAY);
+    expect_write(16'h0004, 32'h1, 4'hF, SLVERR);
+    wait_idle();
+    expect_read(16'h0014, report, OKAY);
+    expect_write(16'h0008, 32'h4, 4'hF, OKAY);
+
+    // Cleared when a CAPTURE starts, and 0 after one that completes
+    expect_write(16'h0004, 32'h1, 4'hF, OKAY);
+    expect_read(16'h0014, 32'h0, OKAY);
+    wait_idle();
+    expect_read(16'h0008, 32'h2, OKAY);
+    expect_read(16'h0014, 32'h0, OKAY);
+    expect_write(16'h0008, 32'h2, 4'hF, OKAY);
+
+    // A read presented with the CAPTURE write is taken after it
+    fail_capture(1'b1, 1'b0, 12'h0C4);
+    expect_write(16'h0008, 32'h10, 4'hF, OKAY);
+    fork
+      write(16'h0004, 32'h1, 4'hF, write_response);
+      read(16'h0014, data, read_response);
+    join
+    expect_equal("CAPTURE response", 32'(write_response), 32'(OKAY));
+    expect_equal("report read with the CAPTURE response", 32'(read_response), 32'(OKAY));
+    expect_equal("report read with the CAPTURE", data, 32'h0);
+    wait_idle();
+    expect_write(16'h0008, 32'h2, 4'hF, OKAY);
+
+    // Cleared by a core reset
+    fail_capture(1'b1, 1'b1, 12'h801);
+    reset_core();
+    expect_read(16'h0014, 32'h0, OKAY);
+  endtask
+
+  // Read the report at many offsets from the failure: it is 0 or whole, and comes with CAPTURE_ERROR exactly when
+  // a read of STATUS at the same offset sees the bit
+  task automatic check_error_info_race();
+    int with_report;
+    int without_report;
+    logic [31:0] report;
+    with_report = 0;
+    without_report = 0;
+    report = report_word(1'b1, 1'b0, 12'h7E5);
+    $display("CAPTURE_ERROR_INFO against the end of a capture");
+    for (int offset = 0; offset < 24; offset++) begin
+      logic [1:0] status_response;
+      logic [1:0] info_response;
+      logic [31:0] status;
+      logic [31:0] info;
+
+      // Same timing for both reads, each from a core reset
+      for (int round = 0; round < 2; round++) begin
+        logic [1:0] response;
+        logic [31:0] data;
+        reset_core();
+        report_reference = 1'b1;
+        report_observation = 1'b0;
+        report_cycle = 12'h7E5;
+        fork
+          read(round == 0 ? 16'h0008 : 16'h0014, data, response);
+          begin
+            repeat (offset) @(negedge core_clk);
+            forced_set[4] = 1'b1;
+            @(negedge core_clk);
+            forced_set[4] = 1'b0;
+          end
+        join
+        if (round == 0) begin
+          status = data;
+          status_response = response;
+        end else begin
+          info = data;
+          info_response = response;
+        end
+      end
+      expect_equal($sformatf("STATUS response at offset %0d", offset), 32'(status_response), 32'(OKAY));
+      expect_equal($sformatf("report response at offset %0d", offset), 32'(info_response), 32'(OKAY));
+      checks++;
+      if (info !== 32'h0 && info !== report) begin
+        fail($sformatf("offset %0d: report %h is neither 0 nor %h", offset, info, report));
+      end
+      checks++;
+      if ((info === report) !== (status[4] === 1'b1)) begin
+        fail($sformatf("offset %0d: report %h with STATUS %h", offset, info, status));
+      end
+      if (info === report) with_report++;
+      if (info === 32'h0) without_report++;
+    end
+    $display("  %0d reads with the report, %0d without", with_report, without_report);
+    if (with_report == 0 || without_report == 0) fail("the sweep did not cross the end of the capture");
+    report_reference = 1'b0;
+    report_observation = 1'b0;
+    report_cycle = '0;
+    reset_core();
+  endtask
+
   initial begin
     $display("tb_axi_regs: start");
     repeat (4) @(negedge core_clk);
@@ -969,6 +1140,8 @@
     check_axi_reset();
     check_core_reset();
     check_table_write_reset();
+    check_error_info();
+    check_error_info_race();
     if (errors == 0) begin
       $display("UNIT PASS: %0d checks", checks);
     end else begin
