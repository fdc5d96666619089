--- a/rtl/ime_cfg_sync.v
+++ b/rtl/ime_cfg_sync.v
@@ -16,6 +16,7 @@
     output [7:0] ring_status,
     output [7:0] core_weight,
     output       core_enable,
+    output [6:0] core_field_bias,
     output       core_cfg_valid,
     input        core_reference_done
 );
@@ -123,12 +124,14 @@
     // Configuration copy
     reg [7:0] weight_copy;
     reg       enable_copy;
+    reg [6:0] field_bias_copy;
     reg       cfg_valid;
 
     always @(posedge clk) begin
         if (cfg_load) begin
-            weight_copy <= ring_weight;
-            enable_copy <= ring_control[0];
+            weight_copy     <= ring_weight;
+            enable_copy     <= ring_control[0];
+            field_bias_copy <= ring_control[7:1];
         end
     end
 
@@ -141,6 +144,7 @@
 
     assign core_weight    = weight_copy;
     assign core_enable    = enable_copy;
+    assign core_field_bias = field_bias_copy;
     assign core_cfg_valid = cfg_valid;
 
     // Completed-reference count
@@ -221,7 +225,4 @@
     assign ring_status                      = ring_status_reg;
     assign ring_configuration_request_event = cfg_request_synced ^ ring_cfg_request_seen;
 
-    // CONTROL bits 7:1 always read as zero.
-    wire unused_control = |ring_control[7:1];
-
 endmodule
--- a/rtl/ime_mode_decide.v
+++ b/rtl/ime_mode_decide.v
@@ -20,6 +20,7 @@
     input  wire [29:0]  context_cy,
     input  wire [1:0]   context_ref,
     input  wire [1:0]   context_last,
+    input  wire [13:0]  context_field_bias,
 
     // Result port
     output reg          res_valid,
@@ -36,19 +37,24 @@
     reg [14:0] cy;
     reg        ref_index;
     reg        last;
+    reg [6:0]  field_bias;
 
     always @(posedge clk) begin
         cx        <= ending_tag ? context_cx[27:14] : context_cx[13:0];
         cy        <= ending_tag ? context_cy[29:15] : context_cy[14:0];
         ref_index <= ending_tag ? context_ref[1] : context_ref[0];
         last      <= ending_tag ? context_last[1] : context_last[0];
+        field_bias <= ending_tag ? context_field_bias[13:7] : context_field_bias[6:0];
     end
 
     wire [16:0] cost_top    = best_top[33:17];
     wire [16:0] cost_bottom = best_bottom[33:17];
     wire [16:0] cost_frame  = best_frame[33:17];
 
