--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -18,7 +18,10 @@
   output logic [10:0]  obs_address,
   output logic [38:0]  obs_write_data,
   output logic         done,
-  output logic         error
+  output logic         error,
+  output logic         error_reference,
+  output logic         error_observation,
+  output logic [11:0]  error_cycle
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -85,6 +88,8 @@
   logic        obs_take;
   logic        ref_last;
   logic        obs_last;
+  logic        ref_failure;
+  logic        obs_failure;
   logic        failure;
   logic        finish;
 
@@ -93,7 +98,9 @@
   assign obs_take = (first_sample && align_zero) || obs_due || obs_active;
   assign ref_last = ref_take && ref_at_last;
   assign obs_last = obs_take && obs_at_last;
-  assign failure = (ref_active && !sample_valid) || (obs_take && !obs_stage_valid);
+  assign ref_failure = ref_active && !sample_valid;
+  assign obs_failure = obs_take && !obs_stage_valid;
+  assign failure = ref_failure || obs_failure;
   assign finish = state == RUN && (ref_finished || ref_last) && (obs_finished || obs_last) && !failure;
 
   always_ff @(posedge clk) begin
@@ -214,10 +221,21 @@
     obs_write_data <= {obs_stage_bin, obs_stage_data};
   end
 
+  // Count the cycles from t0, and hold the count at a failure until the register file has taken it
+  always_ff @(posedge clk) begin
+    if (!failure && state != RUN) begin
+      error_cycle <= {11'd0, first_sample};
+    end else if (!failure) begin
+      error_cycle <= error_cycle + 12'd1;
+    end
+  end
+
   // Report the end
   always_ff @(posedge clk) begin
     done <= finish;
     error <= failure;
+    error_reference <= ref_failure;
+    error_observation <= obs_failure;
   end
 
 endmodule
--- a/rtl/dpd_adapt.sv
+++ b/rtl/dpd_adapt.sv
@@ -138,6 +138,9 @@
   logic [38:0] capture_obs_data;
   logic        capture_done;
   logic        capture_error;
+  logic        capture_error_reference;
+  logic        capture_error_observation;
+  logic [11:0] capture_error_cycle;
 
   capture u_capture (
     .clk            (capture_clk),
@@ -157,7 +160,10 @@
     .obs_address    (capture_obs_address),
     .obs_write_data (capture_obs_data),
     .done           (capture_done),
-    .error          (capture_error)
+    .error          (capture_error),
+    .error_reference (capture_error_reference),
+    .error_observation (capture_error_observation),
+    .error_cycle    (capture_error_cycle)
   );
 
   // Capture and result memories
@@ -497,6 +503,9 @@
     .busy                (busy),
     .capture_done        (capture_done_pulse),
     .capture_error       (capture_error_pulse),
+    .error_reference     (capture_error_reference),
+    .error_observation   (capture_error_observation),
+    .error_cycle         (capture_error_cycle),
     .table_done          (table_done_pulse),
     .correlate_done      (correlate_done_pulse),
     .command_capture     (command_capture),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -19,6 +19,9 @@
   input  logic                   busy,
   input  logic                   capture_done,
   input  logic                   capture_error,
+  input  logic                   error_reference,
+  input  logic                   error_observation,
+  input  logic [11:0]            error_cycle,
   input  logic                   table_done,
   input  logic                   correlate_done,
   output logic                   command_capture,
@@ -89,6 +92,7 @@
   logic        decode_status;
   logic        decode_irq_enable;
   logic        decode_config;
+  logic        decode_error_info;
   logic        decode_tap;
   logic        decode_lane;
   logic        decode_bin;
@@ -104,6 +108,7 @@
   assign decode_status = control_page && address[4:2] == 3'd2;
   assign decode_irq_enable = control_page && address[4:2] == 3'd3;
   assign decode_config = control_page && address[4:2] == 3'd4;
+  assign decode_error_info = control_page && address[4:2] == 3'd5;
   assign decode_tap = address[15:8] == 8'h01 && address[7:5] == 3'd0 && {1'b0, address[4:2]} < LANE_COUNT;
   assign decode_lane = address[15:8] == 8'h02 && {1'b0, address[7:5]} < LANE_COUNT;
   assign decode_bin = address[15:12] == 4'h1 && address[4:2] != 3'd7;
@@ -135,6 +140,7 @@
   logic is_status;
   logic is_irq_enable;
   logic is_config;
+  logic is_error_info;
   logic is_tap;
   logic is_lane;
   logic is_bin;
@@ -151,6 +157,7 @@
       is_status <= decode_status;
       is_irq_enable <= decode_irq_enable;
       is_config <= decode_config;
+      is_error_info <= decode_error_info;
       is_tap <= decode_tap;
       is_lane <= decode_lane;
       is_bin <= decode_bin;
@@ -168,9 +175,9 @@
   logic       command_several;
   logic [1:0] check_code;
 
-  assign mapped = is_info || is_command || is_status || is_irq_enable || is_config || is_tap || is_lane || is_bin
-                  || is_table || is_ref || is_res || is_obs;
-  assign read_only = is_info || is_lane || is_bin || is_ref || is_res || is_obs;
+  assign mapped = is_info || is_command || is_status || is_irq_enable || is_config || is_error_info || is_tap
+                  || is_lane || is_bin || is_table || is_ref || is_res || is_obs;
+  assign read_only = is_info || is_error_info || is_lane || is_bin || is_ref || is_res || is_obs;
   assign memory_window = is_bin || is_table || is_ref || is_res || is_obs;
   assign command_several = (request_data[0] && request_data[1]) || (request_data[0] && request_data[2])
                            || (request_data[1] && request_data[2]);
@@ -235,6 +242,23 @@
     end
   end
 
+  // Keep the report of the last failed capture until the next CAPTURE starts
+  logic        error_info_reference;
+  logic        error_info_observation;
+  logic [11:0] error_info_cycle;
+
+  always_ff @(posedge clk) begin
+    if (rst || (write_accepted && is_command && request_data[0])) begin
+      error_info_reference <= 1'b0;
+      error_info_observation <= 1'b0;
+      error_info_cycle <= '0;
+    end else if (capture_error) begin
+      error_info_reference <= error_reference;
+      error_info_observation <= error_observation;
+      error_info_cycle <= error_cycle;
+    end
+  end
+
   // Keep the writable registers
   logic [4:1] irq_enable;
 
@@ -344,6 +368,8 @@
       register_word = {27'd0, irq_enable, 1'b0};
     end else if (is_config) begin
       register_word = {6'd0, align, 14'd0, chain};
+    end else if (is_error_info) begin
+      register_word = {4'd0, error_info_cycle, 14'd0, error_info_observation, error_info_reference};
     end else if (is_tap) begin
       register_word = {4'd0, tap_choice_im, 4'd0, tap_choice_re};
     end else if (is_lane && address[2]) begin
