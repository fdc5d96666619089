--- a/rtl/ime_best_select.v
+++ b/rtl/ime_best_select.v
@@ -17,7 +17,6 @@
     input  wire                   load_tag,
     input  wire [16*COLUMNS-1:0]  cost_top,
     input  wire [16*COLUMNS-1:0]  cost_bottom,
-    input  wire [16*COLUMNS-1:0]  cost_frame,
 
     // Weights of the two contexts
     input  wire [15:0]            context_weight,
@@ -45,28 +44,52 @@
     localparam [2:0] LAST_PASS    = PASSES - 1;
 
     // ------------------------------------------------------------------------
+    // Key compare
+    // ------------------------------------------------------------------------
+
+    // Keys are compared by a tree of less and equal flags, six levels deep,
+    // because a compare chain over 34 bits does not fit the lane's cycle
+    function key_less;
+        input [33:0] key;
+        input [33:0] best;
+        reg   [63:0] less;
+        reg   [63:0] same;
+        integer      span;
+        integer      i;
+        begin
+            less = {30'd0, ~key & best};
+            same = {{30{1'b1}}, ~(key ^ best)};
+            for (span = 1; span < 64; span = 2 * span)
+                for (i = 0; i < 64; i = i + 2 * span) begin
+                    less[i] = less[i + span] | (same[i + span] & less[i]);
+                    same[i] = same[i + span] & same[i];
+                end
+            key_less = less[0];
+        end
+    endfunction
+
+
+    // ------------------------------------------------------------------------
     // Copy of the costs, shifted one step a cycle
     // ------------------------------------------------------------------------
 
+    // The frame SAD of a candidate is the sum of its field SADs, so only the
+    // field costs are copied and the sum is formed in stage 2
     wire [16*SLOTS-1:0] fresh_top;
     wire [16*SLOTS-1:0] fresh_bottom;
-    wire [16*SLOTS-1:0] fresh_frame;
 
     generate
         if (SLOTS > COLUMNS) begin : g_pad
             assign fresh_top    = {{(16*(SLOTS-COLUMNS)){1'b0}}, cost_top};
             assign fresh_bottom = {{(16*(SLOTS-COLUMNS)){1'b0}}, cost_bottom};
-            assign fresh_frame  = {{(16*(SLOTS-COLUMNS)){1'b0}}, cost_frame};
         end else begin : g_exact
             assign fresh_top    = cost_top;
             assign fresh_bottom = cost_bottom;
-            assign fresh_frame  = cost_frame;
         end
     endgenerate
 
     reg [16*SLOTS-1:0] copy_top;
     reg [16*SLOTS-1:0] copy_bottom;
-    reg [16*SLOTS-1:0] copy_frame;
     reg [2:0]          copy_pass;
     reg [4:0]          copy_dy;
     reg                copy_tag;
@@ -79,7 +102,6 @@
         if (load) begin
             copy_top    <= fresh_top;
             copy_bottom <= fresh_bottom;
-            copy_frame  <= fresh_frame;
             copy_pass   <= load_pass;
             copy_dy     <= load_dy;
             copy_tag    <= load_tag;
@@ -89,7 +111,6 @@
         end else begin
             copy_top    <= copy_top >> (16*LANES);
             copy_bottom <= copy_bottom >> (16*LANES);
-            copy_frame  <= copy_frame >> (16*LANES);
             step        <= step + 4'd1;
         end
     end
@@ -113,7 +134,6 @@
     reg [LANES-1:0]    s1_valid;
     reg [16*LANES-1:0] s1_top;
     reg [16*LANES-1:0] s1_bottom;
-    reg [16*LANES-1:0] s1_frame;
     reg [6*LANES-1:0]  s1_distance;
     reg [6*LANES-1:0]  s1_column;
     reg [4:0]          s1_dy;
@@ -149,7 +169,6 @@
     always @(posedge clk) begin
         s1_top    <= copy_top[16*LANES-1:0];
         s1_bottom <= copy_bottom[16*LANES-1:0];
-        s1_frame  <= copy_frame[16*LANES-1:0];
         s1_dy     <= copy_dy;
         s1_tag    <= copy_tag;
         s1_weight <= copy_tag ? context_weight[15:8] : context_weight[7:0];
@@ -158,7 +177,7 @@
     end
 
     // ------------------------------------------------------------------------
-    // Stage 2: vector cost
+    // Stage 2: vector cost and frame SAD
     // ------------------------------------------------------------------------
 
     reg [LANES-1:0]    s2_valid;
@@ -175,8 +194,10 @@
 
     generate
         for (l = 0; l < LANES; l = l + 1) begin : g_stage2
-            always @(posedge clk)
+            always @(posedge clk) begin
                 s2_penalty[13*l +: 13] <= {5'd0, s1_weight} * {7'd0, s1_distance[6*l +: 6]};
+                s2_frame[16*l +: 16]   <= s1_top[16*l +: 16] + s1_bottom[16*l +: 16];
+            end
         end
     endgenerate
 
@@ -190,7 +211,6 @@
     always @(posedge clk) begin
         s2_top      <= s1_top;
         s2_bottom   <= s1_bottom;
-        s2_frame    <= s1_frame;
         s2_distance <= s1_distance;
         s2_column   <= s1_column;
         s2_dy       <= s1_dy;
@@ -260,9 +280,9 @@
             wire [33:0] key_bottom = {s3_bottom[17*l +: 17], s3_distance[6*l +: 6], s3_dy, s3_column[6*l +: 6]};
             wire [33:0] key_frame  = {s3_frame[17*l +: 17], s3_distance[6*l +: 6], s3_dy, s3_column[6*l +: 6]};
 
-            wire take_top    = s3_valid[l] && (s3_first || key_top < lane_top[34*l +: 34]);
-            wire take_bottom = s3_valid[l] && (s3_first || key_bottom < lane_bottom[34*l +: 34]);
-            wire take_frame  = s3_valid[l] && (s3_first || key_frame < lane_frame[34*l +: 34]);
+            wire take_top    = s3_valid[l] && (s3_first || key_less(key_top, lane_top[34*l +: 34]));
+            wire take_bottom = s3_valid[l] && (s3_first || key_less(key_bottom, lane_bottom[34*l +: 34]));
+            wire take_frame  = s3_valid[l] && (s3_first || key_less(key_frame, lane_frame[34*l +: 34]));
 
             always @(posedge clk) begin
                 if (take_top)
@@ -304,9 +324,9 @@
             reg [33:0] merge_frame;
             reg [15:0] merge_frame_sad;
 
-            wire second_top    = lane_top[67:34] < lane_top[33:0];
-            wire second_bottom = lane_bottom[67:34] < lane_bottom[33:0];
-            wire second_frame  = lane_frame[67:34] < lane_frame[33:0];
+            wire second_top    = key_less(lane_top[67:34], lane_top[33:0]);
+            wire second_bottom = key_less(lane_bottom[67:34], lane_bottom[33:0]);
+            wire second_frame  = key_less(lane_frame[67:34], lane_frame[33:0]);
 
             always @(posedge clk) begin
                 if (!rst_n)
--- a/rtl/ime_cost_acc.v
+++ b/rtl/ime_cost_acc.v
@@ -1,6 +1,6 @@
 // ============================================================================
 // ime_cost_acc.v
-// Top, bottom and frame sums of one candidate column
+// Top and bottom field sums of one candidate column
 // ============================================================================
 
 module ime_cost_acc (
@@ -12,8 +12,7 @@
     input  wire [11:0] sum_bank0,
     input  wire [11:0] sum_bank1,
     output reg  [15:0] cost_top,
-    output reg  [15:0] cost_bottom,
-    output reg  [15:0] cost_frame
+    output reg  [15:0] cost_bottom
 );
 
     wire gclk;
@@ -29,7 +28,7 @@
     // Controls, edge 6
     // ------------------------------------------------------------------------
 
-    // Each column keeps its own copy to spread the fan-out over the array
+    // Each column keeps its own copy to spread the fan-out over the array.
     reg clear;
     reg swap;
 
@@ -42,17 +41,15 @@
     wire [11:0] sum_top    = swap ? sum_bank1 : sum_bank0;
     wire [11:0] sum_bottom = swap ? sum_bank0 : sum_bank1;
 
-    wire [12:0] sum_frame   = {1'b0, sum_bank0} + {1'b0, sum_bank1};
-
     // ------------------------------------------------------------------------
     // Accumulate, edge 7
     // ------------------------------------------------------------------------
 
-    // The clear selects after the adders, so its fan-out runs beside them
+    // The frame SAD is the sum of the two field SADs, which best select forms
+    // from the copied field costs, so no frame sum is kept here
     always @(posedge gclk) begin
         cost_top    <= clear ? {4'd0, sum_top} : cost_top + {4'd0, sum_top};
         cost_bottom <= clear ? {4'd0, sum_bottom} : cost_bottom + {4'd0, sum_bottom};
-        cost_frame  <= clear ? {3'd0, sum_frame} : cost_frame + {4'd0, sum_bank0} + {4'd0, sum_bank1};
     end
 
 endmodule
--- a/rtl/ime_fill_ctrl.v
+++ b/rtl/ime_fill_ctrl.v
@@ -34,11 +34,8 @@
     output reg  [1:0]   block_full,
 
     // Window writes
-    output wire         window_write,
-    output wire         window_write_ref,
-    output wire         window_write_set,
-    output wire         window_write_bank,
-    output wire         window_write_half,
+    output wire         window_write_valid,
+    output wire [15:0]  window_write_slot,
     output wire [3:0]   window_write_word,
     output reg  [255:0] window_write_data,
 
@@ -74,12 +71,21 @@
     wire [1:0] target      = {target_ref, target_set};
     wire       seed_waits  = queue_count > filled;
     wire       target_free = !set_full[target];
-    wire       fill_take   = fill_valid & fill_ready;
-    wire       fill_done   = fill_take && fill_word == 6'd63;
+    wire       last_ready  = fill_ready && fill_word == 6'd63;
+    wire       fill_done   = fill_valid && last_ready;
 
-    wire [3:0] set_made  = fill_done ? (4'd1 << target) : 4'd0;
+    wire [3:0] set_made  = 4'd1 << target;
     wire [3:0] set_freed = window_release ? (4'd1 << {release_ref, release_set}) : 4'd0;
 
+    // fill_valid comes late from the port, so each register is given its
+    // next value with and without a fill word and fill_valid only selects
+    wire       ready_next    = seed_waits && target_free && !last_ready;
+    wire [5:0] word_step     = fill_ready ? fill_word + 6'd1 : fill_word;
+    wire [2:0] filled_idle   = filled - {2'd0, start};
+    wire [2:0] filled_done   = filled + 3'd1 - {2'd0, start};
+    wire [3:0] set_full_idle = set_full & ~set_freed;
+    wire [3:0] set_full_done = (set_full | set_made) & ~set_freed;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             fill_ready <= 1'b0;
@@ -90,11 +96,10 @@
             set_full   <= 4'd0;
         end else begin
             // Low for a cycle after the last word while the next target settles
-            fill_ready <= seed_waits && target_free && !(fill_ready && fill_word == 6'd63);
-            filled     <= filled + {2'd0, fill_done} - {2'd0, start};
-            set_full   <= (set_full | set_made) & ~set_freed;
-            if (fill_take)
-                fill_word <= fill_word + 6'd1;
+            fill_ready <= ready_next;
+            filled     <= fill_done ? filled_done : filled_idle;
+            set_full   <= fill_done ? set_full_done : set_full_idle;
+            fill_word  <= fill_valid ? word_step : fill_word;
             if (fill_done) begin
                 fill_entry           <= fill_entry + 2'd1;
                 fill_set[target_ref] <= ~target_set;
@@ -102,13 +107,25 @@
         end
     end
 
-    assign window_ready      = filled != 3'd0;
-    assign window_write      = fill_take;
-    assign window_write_ref  = target_ref;
-    assign window_write_set  = target_set;
-    assign window_write_bank = fill_word[1];
-    assign window_write_half = fill_word[0];
-    assign window_write_word = fill_word[5:2];
+    // ------------------------------------------------------------------------
+    // Window write select
+    // ------------------------------------------------------------------------
+
+    // Macro {ref, set, bank, half} takes the word if one transfers now. The
+    // select is decoded from registers alone, early in the cycle, so that
+    // fill_valid meets it in one gate.
+    wire [3:0] fill_phase = {4{fill_ready}} & (4'd1 << fill_word[1:0]);
+
+    genvar m;
+    generate
+        for (m = 0; m < 16; m = m + 1) begin : g_slot
+            assign window_write_slot[m] = fill_phase[m % 4] && target == m / 4;
+        end
+    endgenerate
+
+    assign window_ready       = filled != 3'd0;
+    assign window_write_valid = fill_valid;
+    assign window_write_word  = fill_word[5:2];
 
     // ------------------------------------------------------------------------
     // Current block fill
--- a/rtl/ime_mode_decide.v
+++ b/rtl/ime_mode_decide.v
@@ -51,18 +51,23 @@
     wire [16:0] cost_bottom = best_bottom[33:17];
     wire [16:0] cost_frame  = best_frame[33:17];
 
-    // Field mode needs J_top + J_bottom + 4 x FIELD_BIAS < J_frame. The sum
-    // is one bit wider than any pair of costs, so it never wraps.
-    wire [18:0] field_sum  = {2'b0, cost_top} + {2'b0, cost_bottom} + {10'd0, field_bias, 2'b00};
-    wire        field_mode = field_sum < {2'b0, cost_frame};
+    // Field mode needs J_top + J_bottom + 4 x FIELD_BIAS < J_frame, taken as
+    // the sign of one difference. Its 20 bits hold every sum and cost.
+    wire [19:0] field_margin = {3'b0, cost_top} + {3'b0, cost_bottom} + {11'd0, field_bias, 2'b00}
+                               - {3'b0, cost_frame};
+    wire        field_mode   = field_margin[19];
 
-    // Vectors need 14 bits across and 15 down, and are widened at the port
-    wire [13:0] frame_x  = cx + {8'd0, best_frame[5:0]} - 14'd24;
-    wire [14:0] frame_y  = cy + {10'd0, best_frame[10:6]} - 15'd8;
-    wire [13:0] top_x    = cx + {8'd0, best_top[5:0]} - 14'd24;
-    wire [14:0] top_y    = cy + {10'd0, best_top[10:6]} - 15'd8;
-    wire [13:0] bottom_x = cx + {8'd0, best_bottom[5:0]} - 14'd24;
-    wire [14:0] bottom_y = cy + {10'd0, best_bottom[10:6]} - 15'd8;
+    // Vectors need 14 bits across and 15 down, and are widened at the port.
+    // The window origin is shared by the three searches.
+    wire [13:0] origin_x = cx - 14'd24;
+    wire [14:0] origin_y = cy - 15'd8;
+
+    wire [13:0] frame_x  = origin_x + {8'd0, best_frame[5:0]};
+    wire [14:0] frame_y  = origin_y + {10'd0, best_frame[10:6]};
+    wire [13:0] top_x    = origin_x + {8'd0, best_top[5:0]};
+    wire [14:0] top_y    = origin_y + {10'd0, best_top[10:6]};
+    wire [13:0] bottom_x = origin_x + {8'd0, best_bottom[5:0]};
+    wire [14:0] bottom_y = origin_y + {10'd0, best_bottom[10:6]};
 
     wire [105:0] result = {last, ref_index, field_mode, best_frame_sad,
                            bottom_y, bottom_x, top_y, top_x, frame_y, frame_x};
--- a/rtl/ime_ref_align.v
+++ b/rtl/ime_ref_align.v
@@ -16,11 +16,14 @@
     output reg  [(COLUMNS+15)*8-1:0]  aligned,
     output wire [127:0]               cur_ahead,
     output reg  [(COLUMNS+15)*8-1:0]  ref_pixels,
-    output reg  [127:0]               cur_line
+    output reg  [127:0]               cur_line,
+    output reg  [(COLUMNS+12)*10-1:0] ref_sums,
+    output reg  [39:0]                cur_sums
 );
 
     localparam WIDTH  = COLUMNS + 15;
     localparam EXTENT = 64 + PASSES * COLUMNS + 16;
+    localparam GROUPS = COLUMNS + 12;
 
     // Columns past 63 read as zero
     wire [8*EXTENT-1:0] extended = {{(8*(EXTENT-64)){1'b0}}, line};
@@ -57,4 +60,39 @@
         cur_line   <= cur_ahead;
     end
 
+    // ------------------------------------------------------------------------
+    // Sums of four pixels, edge 4
+    // ------------------------------------------------------------------------
+
+    // Group n of the reference is pixels n to n + 3 and serves every engine
+    // whose column and group offset add to n. The sums follow ref_pixels and
+    // cur_line on the same edge. Both current lines are summed before the
+    // odd-dy swap, so that its wide select stays off the adders.
+    wire [9*(WIDTH-1)-1:0] ref_pairs;
+    wire [10*GROUPS-1:0]   ref_groups;
+    wire [79:0]            pair_groups;
+
+    genvar n;
+    generate
+        for (n = 0; n < WIDTH - 1; n = n + 1) begin : g_pair
+            assign ref_pairs[9*n +: 9] = {1'b0, aligned[8*n +: 8]} + {1'b0, aligned[8*(n+1) +: 8]};
+        end
+
+        for (n = 0; n < GROUPS; n = n + 1) begin : g_group
+            assign ref_groups[10*n +: 10] = {1'b0, ref_pairs[9*n +: 9]} + {1'b0, ref_pairs[9*(n+2) +: 9]};
+        end
+
+        for (n = 0; n < 8; n = n + 1) begin : g_cur_group
+            assign pair_groups[10*n +: 10] = {2'b00, cur_pair[32*n +: 8]}
+                                           + {2'b00, cur_pair[32*n + 8 +: 8]}
+                                           + {2'b00, cur_pair[32*n + 16 +: 8]}
+                                           + {2'b00, cur_pair[32*n + 24 +: 8]};
+        end
+    endgenerate
+
+    always @(posedge clk) begin
+        ref_sums <= ref_groups;
+        cur_sums <= take_bottom ? pair_groups[79:40] : pair_groups[39:0];
+    end
+
 endmodule
--- a/rtl/ime_row_engine.v
+++ b/rtl/ime_row_engine.v
@@ -11,6 +11,8 @@
     input  wire [127:0] cur_ahead,
     input  wire [127:0] ref_pixels,
     input  wire [127:0] cur_pixels,
+    input  wire [39:0]  ref_sums,
+    input  wire [39:0]  cur_sums,
     output reg  [11:0]  row_sum
 );
 
@@ -38,13 +40,13 @@
     end
 
     // ------------------------------------------------------------------------
-    // Absolute differences as larger plus inverted smaller
+    // Absolute differences as both pixels less twice the smaller
     // ------------------------------------------------------------------------
 
-    // |a - b| = max + ~min + 1 - 256. Over four pixels the -256 terms vanish
-    // modulo 1024, so each partial sum is one tree of eight operands and a
-    // constant 4.
-    wire [127:0] larger;
+    // |a - b| = a + b - 2 min, and -2 min = 2 ~min - 510. The sums of a and
+    // b over each group of four come from the aligner, which shares them
+    // between the columns, so only the smaller pixel passes a select. Over
+    // four pixels the -510 terms leave a constant 8 modulo 1024.
     wire [127:0] smaller_inverted;
 
     genvar i;
@@ -53,7 +55,6 @@
             wire [7:0] reference = ref_pixels[8*i +: 8];
             wire [7:0] current   = cur_pixels[8*i +: 8];
 
-            assign larger[8*i +: 8]           = above[i] ? reference : current;
             assign smaller_inverted[8*i +: 8] = ~(above[i] ? current : reference);
         end
     endgenerate
@@ -67,15 +68,13 @@
     integer g;
     always @(posedge gclk) begin
         for (g = 0; g < 4; g = g + 1)
-            partial[10*g +: 10] <= {2'b00, larger[32*g +: 8]}
-                                 + {2'b00, larger[32*g + 8 +: 8]}
-                                 + {2'b00, larger[32*g + 16 +: 8]}
-                                 + {2'b00, larger[32*g + 24 +: 8]}
-                                 + {2'b00, smaller_inverted[32*g +: 8]}
-                                 + {2'b00, smaller_inverted[32*g + 8 +: 8]}
-                                 + {2'b00, smaller_inverted[32*g + 16 +: 8]}
-                                 + {2'b00, smaller_inverted[32*g + 24 +: 8]}
-                                 + 10'd4;
+            partial[10*g +: 10] <= ref_sums[10*g +: 10]
+                                 + cur_sums[10*g +: 10]
+                                 + {1'b0, smaller_inverted[32*g +: 8], 1'b0}
+                                 + {1'b0, smaller_inverted[32*g + 8 +: 8], 1'b0}
+                                 + {1'b0, smaller_inverted[32*g + 16 +: 8], 1'b0}
+                                 + {1'b0, smaller_inverted[32*g + 24 +: 8], 1'b0}
+                                 + 10'd8;
     end
 
     // ------------------------------------------------------------------------
--- a/rtl/ime_window_store.v
+++ b/rtl/ime_window_store.v
@@ -20,12 +20,9 @@
     input  wire         select_ref,
     input  wire         select_set,
 
-    // Fill write request
-    input  wire         write,
-    input  wire         write_ref,
-    input  wire         write_set,
-    input  wire         write_bank,
-    input  wire         write_half,
+    // Fill write request, a word offered and the macro that would take it
+    input  wire         write_valid,
+    input  wire [15:0]  write_slot,
     input  wire [3:0]   write_word,
     input  wire [255:0] write_data,
 
@@ -56,8 +53,7 @@
                         localparam INDEX = 8*r + 4*s + 2*b + h;
 
                         wire read_here  = read && read_ref == r && read_set == s && read_halves[h];
-                        wire write_here = write && write_ref == r && write_set == s
-                                          && write_bank == b && write_half == h;
+                        wire write_here = write_valid & write_slot[INDEX];
 
                         reg       enable_q;
                         reg       write_q;
--- a/rtl/nowra_ime.v
+++ b/rtl/nowra_ime.v
@@ -164,11 +164,8 @@
     wire         run_block;
     wire         window_ready;
     wire [1:0]   block_full;
-    wire         window_write;
-    wire         window_write_ref;
-    wire         window_write_set;
-    wire         window_write_bank;
-    wire         window_write_half;
+    wire         window_write_valid;
+    wire [15:0]  window_write_slot;
     wire [3:0]   window_write_word;
     wire [255:0] window_write_data;
     wire         block_write;
@@ -195,11 +192,8 @@
         .release_block     (run_block),
         .window_ready      (window_ready),
         .block_full        (block_full),
-        .window_write      (window_write),
-        .window_write_ref  (window_write_ref),
-        .window_write_set  (window_write_set),
-        .window_write_bank (window_write_bank),
-        .window_write_half (window_write_half),
+        .window_write_valid (window_write_valid),
+        .window_write_slot (window_write_slot),
         .window_write_word (window_write_word),
         .window_write_data (window_write_data),
         .block_write       (block_write),
@@ -307,11 +301,8 @@
         .read_word_bank1 (read_word_bank1),
         .select_ref      (select_ref),
         .select_set      (select_set),
-        .write           (window_write),
-        .write_ref       (window_write_ref),
-        .write_set       (window_write_set),
-        .write_bank      (window_write_bank),
-        .write_half      (window_write_half),
+        .write_valid     (window_write_valid),
+        .write_slot      (window_write_slot),
         .write_word      (window_write_word),
         .write_data      (window_write_data),
         .line_bank0      (line_bank0),
@@ -337,19 +328,22 @@
     // Aligners, row engines and accumulators
     // ========================================================================
 
-    wire [8*WIDTH-1:0]    aligned_bank0;
-    wire [8*WIDTH-1:0]    aligned_bank1;
-    wire [127:0]          cur_ahead_bank0;
-    wire [127:0]          cur_ahead_bank1;
-    wire [8*WIDTH-1:0]    ref_bank0;
-    wire [8*WIDTH-1:0]    ref_bank1;
-    wire [127:0]          cur_bank0;
-    wire [127:0]          cur_bank1;
-    wire [12*COLUMNS-1:0] sum_bank0;
-    wire [12*COLUMNS-1:0] sum_bank1;
-    wire [16*COLUMNS-1:0] cost_top;
-    wire [16*COLUMNS-1:0] cost_bottom;
-    wire [16*COLUMNS-1:0] cost_frame;
+    wire [8*WIDTH-1:0]         aligned_bank0;
+    wire [8*WIDTH-1:0]         aligned_bank1;
+    wire [127:0]               cur_ahead_bank0;
+    wire [127:0]               cur_ahead_bank1;
+    wire [8*WIDTH-1:0]         ref_bank0;
+    wire [8*WIDTH-1:0]         ref_bank1;
+    wire [127:0]               cur_bank0;
+    wire [127:0]               cur_bank1;
+    wire [10*(COLUMNS+12)-1:0] ref_sums_bank0;
+    wire [10*(COLUMNS+12)-1:0] ref_sums_bank1;
+    wire [39:0]                cur_sums_bank0;
+    wire [39:0]                cur_sums_bank1;
+    wire [12*COLUMNS-1:0]      sum_bank0;
+    wire [12*COLUMNS-1:0]      sum_bank1;
+    wire [16*COLUMNS-1:0]      cost_top;
+    wire [16*COLUMNS-1:0]      cost_bottom;
 
     ime_ref_align #(
         .COLUMNS (COLUMNS),
@@ -364,7 +358,9 @@
         .aligned    (aligned_bank0),
         .cur_ahead  (cur_ahead_bank0),
         .ref_pixels (ref_bank0),
-        .cur_line   (cur_bank0)
+        .cur_line   (cur_bank0),
+        .ref_sums   (ref_sums_bank0),
+        .cur_sums   (cur_sums_bank0)
     );
 
     ime_ref_align #(
@@ -380,7 +376,9 @@
         .aligned    (aligned_bank1),
         .cur_ahead  (cur_ahead_bank1),
         .ref_pixels (ref_bank1),
-        .cur_line   (cur_bank1)
+        .cur_line   (cur_bank1),
+        .ref_sums   (ref_sums_bank1),
+        .cur_sums   (cur_sums_bank1)
     );
 
     genvar j;
@@ -394,6 +392,9 @@
                 .cur_ahead  (cur_ahead_bank0),
                 .ref_pixels (ref_bank0[8*j +: 128]),
                 .cur_pixels (cur_bank0),
+                .ref_sums   ({ref_sums_bank0[10*(j+12) +: 10], ref_sums_bank0[10*(j+8) +: 10],
+                              ref_sums_bank0[10*(j+4) +: 10], ref_sums_bank0[10*j +: 10]}),
+                .cur_sums   (cur_sums_bank0),
                 .row_sum    (sum_bank0[12*j +: 12])
             );
 
@@ -405,6 +406,9 @@
                 .cur_ahead  (cur_ahead_bank1),
                 .ref_pixels (ref_bank1[8*j +: 128]),
                 .cur_pixels (cur_bank1),
+                .ref_sums   ({ref_sums_bank1[10*(j+12) +: 10], ref_sums_bank1[10*(j+8) +: 10],
+                              ref_sums_bank1[10*(j+4) +: 10], ref_sums_bank1[10*j +: 10]}),
+                .cur_sums   (cur_sums_bank1),
                 .row_sum    (sum_bank1[12*j +: 12])
             );
 
@@ -417,8 +421,7 @@
                 .sum_bank0   (sum_bank0[12*j +: 12]),
                 .sum_bank1   (sum_bank1[12*j +: 12]),
                 .cost_top    (cost_top[16*j +: 16]),
-                .cost_bottom (cost_bottom[16*j +: 16]),
-                .cost_frame  (cost_frame[16*j +: 16])
+                .cost_bottom (cost_bottom[16*j +: 16])
             );
         end
     endgenerate
@@ -446,7 +449,6 @@
         .load_tag       (cost_tag),
         .cost_top       (cost_top),
         .cost_bottom    (cost_bottom),
-        .cost_frame     (cost_frame),
         .context_weight (context_weight),
         .done           (done),
         .ending_tag     (ending_tag),
