--- a/tb/nowra_ime_tb.sv
+++ b/tb/nowra_ime_tb.sv
@@ -5,7 +5,11 @@
 
 `timescale 1ns/1ps
 
-module nowra_ime_tb;
+// REVISION is the value that register 3 must read in the release under test.
+// It is set here and never taken from the design.
+module nowra_ime_tb #(
+    parameter logic [7:0] REVISION = 8'h12
+);
 
     // ========================================================================
     // Constants
@@ -57,7 +61,7 @@
     localparam logic [1:0] REG_WEIGHT   = 2'd0;
     localparam logic [1:0] REG_CONTROL  = 2'd1;
     localparam logic [1:0] REG_STATUS   = 2'd2;
-    localparam logic [1:0] REG_RESERVED = 2'd3;
+    localparam logic [1:0] REG_REVISION = 2'd3;
 
     localparam logic [7:0] NODE0_BASE = 8'hA0;
     localparam logic [7:0] NODE2_BASE = 8'hC0;
@@ -1360,8 +1364,8 @@
                 value = 8'd0;
                 mask  = 16'hff00;
             end
-            default:
-                value = 8'd0;
+            REG_REVISION:
+                value = REVISION;
         endcase
         if (write)
             dut_writes++;
@@ -1676,10 +1680,10 @@
                     0:  t = dut_request(1'b0, REG_WEIGHT, 8'h00);
                     1:  t = dut_request(1'b0, REG_CONTROL, 8'h00);
                     2:  t = dut_request(1'b0, REG_STATUS, 8'h00);
-                    3:  t = dut_request(1'b0, REG_RESERVED, 8'h00);
+                    3:  t = dut_request(1'b0, REG_REVISION, 8'h00);
                     4:  t = dut_request(1'b1, REG_WEIGHT, 8'd4);
                     5:  t = dut_request(1'b1, REG_CONTROL, 8'h01 | 8'(rnd() & 32'hfe));
-                    6:  t = dut_request(1'b1, REG_RESERVED, 8'(rnd()));
+                    6:  t = dut_request(1'b1, REG_REVISION, 8'(rnd()));
                     7:  t = node_request(0, rnd() % 2 == 0, addr, 8'(rnd()));
                     8:  t = node_request(2, rnd() % 2 == 0, addr, 8'(rnd()));
                     9: begin
@@ -2126,7 +2130,7 @@
         check_reg(REG_WEIGHT,   8'd4, "default");
         check_reg(REG_CONTROL,  8'd1, "default");
         check_reg(REG_STATUS,   8'd0, "default");
-        check_reg(REG_RESERVED, 8'd0, "default");
+        check_reg(REG_REVISION, REVISION, "default");
         dut_write(REG_WEIGHT, 8'h5a);
         check_reg(REG_WEIGHT, 8'h5a, "written");
         dut_write(REG_CONTROL, 8'hff);
@@ -2136,8 +2140,10 @@
         dut_write(REG_CONTROL, 8'h01);
         dut_write(REG_STATUS, 8'h77);
         check_reg(REG_STATUS, 8'h00, "read-only");
-        dut_write(REG_RESERVED, 8'h33);
-        check_reg(REG_RESERVED, 8'h00, "reserved");
+        dut_write(REG_REVISION, 8'h33);
+        check_reg(REG_REVISION, REVISION, "read-only");
+        dut_write(REG_REVISION, ~REVISION);
+        check_reg(REG_REVISION, REVISION, "read-only");
         dut_write(REG_WEIGHT, 8'hc3);
         check_reg(REG_WEIGHT, 8'hc3, "written");
 
@@ -2257,7 +2263,7 @@
                 fail("packet in flight not dropped by the ring reset");
         ring_wait(first);
         check_reg(REG_CONTROL,  8'd1, "after a ring reset");
-        check_reg(REG_RESERVED, 8'd0, "after a ring reset");
+        check_reg(REG_REVISION, REVISION, "after a ring reset");
         check_status(xfer_count, "after a ring reset alone");
 
         // Core takes the defaults
