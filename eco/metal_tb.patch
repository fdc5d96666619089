--- a/tb/nowra_ime_tb.sv
+++ b/tb/nowra_ime_tb.sv
@@ -5,10 +5,12 @@
 
 `timescale 1ns/1ps
 
-// REVISION is the value that register 3 must read in the release under test.
-// It is set here and never taken from the design.
+// REVISION is the value that register 3 must read in the release under test,
+// and WEIGHT_DEFAULT its weight after a ring reset. Both are set here and
+// never taken from the design.
 module nowra_ime_tb #(
-    parameter logic [7:0] REVISION = 8'h12
+    parameter logic [7:0] REVISION       = 8'h13,
+    parameter logic [7:0] WEIGHT_DEFAULT = 8'd16
 );
 
     // ========================================================================
@@ -57,6 +59,7 @@
     localparam int  CASE_DIRECTED     = 2;
     localparam int  CASE_WEIGHTS      = 3;
     localparam int  CASE_BIAS         = 4;
+    localparam int  CASE_DEFAULTS     = 5;
 
     localparam logic [1:0] REG_WEIGHT   = 2'd0;
     localparam logic [1:0] REG_CONTROL  = 2'd1;
@@ -277,10 +280,10 @@
     int  block_first [0:MAX_BLOCKS-1];
     int  block_count [0:MAX_BLOCKS-1];
     int  ref_block   [0:MAX_REFS-1];
-    int  case_ref0   [0:4];
-    int  case_refs   [0:4];
-    int  case_blk0   [0:4];
-    int  case_blks   [0:4];
+    int  case_ref0   [0:5];
+    int  case_refs   [0:5];
+    int  case_blk0   [0:5];
+    int  case_blks   [0:5];
     int  refs_loaded   = 0;
     int  blocks_loaded = 0;
 
@@ -1309,15 +1312,15 @@
     // Register model
     // ========================================================================
 
-    logic [7:0] reg_weight   = 8'd4;
+    logic [7:0] reg_weight   = WEIGHT_DEFAULT;
     logic [7:0] reg_control  = 8'd1;
     logic [7:0] node_regs [0:1][0:3];
     int         dut_writes   = 0;
-    int         core_weight  = 4;
+    int         core_weight  = int'(WEIGHT_DEFAULT);
     int         core_bias    = 0;
 
     function automatic void ring_defaults();
-        reg_weight  = 8'd4;
+        reg_weight  = WEIGHT_DEFAULT;
         reg_control = 8'd1;
         dut_writes  = 0;
         for (int i = 0; i < 4; i++) begin
@@ -1596,7 +1599,7 @@
         ring_defaults();
         while (ring_rst_cnt > 0)
             @(posedge clk);
-        core_weight = 4;
+        core_weight = int'(WEIGHT_DEFAULT);
         core_bias   = 0;
     endtask
 
@@ -1611,19 +1614,26 @@
             fail("a result is offered beyond the plan");
     endtask
 
-    function automatic int find_probe(input int id, input bit need_weight4_prev);
+    function automatic int find_probe(input int id, input bit need_default);
         // A block's first reference whose weight differs from the one
         // before it and whose two result files differ
         for (int i = 1; i < case_refs[id]; i++) begin
             int r;
             r = case_ref0[id] + i;
             if (block_first[ref_block[r]] == r && c_weight[r] != c_weight[r - 1] && c_res[r] !== c_alt[r]
-                && (!need_weight4_prev || c_weight[r] == 32'd4 || c_weight[r - 1] == 32'd4))
+                && (!need_default || c_weight[r] == 32'(WEIGHT_DEFAULT) || c_weight[r - 1] == 32'(WEIGHT_DEFAULT)))
                 return r;
         end
         return -1;
     endfunction
 
+    function automatic void require_default(input string what);
+        for (int i = 0; i < plan_nref; i++)
+            if (plan_w[i] != WEIGHT_DEFAULT)
+                fail($sformatf("%s: ordinal %0d at weight %0d, not the default %0d", what, i, plan_w[i],
+                               WEIGHT_DEFAULT));
+    endfunction
+
     // ========================================================================
     // Runs
     // ========================================================================
@@ -1640,7 +1650,7 @@
         plan_add_case(CASE_WORKLOAD, 0, case_blks[CASE_WORKLOAD]);
         if (plan_nref < 12)
             fail("workload case too short for a steady state");
-        check_reg(REG_WEIGHT, 8'd4, "weight default");
+        check_reg(REG_WEIGHT, WEIGHT_DEFAULT, "weight default");
         run_plan(1'b1);
 
         // Steady state from the third block on
@@ -1984,8 +1994,15 @@
         int probe;
         int released;
         int deadline;
+        int weight;
         ring_nodes = 1'b0;
 
+        // The segments below start references after core resets without a
+        // write. The workload's weight is written once here, since it differs
+        // from the default, and every core reset reloads it.
+        weight = int'(c_weight[case_ref0[CASE_WORKLOAD]]);
+        set_weight(weight);
+
         // Reset after each fill word
         plan_clear();
         plan_add_case(CASE_WORKLOAD, 0, 1);
@@ -2070,8 +2087,8 @@
         // placed just after a ring edge. The configuration request toggle
         // is then cleared for less than a ring period, and the core must
         // still reload the configuration before its next reference.
-        if (reg_weight != 8'd4)
-            set_weight(4);
+        if (reg_weight != 8'(weight))
+            set_weight(weight);
         ring_period_ns = SLOW_RING_NS;
         check_status(xfer_count, "with the ring clock slowed");
         plan_clear();
@@ -2127,7 +2144,7 @@
         ring_nodes = 1'b1;
 
         // Defaults and access
-        check_reg(REG_WEIGHT,   8'd4, "default");
+        check_reg(REG_WEIGHT,   WEIGHT_DEFAULT, "default");
         check_reg(REG_CONTROL,  8'd1, "default");
         check_reg(REG_STATUS,   8'd0, "default");
         check_reg(REG_REVISION, REVISION, "default");
@@ -2257,7 +2274,7 @@
         first = dut_request(1'b0, REG_WEIGHT, 8'h00);
         while (ring_rst_cnt > 0)
             @(posedge clk);
-        core_weight = 4;
+        core_weight = int'(WEIGHT_DEFAULT);
         foreach (ts[n])
             if (!dropped[ts[n] % TICKETS])
                 fail("packet in flight not dropped by the ring reset");
@@ -2278,15 +2295,15 @@
         int single;
         ring_nodes = 1'b0;
         probe = -1;
-        for (int i = 1; i < case_refs[CASE_WEIGHTS]; i++) begin
+        for (int i = 1; i < case_refs[CASE_DEFAULTS]; i++) begin
             int r;
-            r = case_ref0[CASE_WEIGHTS] + i;
-            if (block_first[ref_block[r]] == r && c_weight[r] == 32'd4 && c_weight[r - 1] != 32'd4
-                && c_res[r] !== c_alt[r] && block_count[ref_block[r]] == 2)
+            r = case_ref0[CASE_DEFAULTS] + i;
+            if (block_first[ref_block[r]] == r && c_weight[r] == 32'(WEIGHT_DEFAULT)
+                && c_weight[r - 1] != 32'(WEIGHT_DEFAULT) && c_res[r] !== c_alt[r] && block_count[ref_block[r]] == 2)
                 probe = r;
         end
         if (probe < 0)
-            fail("weights case has no weight-4 reference after another weight");
+            fail($sformatf("defaults case has no reference at weight %0d after another weight", WEIGHT_DEFAULT));
 
         // Round one: the weight before the reset is the probe's predecessor's
         plan_clear();
@@ -2345,7 +2362,7 @@
 
     task automatic run_both_resets();
         int probe;
-        int probe4;
+        int probe_default;
         int span;
         int r_span;
         int at;
@@ -2355,9 +2372,9 @@
         int w_other;
         int resets;
         ring_nodes = 1'b0;
-        probe  = find_probe(CASE_WEIGHTS, 1'b0);
-        probe4 = find_probe(CASE_WEIGHTS, 1'b1);
-        if (probe < 0 || probe4 < 0)
+        probe         = find_probe(CASE_WEIGHTS, 1'b0);
+        probe_default = find_probe(CASE_WEIGHTS, 1'b1);
+        if (probe < 0 || probe_default < 0)
             fail("weights case lacks probe references");
 
         // Both resets together, traffic in flight
@@ -2378,23 +2395,26 @@
         ring_defaults();
         while (core_resets == resets || core_rst_cnt > 0 || ring_rst_cnt > 0)
             @(posedge clk);
-        core_weight = 4;
-        check_reg(REG_WEIGHT,  8'd4, "after both resets");
+        core_weight = int'(WEIGHT_DEFAULT);
+        check_reg(REG_WEIGHT,  WEIGHT_DEFAULT, "after both resets");
         check_reg(REG_CONTROL, 8'd1, "after both resets");
         check_status(0, "after both resets");
         plan_clear();
-        plan_add(ref_block[probe4]);
-        plan_exp[0] = c_weight[probe4] == 32'd4 ? EXP_RES : EXP_ALT;
+        plan_add(ref_block[probe_default]);
+        plan_exp[0] = c_weight[probe_default] == 32'(WEIGHT_DEFAULT) ? EXP_RES : EXP_ALT;
         start_plan(1'b0);
         seed_lim = 1;
         wait_results(1);
         core_reset(-1);
 
-        // Synchronizers bypassed in scan mode
+        // Synchronizers bypassed in scan mode. The block runs at the default
+        // weight, which the core holds before the ring reset and copies after
+        // it, so its results do not depend on when the copy lands.
+        plan_clear();
+        plan_add_case(CASE_DEFAULTS, case_blks[CASE_DEFAULTS] - 1, 1);
+        require_default("scan mode block");
         @(negedge clk);
         scan_mode = 1'b1;
-        plan_clear();
-        plan_add_case(CASE_WORKLOAD, 2, 1);
         start_plan(1'b0);
         core_reset(0);
         ring_reset_req = 1'b1;
@@ -2404,7 +2424,7 @@
         t = dut_request(1'b0, REG_CONTROL, 8'h00);
         while (ring_rst_cnt > 0)
             @(posedge clk);
-        core_weight = 4;
+        core_weight = int'(WEIGHT_DEFAULT);
         ring_wait(t);
         wait_results(plan_nref);
         @(negedge clk);
@@ -2438,12 +2458,13 @@
         end
 
         // Ring reset in each ring cycle of the write: the default is used
-        w_other = c_weight[probe4] == 32'd4 ? int'(c_weight[probe4 - 1]) : int'(c_weight[probe4]);
+        w_other = c_weight[probe_default] == 32'(WEIGHT_DEFAULT) ? int'(c_weight[probe_default - 1])
+                                                                  : int'(c_weight[probe_default]);
         r_span  = int'(span * period_ns / RING_PERIOD_NS) + 3;
         note($sformatf("ring reset swept over %0d ring cycles", r_span));
         for (int o = 0; o < r_span; o++) begin
             int r0;
-            set_weight(o % 2 == 0 ? w_other : 4);
+            set_weight(o % 2 == 0 ? w_other : int'(WEIGHT_DEFAULT));
             r0 = rcyc;
             t  = dut_request(1'b1, REG_WEIGHT, o % 2 == 0 ? 8'(w_other) ^ 8'h55 : 8'(w_other));
             ring_reset_at = r0 + o;
@@ -2453,8 +2474,8 @@
             while (ring_rst_cnt > 0)
                 @(posedge clk);
             ring_cycles(HANDSHAKE_RING);
-            core_weight = 4;
-            both_probe(probe4, c_weight[probe4] == 32'd4 ? EXP_RES : EXP_ALT);
+            core_weight = int'(WEIGHT_DEFAULT);
+            both_probe(probe_default, c_weight[probe_default] == 32'(WEIGHT_DEFAULT) ? EXP_RES : EXP_ALT);
         end
         check_status(0, "after the sweeps");
         settle(1000);
@@ -2535,7 +2556,7 @@
             dut_write(REG_CONTROL, values[n]);
             check_reg(REG_CONTROL, values[n], "written");
         end
-        check_reg(REG_WEIGHT, 8'd4, "after CONTROL writes");
+        check_reg(REG_WEIGHT, WEIGHT_DEFAULT, "after CONTROL writes");
 
         // Every reference with its own weight and bias
         first = case_blk0[CASE_BIAS];
@@ -2645,18 +2666,23 @@
         check_reg(REG_CONTROL, {7'd100, 1'b1}, "after a core reset between blocks");
 
         // Ring reset alone while the first reference runs: it keeps its bias,
-        // and the references after it take the default
+        // and the references after it take the default bias. The second one
+        // is held at its last fill word until the case weight is written
+        // again, because the default weight differs from it.
         plan_biases[0] = 128'(1) << 100;
         for (int i = 1; i < plan_nref; i++)
             plan_biases[i] = 128'(1) << 0;
         start_plan(1'b0);
+        fill_lim = 2 * FILL_WORDS - 1;
         while (rel_time[0] < 0)
             @(posedge clk);
         repeat (200) @(posedge clk);
         ring_reset();
+        check_reg(REG_WEIGHT,  WEIGHT_DEFAULT, "after a ring reset alone");
+        set_weight(int'(plan_w[1]));
+        fill_lim = plan_nref * FILL_WORDS;
         wait_results(plan_nref);
         check_reg(REG_CONTROL, 8'h01, "after a ring reset alone");
-        check_reg(REG_WEIGHT,  8'd4,  "after a ring reset alone");
         check_status(xfer_count, "after a ring reset with the bias set");
         settle(1000);
     endtask
@@ -2671,10 +2697,14 @@
         res_stall  = 30;
         ring_gap   = 20;
         ring_stall = 20;
+
+        // The blocks run at the default weight, so their results do not
+        // depend on when the core copies it after the ring reset
         plan_clear();
-        plan_add_case(CASE_RANDOM, 0, 2);
+        plan_add_case(CASE_DEFAULTS, case_blks[CASE_DEFAULTS] - 2, 2);
+        require_default("xcheck blocks");
         start_plan(1'b1);
-        check_reg(REG_WEIGHT, 8'd4, "default");
+        check_reg(REG_WEIGHT, WEIGHT_DEFAULT, "default");
         ring_wait(node_request(2, 1'b0, 2'd0, 8'h00));
         dut_write(REG_CONTROL, 8'h01);
         wait_results(1);
@@ -2704,6 +2734,7 @@
         load_case(CASE_DIRECTED, "directed");
         load_case(CASE_WEIGHTS,  "weights");
         load_case(CASE_BIAS,     "bias", 1'b1);
+        load_case(CASE_DEFAULTS, "defaults");
 
         // Both resets from time zero
         while (core_rst_cnt > 0 || ring_rst_cnt > 0)
