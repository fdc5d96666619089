--- a/rtl/ime_ring_node.v
+++ b/rtl/ime_ring_node.v
@@ -24,7 +24,7 @@
     localparam [1:0] ADDR_CONTROL = 2'd1;
     localparam [1:0] ADDR_STATUS  = 2'd2;
 
-    localparam [7:0] WEIGHT_DEFAULT = 8'd4;
+    localparam [7:0] WEIGHT_DEFAULT = 8'd16;
 
     // ------------------------------------------------------------------------
     // Incoming packet
--- a/rtl/ime_revision.v
+++ b/rtl/ime_revision.v
@@ -7,7 +7,7 @@
     output wire [7:0] revision
 );
 
-    localparam [7:0] REVISION = 8'h12;
+    localparam [7:0] REVISION = 8'h13;
 
     // ------------------------------------------------------------------------
     // Tie cell pairs
