--- a/rtl/dpd_adapt.sv
+++ b/rtl/dpd_adapt.sv
@@ -430,6 +430,7 @@
   logic command_capture;
   logic command_table;
   logic command_correlate;
+  logic auto_table;
   logic capture_done_pulse;
   logic capture_error_pulse;
   logic table_done_pulse;
@@ -443,6 +444,7 @@
     .command_capture       (command_capture),
     .command_table         (command_table),
     .command_correlate     (command_correlate),
+    .auto_table            (auto_table),
     .capture_done          (capture_done),
     .capture_error         (capture_error),
     .replay_busy           (replay_busy),
@@ -513,6 +515,7 @@
     .command_correlate   (command_correlate),
     .chain               (chain),
     .align               (align),
+    .auto_table          (auto_table),
     .tap_re              (tap_re),
     .tap_im              (tap_im),
     .result_re           (result_re),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -29,6 +29,7 @@
   output logic                   command_correlate,
   output logic [1:0]             chain,
   output logic [9:0]             align,
+  output logic                   auto_table,
   output logic [LANES-1:0][11:0] tap_re,
   output logic [LANES-1:0][11:0] tap_im,
   input  logic [LANES-1:0][39:0] result_re,
@@ -274,9 +275,11 @@
     if (rst) begin
       chain <= '0;
       align <= '0;
+      auto_table <= 1'b0;
     end else if (write_accepted && is_config) begin
       chain <= request_data[1:0];
       align <= request_data[25:16];
+      auto_table <= request_data[2];
     end
   end
 
@@ -367,7 +370,7 @@
     end else if (is_irq_enable) begin
       register_word = {27'd0, irq_enable, 1'b0};
     end else if (is_config) begin
-      register_word = {6'd0, align, 14'd0, chain};
+      register_word = {6'd0, align, 13'd0, auto_table, chain};
     end else if (is_error_info) begin
       register_word = {4'd0, error_info_cycle, 14'd0, error_info_observation, error_info_reference};
     end else if (is_tap) begin
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -8,6 +8,7 @@
   input  logic             command_capture,
   input  logic             command_table,
   input  logic             command_correlate,
+  input  logic             auto_table,
   input  logic             capture_done,
   input  logic             capture_error,
   input  logic             replay_busy,
@@ -71,6 +72,17 @@
   assign in_pass = state == TABLE || state == AUTO || state == CROSS;
   assign pass_end = in_pass && pass_started && !datapath_busy;
 
+  // Copy AUTO_TABLE when a capture starts
+  logic auto_copy;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      auto_copy <= 1'b0;
+    end else if (state == IDLE && command_capture) begin
+      auto_copy <= auto_table;
+    end
+  end
+
   // Choose the next state; the state names the pass
   always_comb begin
     next_state = state;
@@ -88,7 +100,10 @@
         end
       end
       CAPTURE: begin
-        if (capture_done || capture_error) begin
+        if (capture_done && auto_copy) begin
+          next_state = TABLE;
+          next_start = 1'b1;
+        end else if (capture_done || capture_error) begin
           next_state = IDLE;
         end
       end
