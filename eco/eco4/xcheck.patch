--- a/tests/cases/xcheck/tb_xcheck.sv
+++ b/tests/cases/xcheck/tb_xcheck.sv
@@ -62,6 +62,7 @@
   int judged;
   int response_unknown;
   int response_unknown_valid;
+  logic [31:0] status_read;
   bit judging;
 
   initial begin
@@ -199,6 +200,7 @@
       return;
     end
     read(16'h0008, 2'b00, status);
+    status_read = status;
     $display("cycle %0d: %s done, STATUS %h", cycle, name, status);
     write(16'h0008, 32'h1E, 2'b00);
     start = cycle;
@@ -267,6 +269,18 @@
     read(16'h1000, 2'b00, data);
     read(16'h0200, 2'b00, data);
 
+    // Capture with its automatic table pass, irq on TABLE_DONE alone
+    write(16'h000C, 32'h4, 2'b00);
+    write(16'h0010, 32'h0000_0006, 2'b00);
+    read(16'h0010, 2'b00, data);
+    if (data !== 32'h0000_0006)
+      fail($sformatf("CAPTURE_CONFIG reads %h, expected 00000006", data));
+    command(0, "CAPTURE with AUTO_TABLE");
+    if (status_read !== 32'h6)
+      fail($sformatf("STATUS %h at the end of the automatic pass, expected 00000006", status_read));
+    read(16'h1000, 2'b00, data);
+    write(16'h000C, 32'h1E, 2'b00);
+
     $display("%0d cycles judged, %0d unknown control outputs", judged, errors);
     $display("bresp or rresp unknown %0d times, %0d of them with its valid not low", response_unknown,
              response_unknown_valid);
