--- a/tb/nowra_ime_tb.sv
+++ b/tb/nowra_ime_tb.sv
@@ -34,6 +34,15 @@
     localparam real RING_PERIOD_NS    = 5.0;
     localparam real RING_PHASE_NS     = 1.337;
     localparam real SLOW_RING_NS      = 12.0;
+    localparam int  START_TO_READ     = 2;       // start edge to the first SRAM read
+    localparam int  RING_FLIP_EDGES   = 4;       // ring_rst_n release to the toggle flip, and one more
+    localparam int  RELOAD_CYCLES     = 16;      // core reset release to the reload, besides 4 ring cycles
+    localparam real EDGE_MARGIN_NS    = 0.05;
+    localparam int  BIAS_AHEAD_FIRST  = 4;       // late bias writes, cycles before the first result
+    localparam int  BIAS_AHEAD_LAST   = 34;
+    localparam int  STATUS_SEND_EDGES = SYNC_EDGES + 24;  // rst_n release to the send of the count
+    localparam int  CUT_GAP_FIRST     = 8;       // release to the next core reset, in cycles
+    localparam int  CUT_GAP_LAST      = 40;
 
     localparam int  EXP_RES           = 0;
     localparam int  EXP_ALT           = 1;
@@ -43,6 +52,7 @@
     localparam int  CASE_WORKLOAD     = 1;
     localparam int  CASE_DIRECTED     = 2;
     localparam int  CASE_WEIGHTS      = 3;
+    localparam int  CASE_BIAS         = 4;
 
     localparam logic [1:0] REG_WEIGHT   = 2'd0;
     localparam logic [1:0] REG_CONTROL  = 2'd1;
@@ -256,18 +266,38 @@
     logic [127:0] c_res    [0:MAX_REFS-1];
     logic [127:0] c_alt    [0:MAX_REFS-1];
     logic [31:0]  c_len    [0:1];
+    logic [7:0]   c_bias   [0:MAX_REFS-1];
+    logic [59:0]  c_cost   [0:MAX_REFS-1];
+    logic [59:0]  c_altcost[0:MAX_REFS-1];
 
     int  block_first [0:MAX_BLOCKS-1];
     int  block_count [0:MAX_BLOCKS-1];
     int  ref_block   [0:MAX_REFS-1];
-    int  case_ref0   [0:3];
-    int  case_refs   [0:3];
-    int  case_blk0   [0:3];
-    int  case_blks   [0:3];
+    int  case_ref0   [0:4];
+    int  case_refs   [0:4];
+    int  case_blk0   [0:4];
+    int  case_blks   [0:4];
     int  refs_loaded   = 0;
     int  blocks_loaded = 0;
 
