--- a/tests/cases/xcheck/tb_xcheck.sv
+++ b/tests/cases/xcheck/tb_xcheck.sv
@@ -251,7 +251,10 @@
     write(16'h0010, 32'h0000_0002, 2'b00);
     write(16'h0100, 32'h0000_0400, 2'b00);
     read(16'h0008, 2'b00, data);
-    read(16'h0014, 2'b11, data);
+    read(16'h0014, 2'b00, data);
+    if (data !== 32'h0)
+      fail($sformatf("CAPTURE_ERROR_INFO reads %h after reset, expected 0", data));
+    read(16'h001C, 2'b11, data);
     write(16'h0002, 32'h0, 2'b10);
     read(16'h2000, 2'b00, data);
 
