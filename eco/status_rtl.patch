--- a/rtl/ime_cfg_sync.v
+++ b/rtl/ime_cfg_sync.v
@@ -211,7 +211,20 @@
         end
     end
 
-    wire ring_status_load = status_toggle_synced ^ ring_status_seen;
+    // A ring reset clears the seen flop but not the core's toggle, and the
+    // held word is then a count sent before the reset. The first toggle that
+    // the ring samples after its reset is therefore taken as seen and not
+    // loaded, and the status request brings the current count.
+    reg [1:0] ring_status_wait;
+
+    always @(posedge ring_clk) begin
+        if (!ring_rst_n)
+            ring_status_wait <= 2'd0;
+        else if (ring_status_wait != 2'd3)
+            ring_status_wait <= ring_status_wait + 2'd1;
+    end
+
+    wire ring_status_load = (ring_status_wait == 2'd3) & (status_toggle_synced ^ ring_status_seen);
 
     reg [7:0] ring_status_reg;
 
--- a/rtl/ime_revision.v
+++ b/rtl/ime_revision.v
@@ -7,7 +7,7 @@
     output wire [7:0] revision
 );
 
-    localparam [7:0] REVISION = 8'h13;
+    localparam [7:0] REVISION = 8'h16;
 
     // ------------------------------------------------------------------------
     // Tie cell pairs