-    task automatic load_case(input int id, input string name);
+    // Cost words hold J_top, J_bottom and J_frame in 20 bits each
+    function automatic bit field_mode_at(input logic [59:0] costs, input int bias);
+        logic [18:0] field_sum;
+        field_sum = 19'(costs[56:40]) + 19'(costs[36:20]) + 19'(4 * bias);
+        return field_sum < 19'(costs[16:0]);
+    endfunction
+
+    function automatic logic [127:0] with_bias(input logic [127:0] word, input logic [59:0] costs,
+                                               input int bias);
+        word[112] = field_mode_at(costs, bias);
+        return word;
+    endfunction
+
+    function automatic int gain_of(input int r);
+        return int'(c_cost[r][16:0]) - int'(c_cost[r][56:40]) - int'(c_cost[r][36:20]);
+    endfunction
+
+    task automatic load_case(input int id, input string name, input bit biased = 1'b0);
         string      path;
         int         nref;
         int         nblk;
@@ -294,17 +324,33 @@
         c_weight[base + nref - 1]                  = '1;
         c_res[base + nref - 1]                     = '1;
         c_alt[base + nref - 1]                     = '1;
+        c_cost[base + nref - 1]                    = '1;
+        c_altcost[base + nref - 1]                 = '1;
+        for (int r = base; r < base + nref; r++)
+            c_bias[r] = biased ? 8'hff : 8'h00;
         $readmemh({path, ".seed.hex"},   c_seed,   base);
         $readmemh({path, ".fill.hex"},   c_fill,   base * FILL_WORDS);
         $readmemh({path, ".cur.hex"},    c_cur,    bbase * CUR_WORDS);
         $readmemh({path, ".weight.hex"}, c_weight, base);
         $readmemh({path, ".res.hex"},    c_res,    base);
         $readmemh({path, ".alt.hex"},    c_alt,    base);
+        $readmemh({path, ".cost.hex"},   c_cost,   base);
+        $readmemh({path, ".altcost.hex"}, c_altcost, base);
+        if (biased)
+            $readmemh({path, ".bias.hex"}, c_bias, base);
         if (&c_seed[base + nref - 1] || &c_fill[(base + nref) * FILL_WORDS - 1]
             || &c_cur[(bbase + nblk) * CUR_WORDS - 1] || c_weight[base + nref - 1] > 32'd255
-            || &c_res[base + nref - 1] || &c_alt[base + nref - 1])
+            || &c_res[base + nref - 1] || &c_alt[base + nref - 1]
+            || &c_cost[base + nref - 1] || &c_altcost[base + nref - 1] || c_bias[base + nref - 1] > 8'd127)
             fail($sformatf("case %s: a file is missing or shorter than its length", name));
 
+        // Cost files against the mode bits of the result files
+        for (int r = base; r < base + nref; r++)
+            if (c_bias[r] > 8'd127 || c_res[r][112] !== field_mode_at(c_cost[r], c_bias[r])
+                || c_alt[r][112] !== field_mode_at(c_altcost[r], c_bias[r == base ? r : r - 1]))
+                fail($sformatf("case %s: costs or bias of reference %0d disagree with its result files",
+                               name, r - base));
+
         // Blocks from the seeds' last flags
         blocks = 0;
         for (int r = base; r < base + nref; r++) begin
@@ -345,11 +391,15 @@
     int          plan_blk_ord [0:MAX_PLAN-1];
     int          plan_ref     [0:MAX_PLAN-1];
     logic [7:0]  plan_w       [0:MAX_PLAN-1];
+    logic [6:0]  plan_b       [0:MAX_PLAN-1];
+    logic [127:0] plan_biases [0:MAX_PLAN-1];
     int          plan_exp     [0:MAX_PLAN-1];
     bit          plan_nohold  [0:MAX_PLAN-1];
     int          res_time     [0:MAX_PLAN-1];
     int          rel_time     [0:MAX_PLAN-1];
     bit          res_was_alt  [0:MAX_PLAN-1];
+    int          res_bias     [0:MAX_PLAN-1];
+    bit          plan_bias_either [0:MAX_PLAN-1];
     int          plan_nblk    = 0;
     int          plan_nref    = 0;
     bit          plan_active  = 1'b0;
@@ -369,11 +419,15 @@
             r = block_first[block] + i;
             plan_ref[plan_nref]     = r;
             plan_w[plan_nref]       = c_weight[r][7:0];
+            plan_b[plan_nref]       = c_bias[r][6:0];
+            plan_biases[plan_nref]  = '1;
             plan_exp[plan_nref]     = EXP_RES;
             plan_nohold[plan_nref]  = 1'b0;
             res_time[plan_nref]     = -1;
             rel_time[plan_nref]     = -1;
             res_was_alt[plan_nref]  = 1'b0;
+            res_bias[plan_nref]     = -1;
+            plan_bias_either[plan_nref] = 1'b0;
             plan_nref++;
         end
         plan_nblk++;
@@ -385,6 +439,108 @@
     endfunction
 
     // ========================================================================
+    // Field bias capture
+    // ========================================================================
+
+    // Every FIELD_BIAS value that the ring node takes is listed with the span
+    // in which its configuration toggle flips and the core edges at which the
+    // core's copy can take it: two edges after the first core edge that
+    // follows the flip. A flip within EDGE_MARGIN_NS of a core edge may be
+    // taken at either edge. A reference captures the copy at its start edge,
+    // which is START_TO_READ edges before its first SRAM read.
+
+    int          bias_value      [$];
+    real         bias_from_ns    [$];
+    real         bias_to_ns      [$];
+    int          bias_copy_first [$];
+    int          bias_copy_last  [$];
+    int          bias_edge       = 0;
+    logic [6:0]  ring_bias       = '0;
+    int          ring_release    = -1;
+    int          ring_reset_event = -1;
+    int          bias_pending    = 0;
+    bit          core_in_reset   = 1'b1;
+    logic [127:0] captured_q     [$];
+    int          bias_checked    = 0;
+    int          bias_changed    = 0;
+    int          bias_either     = 0;
+
+    function automatic void bias_event(input int value, input real from_ns, input real to_ns);
+        bias_value.push_back(value);
+        bias_from_ns.push_back(from_ns);
+        bias_to_ns.push_back(to_ns);
+        bias_copy_first.push_back(-1);
+        bias_copy_last.push_back(-1);
+    endfunction
+
+    function automatic logic [127:0] bias_candidates(input int start_edge);
+        logic [127:0] biases;
+        biases = '0;
+        for (int n = bias_value.size() - 1; n >= 0; n--) begin
+            if (bias_copy_first[n] < 0 || bias_copy_first[n] >= start_edge)
+                continue;
+            biases[bias_value[n]] = 1'b1;
+            if (bias_copy_last[n] >= 0 && bias_copy_last[n] < start_edge)
+                break;
+        end
+        return biases;
+    endfunction
+
+    function automatic string bias_list(input logic [127:0] biases);
+        string text;
+        text = "";
+        for (int b = 0; b < 128; b++)
+            if (biases[b])
+                text = {text, text == "" ? "" : " or ", $sformatf("%0d", b)};
+        return text == "" ? "none" : text;
+    endfunction
+
+    // Ring node's writes and resets, seen at its ports
+    always @(posedge ring_clk) begin : bias_ring
+        if (ring_rst_n !== 1'b1) begin
+            if (ring_release != 0) begin
+                if (ring_reset_event >= 0 && bias_to_ns[ring_reset_event] < 0.0)
+                    bias_to_ns[ring_reset_event] = $realtime;
+                ring_bias        = '0;
+                ring_reset_event = bias_value.size();
+                bias_event(0, $realtime, -1.0);
+            end
+            ring_release = 0;
+        end else if (ring_release >= 0) begin
+            ring_release++;
+            if (ring_release == RING_FLIP_EDGES) begin
+                bias_to_ns[ring_reset_event] = $realtime;
+                ring_release = -1;
+            end
+        end
+        if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1 && ring_in_data[15:14] == 2'b01
+            && ring_in_data[13:10] == 4'd0 && ring_in_data[9:8] == REG_CONTROL) begin
+            ring_bias = ring_in_data[7:1];
+            bias_event(ring_in_data[7:1], $realtime, $realtime);
+        end
+    end
+
+    // Core edges of each copy, and the reload after a core reset
+    always @(posedge clk) begin : bias_core
+        bias_edge++;
+        if (rst_n !== 1'b1) begin
+            core_in_reset = 1'b1;
+        end else if (core_in_reset) begin
+            core_in_reset = 1'b0;
+            bias_event(ring_bias, $realtime,
+                       $realtime + 4 * ring_period_ns + RELOAD_CYCLES * period_ns);
+        end
+        for (int n = bias_pending; n < bias_value.size(); n++) begin
+            if (bias_copy_first[n] < 0 && bias_from_ns[n] < $realtime + EDGE_MARGIN_NS)
+                bias_copy_first[n] = bias_edge + 2;
+            if (bias_copy_last[n] < 0 && bias_to_ns[n] >= 0.0 && bias_to_ns[n] < $realtime - EDGE_MARGIN_NS)
+                bias_copy_last[n] = bias_edge + 2;
+        end
+        while (bias_pending < bias_value.size() && bias_copy_last[bias_pending] >= 0)
+            bias_pending++;
+    end
+
+    // ========================================================================
     // Core side: sources, sink and checks
     // ========================================================================
 
@@ -437,32 +593,69 @@
     endfunction
 
     function automatic void check_result(input logic [127:0] data);
-        int r;
-        bit is_res;
-        bit is_alt;
+        int           r;
+        bit           is_res;
+        bit           is_alt;
+        int           first;
+        logic [127:0] biases;
+        logic [127:0] expect_res;
+        logic [127:0] expect_alt;
+        bit   [1:0]   modes;
         if (res_pos >= plan_nref || !plan_active) begin
             fail($sformatf("result %h transferred with none expected (ordinal %0d of %0d)",
                            data, res_pos, plan_nref));
             return;
         end
-        r      = plan_ref[res_pos];
-        is_res = data === c_res[r];
-        is_alt = data === c_alt[r];
+        r = plan_ref[res_pos];
+        if (captured_q.size() == 0) begin
+            fail($sformatf("result %h transferred with no search seen at the SRAMs", data));
+            return;
+        end
+
+        // Mode bit under each FIELD_BIAS that the reference may have captured.
+        // A write timed at its start leaves it either planned bias.
+        biases = captured_q.pop_front();
+        if ((biases & ~plan_biases[res_pos]) != '0)
+            fail($sformatf("ordinal %0d captured FIELD_BIAS %s, planned %s", res_pos, bias_list(biases),
+                           bias_list(plan_biases[res_pos])));
+        if (plan_bias_either[res_pos])
+            biases = plan_biases[res_pos];
+        first  = -1;
+        is_res = 1'b0;
+        is_alt = 1'b0;
+        modes  = '0;
+        for (int b = 0; b < 128; b++)
+            if (biases[b]) begin
+                if (first < 0)
+                    first = b;
+                modes[field_mode_at(plan_exp[res_pos] == EXP_ALT ? c_altcost[r] : c_cost[r], b)] = 1'b1;
+                if (data === with_bias(c_res[r], c_cost[r], b) || data === with_bias(c_alt[r], c_altcost[r], b))
+                    res_bias[res_pos] = b;
+                is_res |= data === with_bias(c_res[r], c_cost[r], b);
+                is_alt |= data === with_bias(c_alt[r], c_altcost[r], b);
+            end
+        expect_res = with_bias(c_res[r], c_cost[r], first);
+        expect_alt = with_bias(c_alt[r], c_altcost[r], first);
         case (plan_exp[res_pos])
             EXP_RES:
                 if (!is_res)
-                    fail($sformatf("result of ordinal %0d (case reference %0d, weight %0d): expected %h, got %h%s",
-                                   res_pos, r, plan_w[res_pos], c_res[r], data,
+                    fail($sformatf("result of ordinal %0d (case reference %0d, weight %0d, FIELD_BIAS %s): expected %h, got %h%s",
+                                   res_pos, r, plan_w[res_pos], bias_list(biases), expect_res, data,
                                    is_alt ? " (the previous reference's weight)" : ""));
             EXP_ALT:
                 if (!is_alt)
-                    fail($sformatf("result of ordinal %0d (case reference %0d): expected %h with the previous weight, got %h%s",
-                                   res_pos, r, c_alt[r], data, is_res ? " (its own weight)" : ""));
+                    fail($sformatf("result of ordinal %0d (case reference %0d, FIELD_BIAS %s): expected %h with the previous weight, got %h%s",
+                                   res_pos, r, bias_list(biases), expect_alt, data, is_res ? " (its own weight)" : ""));
             default:
                 if (!is_res && !is_alt)
-                    fail($sformatf("result of ordinal %0d (case reference %0d): expected %h or %h, got %h",
-                                   res_pos, r, c_res[r], c_alt[r], data));
+                    fail($sformatf("result of ordinal %0d (case reference %0d, FIELD_BIAS %s): expected %h or %h, got %h",
+                                   res_pos, r, bias_list(biases), expect_res, expect_alt, data));
         endcase
+        bias_checked++;
+        if (data[112] !== field_mode_at(is_res ? c_cost[r] : c_altcost[r], 0))
+            bias_changed++;
+        if (modes == 2'b11)
+            bias_either++;
         res_was_alt[res_pos] = is_alt && !is_res;
         res_time[res_pos]    = cyc;
         res_pos++;
@@ -698,6 +891,7 @@
         sram_begun         = 0;
         sram_search        = -1;
         sram_step          = 0;
+        captured_q.delete();
     endfunction
 
     function automatic slot_mask_t sram_slot_bit(input int slot);
@@ -798,6 +992,7 @@
             sram_step   = 0;
             sram_begun++;
             sram_searches++;
+            captured_q.push_back(bias_candidates(bias_edge - START_TO_READ));
         end
         if (sram_search < 0)
             return;
@@ -1115,6 +1310,7 @@
     logic [7:0] node_regs [0:1][0:3];
     int         dut_writes   = 0;
     int         core_weight  = 4;
+    int         core_bias    = 0;
 
     function automatic void ring_defaults();
         reg_weight  = 8'd4;
@@ -1157,7 +1353,7 @@
             end
             REG_CONTROL: begin
                 if (write)
-                    reg_control = {7'd0, data[0]};
+                    reg_control = data;
                 value = reg_control;
             end
             REG_STATUS: begin
@@ -1218,6 +1414,13 @@
         core_weight = w;
     endtask
 
+    // FIELD_BIAS written with the enable set, and its crossing complete
+    task automatic set_bias(input int b);
+        dut_write(REG_CONTROL, {7'(b), 1'b1});
+        ring_cycles(HANDSHAKE_RING);
+        core_bias = b;
+    endtask
+
     task automatic check_reg(input logic [1:0] addr, input logic [7:0] expected, input string what);
         logic [7:0] value;
         dut_read(addr, value);
@@ -1293,7 +1496,12 @@
             end
             if (plan_epoch != epoch)
                 return;
-            set_weight(plan_w[holds[n]]);
+            if (int'(plan_w[holds[n]]) != core_weight)
+                set_weight(plan_w[holds[n]]);
+            if (plan_epoch != epoch)
+                return;
+            if (int'(plan_b[holds[n]]) != core_bias)
+                set_bias(plan_b[holds[n]]);
             if (plan_epoch != epoch)
                 return;
             fill_lim = n + 1 < holds.size() ? holds[n + 1] * FILL_WORDS + FILL_WORDS - 1
@@ -1301,11 +1509,12 @@
         end
     endtask
 
-    // Start a plan. With manage set, a reference whose weight differs from
-    // the one before it is held at its last fill word until every earlier
-    // result has transferred and the new weight has crossed to the core.
+    // Start a plan. With manage set, a reference whose weight or bias differs
+    // from the one before it is held at its last fill word until every earlier
+    // result has transferred and the new setting has crossed to the core.
     task automatic start_plan(input bit manage);
         int w;
+        int b;
         plan_active = 1'b0;
         plan_epoch++;
         seed_pos  = 0;
@@ -1318,10 +1527,12 @@
         hold_list.delete();
         if (manage) begin
             w = core_weight;
+            b = core_bias;
             for (int i = 0; i < plan_nref; i++) begin
-                if (!plan_nohold[i] && int'(plan_w[i]) != w)
+                if (!plan_nohold[i] && (int'(plan_w[i]) != w || int'(plan_b[i]) != b))
                     hold_list.push_back(i);
                 w = int'(plan_w[i]);
+                b = int'(plan_b[i]);
             end
             if (hold_list.size() > 0)
                 fill_lim = hold_list[0] * FILL_WORDS + FILL_WORDS - 1;
@@ -1342,6 +1553,8 @@
         start_plan(manage);
         wait_results(plan_nref);
         core_weight = plan_nref > 0 ? int'(plan_w[plan_nref - 1]) : core_weight;
+        if (manage && plan_nref > 0)
+            core_bias = int'(plan_b[plan_nref - 1]);
     endtask
 
     task automatic core_reset(input int restart);
@@ -1352,6 +1565,7 @@
         while (core_rst_cnt > 0)
             @(posedge clk);
         core_weight = int'(reg_weight);
+        core_bias   = int'(reg_control[7:1]);
     endtask
 
     task automatic wait_reset_asserted();
@@ -1379,6 +1593,7 @@
         while (ring_rst_cnt > 0)
             @(posedge clk);
         core_weight = 4;
+        core_bias   = 0;
     endtask
 
     // Quiet end: no further result, every expected one received
@@ -1504,6 +1719,7 @@
     endtask
 
     task automatic run_random();
+        int bias_blocks [$];
         ring_nodes = 1'b1;
         seed_gap   = pick(10, 60);
         fill_gap   = pick(10, 60);
@@ -1513,8 +1729,20 @@
         ring_stall = pick(10, 50);
         note($sformatf("gaps seed %0d%% fill %0d%% cur %0d%%, stalls result %0d%%, ring %0d%%/%0d%%",
                        seed_gap, fill_gap, cur_gap, res_stall, ring_gap, ring_stall));
+
+        // Blocks of the bias case at weight 4 go among the random ones, so
+        // that the biases written by the traffic change their modes
         plan_clear();
-        plan_add_case(CASE_RANDOM, 0, case_blks[CASE_RANDOM]);
+        for (int b = case_blk0[CASE_BIAS]; b < case_blk0[CASE_BIAS] + case_blks[CASE_BIAS]; b++)
+            if (c_weight[block_first[b]] == 32'd4 && c_weight[block_first[b] + block_count[b] - 1] == 32'd4)
+                bias_blocks.push_back(b);
+        for (int b = 0; b < case_blks[CASE_RANDOM]; b++) begin
+            plan_add_case(CASE_RANDOM, b, 1);
+            if (b % 4 == 3 && bias_blocks.size() > 0)
+                plan_add(bias_blocks.pop_front());
+        end
+        for (int i = 0; i < plan_nref; i++)
+            plan_b[i] = '0;
         traffic_on = 1'b1;
         fork
             ring_traffic();
@@ -1531,7 +1759,8 @@
         ring_stall = 0;
         check_status(xfer_count, "after the random case");
         check_reg(REG_WEIGHT, 8'd4, "weight after traffic");
-        check_reg(REG_CONTROL, 8'd1, "control after traffic");
+        check_reg(REG_CONTROL, reg_control, "control after traffic");
+        core_bias = int'(reg_control[7:1]);
         settle(1000);
     endtask
 
@@ -1861,6 +2090,28 @@
         check_status(xfer_count, "after a core reset with the ring clock slowed");
         ring_period_ns = RING_PERIOD_NS;
         ring_cycles(4);
+
+        // Status send cut by the next core reset
+        // The gap grows by one cycle a reset, and the first send of the count
+        // (0) then lasts a single cycle before the next reset clears the
+        // toggle. The second train starts half a ring period later, and one of
+        // the two pulses falls between ring edges, where the ring misses it and
+        // keeps the old count. STATUS must still read 0 once the resets stop.
+        for (int shift = 0; shift < 2; shift++) begin
+            plan_clear();
+            plan_add_case(CASE_WORKLOAD, 6 + shift, 1);
+            run_plan(1'b0);
+            check_status(xfer_count, "before a train of core resets");
+            @(posedge ring_clk);
+            repeat (1 + shift * int'(ring_period_ns / (2.0 * period_ns))) @(posedge clk);
+            core_reset(-1);
+            for (int gap = CUT_GAP_FIRST; gap <= CUT_GAP_LAST; gap++) begin
+                core_reset_at = cyc + gap;
+                wait_core_reset_done();
+            end
+            repeat (STATUS_SEND_EDGES) @(posedge clk);
+            check_status(0, $sformatf("after core resets %0d to %0d cycles apart", CUT_GAP_FIRST, CUT_GAP_LAST));
+        end
         settle(1000);
     endtask
 
@@ -1879,9 +2130,9 @@
         dut_write(REG_WEIGHT, 8'h5a);
         check_reg(REG_WEIGHT, 8'h5a, "written");
         dut_write(REG_CONTROL, 8'hff);
-        check_reg(REG_CONTROL, 8'h01, "written");
+        check_reg(REG_CONTROL, 8'hff, "written");
         dut_write(REG_CONTROL, 8'hfe);
-        check_reg(REG_CONTROL, 8'h00, "written");
+        check_reg(REG_CONTROL, 8'hfe, "written");
         dut_write(REG_CONTROL, 8'h01);
         dut_write(REG_STATUS, 8'h77);
         check_reg(REG_STATUS, 8'h00, "read-only");
@@ -2203,6 +2454,207 @@
         settle(1000);
     endtask
 
+    // ---- bias ------------------------------------------------------------
+
+    // Two references of a block sent back to back, whose modes each change
+    // with the other's bias. The second one's bias (and weight) is written
+    // while the first runs, as in weight_pair.
+    task automatic bias_pair(input int block, input int push_after, input int ahead, input int write_latency);
+        int  release_at;
+        int  push_at;
+        int  t;
+        int  old_bias;
+        int  new_bias;
+        plan_clear();
+        plan_add(block);
+        if (plan_nref != 2)
+            fail("bias pair needs a two-reference block");
+        old_bias = int'(plan_b[0]);
+        new_bias = int'(plan_b[1]);
+        if (field_mode_at(c_cost[plan_ref[0]], old_bias) == field_mode_at(c_cost[plan_ref[0]], new_bias)
+            || field_mode_at(c_cost[plan_ref[1]], old_bias) == field_mode_at(c_cost[plan_ref[1]], new_bias))
+            fail($sformatf("bias pair of block %0d does not change mode between biases %0d and %0d",
+                           block - case_blk0[CASE_BIAS], old_bias, new_bias));
+        if (push_after < 0 && plan_w[0] != plan_w[1])
+            fail("bias pair written late needs one weight");
+        plan_nohold[1] = 1'b1;
+        plan_biases[0] = 128'(1) << old_bias;
+        plan_biases[1] = 128'(1) << new_bias;
+        if (push_after < 0) begin
+            plan_biases[1]     |= 128'(1) << old_bias;
+            plan_bias_either[1] = 1'b1;
+        end
+        start_plan(1'b1);
+        while (rel_time[0] < 0)
+            @(posedge clk);
+        release_at = rel_time[0];
+        if (push_after >= 0)
+            push_at = release_at + push_after;
+        else
+            push_at = release_at + ALONE_LATENCY - ahead - write_latency;
+        while (cyc < push_at)
+            @(posedge clk);
+        if (plan_w[1] != plan_w[0])
+            void'(dut_request(1'b1, REG_WEIGHT, plan_w[1]));
+        t = dut_request(1'b1, REG_CONTROL, {7'(new_bias), 1'b1});
+        ring_wait(t);
+        wait_results(2);
+        if (res_time[1] - res_time[0] != REF_CYCLES)
+            fail($sformatf("bias pair results %0d cycles apart, expected %0d back to back",
+                           res_time[1] - res_time[0], REF_CYCLES));
+        if (reply_cyc[t % TICKETS] >= res_time[0])
+            fail("the bias write was not timed inside the first reference");
+        note($sformatf("bias pair of block %0d: biases %0d then %0d, write replied %0d cycles before the first result, second took bias %0d",
+                       block - case_blk0[CASE_BIAS], old_bias, new_bias, res_time[0] - reply_cyc[t % TICKETS],
+                       res_bias[1]));
+        core_weight = int'(plan_w[1]);
+        core_bias   = new_bias;
+    endtask
+
+    task automatic run_bias();
+        int           first;
+        int           write_latency;
+        int           t;
+        int           at;
+        int           late;
+        int           taken [$];
+        int           pairs [$];
+        logic [7:0]   values [$];
+        ring_nodes = 1'b0;
+
+        // Read-back of CONTROL
+        check_reg(REG_CONTROL, 8'h01, "default");
+        values = '{8'hff, 8'h80, 8'h7f, 8'hab, 8'h54, 8'h01};
+        foreach (values[n]) begin
+            dut_write(REG_CONTROL, values[n]);
+            check_reg(REG_CONTROL, values[n], "written");
+        end
+        check_reg(REG_WEIGHT, 8'd4, "after CONTROL writes");
+
+        // Every reference with its own weight and bias
+        first = case_blk0[CASE_BIAS];
+        plan_clear();
+        plan_add_case(CASE_BIAS, 0, case_blks[CASE_BIAS]);
+        for (int i = 0; i < plan_nref; i++)
+            plan_biases[i] = 128'(1) << plan_b[i];
+        run_plan(1'b1);
+
+        // Enable cleared with the largest bias, then set again
+        for (int b = first; b < first + case_blks[CASE_BIAS]; b++)
+            if (block_count[b] == 2 && c_bias[block_first[b]] == 8'd127 && c_bias[block_first[b] + 1] == 8'd127)
+                pairs.push_back(b);
+        if (pairs.size() == 0)
+            fail("bias case has no block at bias 127");
+        set_weight(int'(c_weight[block_first[pairs[0]]]));
+        dut_write(REG_CONTROL, 8'hfe);
+        ring_cycles(HANDSHAKE_RING);
+        plan_clear();
+        plan_add(pairs[0]);
+        for (int i = 0; i < plan_nref; i++)
+            plan_biases[i] = 128'(1) << 127;
+        start_plan(1'b0);
+        res_seen_valid = 1'b0;
+        repeat (2000) @(posedge clk);
+        if (res_pos != 0 || res_seen_valid)
+            fail("reference ran with the enable bit cleared and FIELD_BIAS 127");
+        dut_write(REG_CONTROL, 8'hff);
+        wait_results(plan_nref);
+        core_bias = 127;
+        pairs.delete();
+
+        // Ring write round trip
+        at = cyc;
+        t  = dut_request(1'b1, REG_CONTROL, {7'(core_bias), 1'b1});
+        ring_wait(t);
+        write_latency = reply_cyc[t % TICKETS] - at;
+
+        // Back to back with different biases, written mid-reference
+        for (int b = first; b < first + case_blks[CASE_BIAS]; b++)
+            if (block_count[b] == 2 && c_bias[block_first[b]] != c_bias[block_first[b] + 1])
+                pairs.push_back(b);
+        if (pairs.size() < 3)
+            fail("bias case has fewer than three pairs of different biases");
+        foreach (pairs[n])
+            bias_pair(pairs[n], 300, 0, write_latency);
+
+        // Written in the last cycles of the first reference, over the second's start
+        late = -1;
+        foreach (pairs[n])
+            if (late < 0 && c_weight[block_first[pairs[n]]] == c_weight[block_first[pairs[n]] + 1])
+                late = pairs[n];
+        if (late < 0)
+            fail("bias case has no pair of one weight");
+        for (int ahead = BIAS_AHEAD_FIRST; ahead <= BIAS_AHEAD_LAST; ahead += 2) begin
+            bias_pair(late, -1, ahead, write_latency);
+            taken.push_back(res_bias[1] == int'(plan_b[0]) ? 0 : 1);
+        end
+        if (!(0 inside {taken}) || !(1 inside {taken}))
+            fail("late bias writes did not cross the second reference's start");
+
+        check_status(xfer_count, "after the bias pairs");
+        settle(1000);
+    endtask
+
+    // ---- bias_resets -----------------------------------------------------
+
+    task automatic run_bias_resets();
+        int blocks [$];
+        ring_nodes = 1'b0;
+
+        // Two-reference blocks of weight 4 whose modes differ between biases 0 and 100
+        for (int b = case_blk0[CASE_BIAS]; b < case_blk0[CASE_BIAS] + case_blks[CASE_BIAS]; b++)
+            if (block_count[b] == 2 && c_weight[block_first[b]] == 32'd4 && c_weight[block_first[b] + 1] == 32'd4
+                && gain_of(block_first[b]) inside {[1:400]} && gain_of(block_first[b] + 1) inside {[1:400]})
+                blocks.push_back(b);
+        if (blocks.size() < 2)
+            fail("bias case has fewer than two blocks that change mode between biases 0 and 100");
+        if (core_weight != 4)
+            set_weight(4);
+
+        // Core reset alone while the first reference runs: every reference
+        // takes the bias again after the reload
+        set_bias(100);
+        plan_clear();
+        plan_add(blocks[0]);
+        plan_add(blocks[1]);
+        for (int i = 0; i < plan_nref; i++) begin
+            plan_b[i]      = 7'd100;
+            plan_biases[i] = 128'(1) << 100;
+        end
+        start_plan(1'b0);
+        while (rel_time[0] < 0)
+            @(posedge clk);
+        repeat (200) @(posedge clk);
+        core_reset(0);
+        wait_results(plan_nref);
+        check_reg(REG_CONTROL, {7'd100, 1'b1}, "after a core reset alone");
+        check_status(xfer_count, "after a core reset with the bias set");
+
+        // Core reset alone between blocks, the second block sent again
+        start_plan(1'b0);
+        wait_results(2);
+        repeat (100) @(posedge clk);
+        core_reset(1);
+        wait_results(plan_nref);
+        check_reg(REG_CONTROL, {7'd100, 1'b1}, "after a core reset between blocks");
+
+        // Ring reset alone while the first reference runs: it keeps its bias,
+        // and the references after it take the default
+        plan_biases[0] = 128'(1) << 100;
+        for (int i = 1; i < plan_nref; i++)
+            plan_biases[i] = 128'(1) << 0;
+        start_plan(1'b0);
+        while (rel_time[0] < 0)
+            @(posedge clk);
+        repeat (200) @(posedge clk);
+        ring_reset();
+        wait_results(plan_nref);
+        check_reg(REG_CONTROL, 8'h01, "after a ring reset alone");
+        check_reg(REG_WEIGHT,  8'd4,  "after a ring reset alone");
+        check_status(xfer_count, "after a ring reset with the bias set");
+        settle(1000);
+    endtask
+
     // ---- xcheck ----------------------------------------------------------
 
     task automatic run_xcheck();
@@ -2245,6 +2697,7 @@
         load_case(CASE_WORKLOAD, "workload");
         load_case(CASE_DIRECTED, "directed");
         load_case(CASE_WEIGHTS,  "weights");
+        load_case(CASE_BIAS,     "bias", 1'b1);
 
         // Both resets from time zero
         while (core_rst_cnt > 0 || ring_rst_cnt > 0)
@@ -2261,12 +2714,16 @@
             "ring":        begin watchdog =  40000; run_ring();        end
             "ring_reset":  begin watchdog =  40000; run_ring_reset();  end
             "both_resets": begin watchdog = 120000; run_both_resets(); end
+            "bias":        begin watchdog =  90000; run_bias();        end
+            "bias_resets": begin watchdog =  40000; run_bias_resets(); end
             "xcheck":      begin watchdog =  20000; run_xcheck();      end
             default:       fail($sformatf("unknown test '%s'", test_name));
         endcase
 
         finished = 1'b1;
         $display("%s: %0d cycles, %0d core resets, %0d ring resets", test_name, cyc, core_resets, ring_resets);
+        $display("FIELD_BIAS: %0d results checked against the bias they captured, %0d coded otherwise than at bias 0, %0d with two candidates that differ",
+                 bias_checked, bias_changed, bias_either);
         sram_report();
         if (errors == 0)
             $display("BENCH PASS");