-    wire field_mode = {1'b0, cost_top} + {1'b0, cost_bottom} < {1'b0, cost_frame};
+    // Field mode needs J_top + J_bottom + 4 x FIELD_BIAS < J_frame. The sum
+    // is one bit wider than any pair of costs, so it never wraps.
+    wire [18:0] field_sum  = {2'b0, cost_top} + {2'b0, cost_bottom} + {10'd0, field_bias, 2'b00};
+    wire        field_mode = field_sum < {2'b0, cost_frame};
 
     // Vectors need 14 bits across and 15 down, and are widened at the port
     wire [13:0] frame_x  = cx + {8'd0, best_frame[5:0]} - 14'd24;
--- a/rtl/ime_ring_node.v
+++ b/rtl/ime_ring_node.v
@@ -46,6 +46,7 @@
 
     reg [7:0] weight;
     reg       enable;
+    reg [6:0] field_bias;
     reg       started;
     reg       cfg_toggle_reg;
 
@@ -59,21 +60,24 @@
         if (!ring_rst_n) begin
             weight         <= WEIGHT_DEFAULT;
             enable         <= 1'b1;
+            field_bias     <= 7'd0;
             started        <= 1'b0;
             cfg_toggle_reg <= 1'b0;
         end else begin
             started <= 1'b1;
             if (write_weight)
                 weight <= in_value;
-            if (write_control)
-                enable <= in_value[0];
+            if (write_control) begin
+                enable     <= in_value[0];
+                field_bias <= in_value[7:1];
+            end
             if (cfg_flip)
                 cfg_toggle_reg <= ~cfg_toggle_reg;
         end
     end
 
     assign cfg_weight            = weight;
-    assign cfg_control           = {7'd0, enable};
+    assign cfg_control           = {field_bias, enable};
     assign cfg_toggle            = cfg_toggle_reg;
     // The request toggle clears with the reset and flips once, in the first
     // cycle after it, so it is the same flop as started.
@@ -88,7 +92,7 @@
     always @(*) begin
         case (in_addr)
             ADDR_WEIGHT:  value_after = in_write ? in_value : weight;
-            ADDR_CONTROL: value_after = {7'd0, in_write ? in_value[0] : enable};
+            ADDR_CONTROL: value_after = in_write ? in_value : {field_bias, enable};
             ADDR_STATUS:  value_after = ring_status;
             default:      value_after = 8'd0;
         endcase
--- a/rtl/ime_search_seq.v
+++ b/rtl/ime_search_seq.v
@@ -16,6 +16,7 @@
     input  wire        config_valid,
     input  wire        config_enable,
     input  wire [7:0]  config_weight,
+    input  wire [6:0]  config_field_bias,
     input  wire [13:0] head_cx,
     input  wire [14:0] head_cy,
     input  wire        head_ref,
@@ -55,6 +56,7 @@
 
     // Reference contexts by tag
     output reg  [15:0] context_weight,
+    output reg  [13:0] context_field_bias,
     output reg  [27:0] context_cx,
     output reg  [29:0] context_cy,
     output reg  [1:0]  context_ref,
@@ -139,6 +141,7 @@
     always @(posedge clk) begin
         if (start && !head_slot) begin
             context_weight[7:0] <= config_weight;
+            context_field_bias[6:0] <= config_field_bias;
             context_cx[13:0]    <= head_cx;
             context_cy[14:0]    <= head_cy;
             context_ref[0]      <= head_ref;
@@ -149,6 +152,7 @@
     always @(posedge clk) begin
         if (start && head_slot) begin
             context_weight[15:8] <= config_weight;
+            context_field_bias[13:7] <= config_field_bias;
             context_cx[27:14]    <= head_cx;
             context_cy[29:15]    <= head_cy;
             context_ref[1]       <= head_ref;
--- a/rtl/nowra_ime.v
+++ b/rtl/nowra_ime.v
@@ -86,6 +86,7 @@
     wire [7:0] ring_status;
     wire [7:0] core_weight;
     wire       core_enable;
+    wire [6:0] core_field_bias;
     wire       core_cfg_valid;
     wire       result_taken;
 
@@ -119,6 +120,7 @@
         .ring_status                      (ring_status),
         .core_weight                      (core_weight),
         .core_enable                      (core_enable),
+        .core_field_bias                  (core_field_bias),
         .core_cfg_valid                   (core_cfg_valid),
         .core_reference_done              (result_taken)
     );
@@ -233,6 +235,7 @@
     wire [29:0] context_cy;
     wire [1:0]  context_ref;
     wire [1:0]  context_last;
+    wire [13:0] context_field_bias;
 
     ime_search_seq #(
         .COLUMNS (COLUMNS),
@@ -245,6 +248,7 @@
         .config_valid    (core_cfg_valid),
         .config_enable   (core_enable),
         .config_weight   (core_weight),
+        .config_field_bias (core_field_bias),
         .head_cx         (head_cx),
         .head_cy         (head_cy),
         .head_ref        (head_ref),
@@ -276,6 +280,7 @@
         .cost_dy         (cost_dy),
         .cost_tag        (cost_tag),
         .context_weight  (context_weight),
+        .context_field_bias (context_field_bias),
         .context_cx      (context_cx),
         .context_cy      (context_cy),
         .context_ref     (context_ref),
@@ -466,6 +471,7 @@
         .context_cy     (context_cy),
         .context_ref    (context_ref),
         .context_last   (context_last),
+        .context_field_bias (context_field_bias),
         .res_valid      (res_valid_q),
         .res_data       (res_data),
         .res_ready      (res_ready),
