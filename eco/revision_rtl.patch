--- a/rtl/ime_revision.v
+++ b/rtl/ime_revision.v
@@ -0,0 +1,55 @@
+// ============================================================================
+// ime_revision.v
+// Revision number from pairs of kit tie cells
+// ============================================================================
+
+module ime_revision (
+    output wire [7:0] revision
+);
+
+    localparam [7:0] REVISION = 8'h12;
+
+    // ------------------------------------------------------------------------
+    // Tie cell pairs
+    // ------------------------------------------------------------------------
+
+    // Every bit has a tie-high and a tie-low cell, and the read path takes one
+    // of them. A later revision changes a bit in metal alone by moving its
+    // connection to the other cell of the pair.
+    wire [7:0] high;
+    wire [7:0] low;
+
+    TIEHIx1_ASAP7_75t_L u_tie_hi_0 (.H (high[0]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_1 (.H (high[1]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_2 (.H (high[2]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_3 (.H (high[3]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_4 (.H (high[4]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_5 (.H (high[5]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_6 (.H (high[6]));
+    TIEHIx1_ASAP7_75t_L u_tie_hi_7 (.H (high[7]));
+
+    TIELOx1_ASAP7_75t_L u_tie_lo_0 (.L (low[0]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_1 (.L (low[1]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_2 (.L (low[2]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_3 (.L (low[3]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_4 (.L (low[4]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_5 (.L (low[5]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_6 (.L (low[6]));
+    TIELOx1_ASAP7_75t_L u_tie_lo_7 (.L (low[7]));
+
+    // ------------------------------------------------------------------------
+    // Read path
+    // ------------------------------------------------------------------------
+
+    genvar i;
+    generate
+        for (i = 0; i < 8; i = i + 1) begin : g_bit
+            if (REVISION[i]) begin : g_high
+                assign revision[i] = high[i];
+            end else begin : g_low
+                assign revision[i] = low[i];
+            end
+        end
+    endgenerate
+
+endmodule
--- a/rtl/ime_ring_node.v
+++ b/rtl/ime_ring_node.v
@@ -87,6 +87,12 @@
     // Reply or forward
     // ------------------------------------------------------------------------
 
+    wire [7:0] revision;
+
+    ime_revision u_revision (
+        .revision (revision)
+    );
+
     reg [7:0] value_after;
 
     always @(*) begin
@@ -94,7 +100,7 @@
             ADDR_WEIGHT:  value_after = in_write ? in_value : weight;
             ADDR_CONTROL: value_after = in_write ? in_value : {field_bias, enable};
             ADDR_STATUS:  value_after = ring_status;
-            default:      value_after = 8'd0;
+            default:      value_after = revision;
         endcase
     end
 
