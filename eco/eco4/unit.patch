--- a/tb/unit/tb_axi_regs.sv
+++ b/tb/unit/tb_axi_regs.sv
@@ -172,6 +172,7 @@
   // Unit models behind the register file
   logic [1:0]             chain;
   logic [9:0]             align;
+  logic                   auto_table;
   logic [LANES-1:0][11:0] tap_re;
   logic [LANES-1:0][11:0] tap_im;
   logic [LANES-1:0][39:0] result_re;
@@ -298,6 +299,7 @@
     .command_correlate   (command_correlate),
     .chain               (chain),
     .align               (align),
+    .auto_table          (auto_table),
     .tap_re              (tap_re),
     .tap_im              (tap_im),
     .result_re           (result_re),
@@ -550,11 +552,18 @@
     expect_write(16'h000C, 32'hFFFF_FFFF, 4'hF, OKAY);
     expect_read(16'h000C, 32'h0000_001E, OKAY);
     expect_write(16'h0010, 32'hFFFF_FFFF, 4'hF, OKAY);
-    expect_read(16'h0010, 32'h03FF_0003, OKAY);
+    expect_read(16'h0010, 32'h03FF_0007, OKAY);
     expect_equal("chain", 32'(chain), 32'h3);
     expect_equal("align", 32'(align), 32'h3FF);
+    expect_equal("auto_table", 32'(auto_table), 32'h1);
     expect_write(16'h0010, 32'h0155_0002, 4'hF, OKAY);
     expect_read(16'h0010, 32'h0155_0002, OKAY);
+    expect_equal("auto_table", 32'(auto_table), 32'h0);
+    expect_write(16'h0010, 32'h0000_0004, 4'hF, OKAY);
+    expect_read(16'h0010, 32'h0000_0004, OKAY);
+    expect_equal("auto_table alone", 32'(auto_table), 32'h1);
+    expect_equal("busy after AUTO_TABLE", 32'(busy), 32'h0);
+    expect_write(16'h0010, 32'h0155_0002, 4'hF, OKAY);
     for (int lane = 0; lane < LANES; lane++) begin
       expect_write(16'(16'h0100 + 4 * lane), 32'hF000_F000 | (32'(lane + 1) << 16) | 32'(12'h800 + lane), 4'hF,
                    OKAY);
@@ -780,7 +789,7 @@
     $display("write and read together");
     for (int round = 0; round < 4; round++) begin
       logic [31:0] value;
-      value = {6'd0, 10'(3 * round + 1), 14'd0, 2'(round)};
+      value = {6'd0, 10'(3 * round + 1), 13'd0, 1'(round), 2'(round)};
       fork
         write(16'h0010, value, 4'hF, write_response);
         read(16'h0010, data, read_response);
@@ -798,8 +807,8 @@
     logic [1:0] response;
     $display("AXI reset alone");
     expect_write(16'h0010, 32'h0000_0004, 4'hF, OKAY);
-    expect_read(16'h0010, 32'h0000_0000, OKAY);
-    expect_write(16'h0010, 32'h0004_0001, 4'hF, OKAY);
+    expect_read(16'h0010, 32'h0000_0004, OKAY);
+    expect_write(16'h0010, 32'h0004_0005, 4'hF, OKAY);
     for (int delay = 0; delay < 12; delay++) begin
       araddr <= 16'h1020;
       arvalid <= 1'b1;
@@ -811,7 +820,7 @@
       #0.2;
       axi_rst_n = 1'b1;
       repeat (3) @(posedge axi_clk);
-      expect_read(16'h0010, 32'h0004_0001, OKAY);
+      expect_read(16'h0010, 32'h0004_0005, OKAY);
       expect_read(16'h1024, high_word({8'(8'h81), 32'h0}), OKAY);
     end
     // irq must fall as soon as the AXI reset asserts
@@ -849,7 +858,7 @@
     logic [1:0] response;
     $display("core reset");
     for (int delay = 0; delay < 12; delay++) begin
-      expect_write(16'h0010, 32'h0001_0001, 4'hF, OKAY);
+      expect_write(16'h0010, 32'h0001_0005, 4'hF, OKAY);
       fork
         begin
           read(16'h1040, data, response);
@@ -871,6 +880,7 @@
       join
       repeat (4) @(posedge axi_clk);
       expect_read(16'h0010, 32'h0, OKAY);
+      expect_equal("auto_table after the core reset", 32'(auto_table), 32'h0);
     end
     // A transfer presented during the reset waits for its end
     expect_write(16'h0004, 32'h1, 4'hF, OKAY);
@@ -1121,6 +1131,49 @@
     reset_core();
   endtask
 
+  // AUTO_TABLE
+  task automatic check_auto_table();
+    $display("AUTO_TABLE");
+    reset_core();
+    expect_read(16'h0010, 32'h0, OKAY);
+    expect_equal("auto_table after reset", 32'(auto_table), 32'h0);
+
+    // Refused writes leave the bit in either state
+    for (int value = 0; value < 2; value++) begin
+      logic [31:0] kept;
+      kept = {6'd0, 10'h2A5, 13'd0, 1'(value), 2'd1};
+      expect_write(16'h0010, kept, 4'hF, OKAY);
+      for (int strobe = 0; strobe < 15; strobe++) begin
+        expect_write(16'h0010, kept ^ 32'h4, 4'(strobe), SLVERR);
+      end
+      expect_write(16'h0011, kept ^ 32'h4, 4'hF, SLVERR);
+      expect_write(16'h0012, kept ^ 32'h4, 4'hF, SLVERR);
+      expect_write(16'h0013, kept ^ 32'h4, 4'hF, SLVERR);
+      expect_read(16'h0010, kept, OKAY);
+      expect_equal("auto_table after refused writes", 32'(auto_table), 32'(value));
+    end
+
+    // Taken while BUSY, like CHAIN and ALIGN
+    expect_write(16'h0010, 32'h0, 4'hF, OKAY);
+    expect_write(16'h0004, 32'h2, 4'hF, OKAY);
+    expect_write(16'h0010, 32'h0000_0004, 4'hF, OKAY);
+    expect_equal("busy during the CAPTURE_CONFIG write", 32'(busy), 32'h1);
+    expect_read(16'h0010, 32'h0000_0004, OKAY);
+    expect_equal("auto_table written while busy", 32'(auto_table), 32'h1);
+    expect_write(16'h0010, 32'h0000_0000, 4'hF, OKAY);
+    expect_read(16'h0010, 32'h0000_0000, OKAY);
+    expect_write(16'h0010, 32'h0000_0004, 4'hF, OKAY);
+    wait_idle();
+    expect_read(16'h0008, 32'h4, OKAY);
+    expect_write(16'h0008, 32'h4, 4'hF, OKAY);
+    expect_read(16'h0010, 32'h0000_0004, OKAY);
+
+    // Cleared by a core reset
+    reset_core();
+    expect_read(16'h0010, 32'h0, OKAY);
+    expect_equal("auto_table after the core reset", 32'(auto_table), 32'h0);
+  endtask
+
   initial begin
     $display("tb_axi_regs: start");
     repeat (4) @(negedge core_clk);
@@ -1142,6 +1195,7 @@
     check_table_write_reset();
     check_error_info();
     check_error_info_race();
+    check_auto_table();
     if (errors == 0) begin
       $display("UNIT PASS: %0d checks", checks);
     end else begin
--- a/tb/unit/tb_capture.sv
+++ b/tb/unit/tb_capture.sv
@@ -81,6 +81,7 @@
     .command_capture       (command_capture),
     .command_table         (1'b0),
     .command_correlate     (1'b0),
+    .auto_table            (1'b0),
     .capture_done          (capture_done),
     .capture_error         (capture_error),
     .replay_busy           (1'b0),
--- a/tb/unit/tb_top_smoke.sv
+++ b/tb/unit/tb_top_smoke.sv
@@ -111,6 +111,7 @@
   // Sample streams, recorded by the cycle in which they are presented
   logic [31:0] chain_history [HISTORY];
   logic [38:0] obs_history [HISTORY];
+  logic        drop_valid = 1'b0;
 
   always @(negedge core_clk) begin
     logic [127:0] data;
@@ -118,7 +119,7 @@
       data[32 * word +: 32] = $urandom;
     end
     tx_in_data = data;
-    tx_in_valid = core_rst_n ? 4'hF : 4'h0;
+    tx_in_valid = core_rst_n && !drop_valid ? 4'hF : 4'h0;
     obs_data = $urandom;
     obs_bin = 7'($urandom);
     obs_valid = core_rst_n;
@@ -223,6 +224,21 @@
     write(16'h0008, status);
   endtask
 
+  // Count the cycles from the start of each table pass to TABLE_DONE, and the falls of BUSY
+  longint pass_begin_cycle = -1;
+  longint pass_cycles = -1;
+  int     table_starts = 0;
+  int     busy_falls = 0;
+  logic   busy_before = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (dut.command_table || dut.capture_done_pulse) pass_begin_cycle = cycle;
+    if (dut.table_done_pulse) pass_cycles = cycle - pass_begin_cycle;
+    if (dut.table_pass_start) table_starts++;
+    if (busy_before && !dut.busy) busy_falls++;
+    busy_before = dut.busy;
+  end
+
   // Model of the three passes
   function automatic longint saturate(longint value, int width);
     longint high;
@@ -341,7 +357,7 @@
     logic [31:0] first;
     read(16'h8000, first);
     t0 = -1;
-    for (longint candidate = cycle - 3000; candidate < cycle; candidate++) begin
+    for (longint candidate = cycle - 8000; candidate < cycle; candidate++) begin
       if (chain_history[candidate % HISTORY] === first && t0 < 0) t0 = candidate;
     end
     if (t0 < 0) begin
@@ -438,6 +454,99 @@
   longint table_cycles;
   longint correlate_cycles;
   longint capture_cycles;
+  longint commanded_pass_cycles;
+
+  // A capture with AUTO_TABLE runs a table pass of its own, with the taps written during the capture. Clear
+  // AUTO_TABLE during the capture too, which must not stop that pass.
+  task automatic auto_table_pass();
+    logic [31:0] status;
+    int starts;
+    $display("capture with AUTO_TABLE");
+    write(16'h000C, 32'h4);
+    write(16'h0010, {6'd0, 10'(ALIGN), 13'd0, 1'b1, 2'(CHAIN)});
+    expect_read(16'h0010, {6'd0, 10'(ALIGN), 13'd0, 1'b1, 2'(CHAIN)}, "CAPTURE_CONFIG with AUTO_TABLE");
+    starts = table_starts;
+    busy_falls = 0;
+    pass_cycles = -1;
+    irq_rise_cycle = -1;
+    write(16'h0004, 32'h1);
+    write(16'h0010, {6'd0, 10'(ALIGN), 14'd0, 2'(CHAIN)});
+    write_taps();
+    checks++;
+    if (dut.u_sequencer.state !== dut.u_sequencer.CAPTURE) fail("the taps were not written during the capture");
+    for (int wait_cycle = 0; wait_cycle < 8000 && irq_rise_cycle < 0; wait_cycle++) begin
+      @(negedge core_clk);
+    end
+    checks++;
+    if (irq_rise_cycle < 0) fail("no TABLE_DONE after the capture");
+    read(16'h0008, status);
+    checks++;
+    if (status !== 32'h6) fail($sformatf("STATUS %h after the automatic pass", status));
+    checks++;
+    if (busy_falls != 1) fail($sformatf("BUSY fell %0d times from CAPTURE to TABLE_DONE", busy_falls));
+    checks++;
+    if (table_starts != starts + 1) fail($sformatf("%0d table passes started", table_starts - starts));
+    $display("automatic pass: %0d cycles from CAPTURE_DONE to TABLE_DONE, commanded pass %0d", pass_cycles,
+             commanded_pass_cycles);
+    checks++;
+    if (pass_cycles != commanded_pass_cycles) fail("the automatic pass differs in length from a commanded one");
+    write(16'h0008, status);
+    check_capture();
+    model_table_pass();
+    check_bins();
+  endtask
+
+  // AUTO_TABLE set during a capture applies only to the next one
+  task automatic auto_table_late();
+    logic [31:0] status;
+    int starts;
+    $display("AUTO_TABLE set during a capture");
+    starts = table_starts;
+    busy_falls = 0;
+    write(16'h000C, 32'h2);
+    irq_rise_cycle = -1;
+    write(16'h0004, 32'h1);
+    write(16'h0010, {6'd0, 10'(ALIGN), 13'd0, 1'b1, 2'(CHAIN)});
+    for (int wait_cycle = 0; wait_cycle < 4000 && irq_rise_cycle < 0; wait_cycle++) begin
+      @(negedge core_clk);
+    end
+    repeat (3000) @(negedge core_clk);
+    read(16'h0008, status);
+    checks++;
+    if (status !== 32'h2) fail($sformatf("STATUS %h after a capture that started without AUTO_TABLE", status));
+    checks++;
+    if (busy_falls != 1 || table_starts != starts) begin
+      fail($sformatf("BUSY fell %0d times and %0d passes started", busy_falls, table_starts - starts));
+    end
+    write(16'h0008, status);
+  endtask
+
+  // A capture with AUTO_TABLE that fails ends as without it
+  task automatic auto_table_failure();
+    logic [31:0] status;
+    int starts;
+    $display("failed capture with AUTO_TABLE");
+    starts = table_starts;
+    busy_falls = 0;
+    write(16'h0004, 32'h1);
+    repeat (200) @(negedge core_clk);
+    drop_valid = 1'b1;
+    repeat (3) @(negedge core_clk);
+    drop_valid = 1'b0;
+    repeat (3000) @(negedge core_clk);
+    read(16'h0008, status);
+    checks++;
+    if (status !== 32'h10) fail($sformatf("STATUS %h after the failed capture", status));
+    checks++;
+    if (busy_falls != 1 || table_starts != starts) begin
+      fail($sformatf("BUSY fell %0d times and %0d passes started", busy_falls, table_starts - starts));
+    end
+    read(16'h0014, status);
+    checks++;
+    if (status[1:0] !== 2'b01) fail($sformatf("CAPTURE_ERROR_INFO %h after a drop of the chain", status));
+    write(16'h0008, 32'h10);
+    expect_read(16'h0010, {6'd0, 10'(ALIGN), 13'd0, 1'b1, 2'(CHAIN)}, "CAPTURE_CONFIG after the failed capture");
+  endtask
 
   initial begin
     $display("tb_top_smoke: start");
@@ -460,6 +569,7 @@
       $display("iteration %0d: table pass", iteration);
       write_taps();
       run_command(1, 2, table_cycles);
+      commanded_pass_cycles = pass_cycles;
       model_table_pass();
       check_bins();
       $display("iteration %0d: correlate", iteration);
@@ -474,6 +584,10 @@
       end
     end
 
+    auto_table_pass();
+    auto_table_late();
+    auto_table_failure();
+
     if (errors == 0) begin
       $display("UNIT PASS: %0d checks", checks);
     end else begin
