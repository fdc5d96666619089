--- a/tb/nowra_ime_tb.sv
+++ b/tb/nowra_ime_tb.sv
@@ -9,7 +9,7 @@
 // and WEIGHT_DEFAULT its weight after a ring reset. Both are set here and
 // never taken from the design.
 module nowra_ime_tb #(
-    parameter logic [7:0] REVISION       = 8'h13,
+    parameter logic [7:0] REVISION       = 8'h16,
     parameter logic [7:0] WEIGHT_DEFAULT = 8'd16
 );
 
@@ -49,6 +49,7 @@
     localparam int  STATUS_SEND_EDGES = SYNC_EDGES + 24;  // rst_n release to the send of the count
     localparam int  CUT_GAP_FIRST     = 8;       // release to the next core reset, in cycles
     localparam int  CUT_GAP_LAST      = 40;
+    localparam int  STATUS_HOLD_RING  = 200;     // least ring reset over results, in ring cycles
 
     localparam int  EXP_RES           = 0;
     localparam int  EXP_ALT           = 1;
@@ -1160,6 +1161,7 @@
     int   ring_stall      = 0;
     bit   ring_rx_hold    = 1'b0;
     bit   ring_reset_req  = 1'b0;
+    bit   ring_reset_hold = 1'b0;
     int   ring_reset_at   = -1;
     int   ring_rst_cnt    = 5;
     int   ring_resets     = 0;
@@ -1262,10 +1264,11 @@
             end
         end
 
-        // Reset sequence
+        // Reset sequence, held while ring_reset_hold is set
         release_now = 1'b0;
         if (ring_rst_cnt > 0) begin
-            ring_rst_cnt--;
+            if (!ring_reset_hold)
+                ring_rst_cnt--;
             if (ring_rst_cnt == 0) begin
                 ring_rst_n_next = 1'b1;
                 release_now     = 1'b1;
@@ -2687,6 +2690,113 @@
         settle(1000);
     endtask
 
+    // ---- ring_reset_status -----------------------------------------------
+
+    // STATUS read in every ring cycle after a ring reset over which results
+    // transfer. The node takes the first read in its first cycle out of
+    // reset, which is the cycle that requests the count. That handshake
+    // completes within HANDSHAKE_RING cycles, and a read taken in its last
+    // cycle still returns 0, so read HANDSHAKE_RING + 1 must return the count.
+    task automatic status_over_ring_reset(input int before_reset, input int in_reset);
+        int         polls [$];
+        int         held_from;
+        int         first;
+        int         span;
+        logic [7:0] count;
+        logic [7:0] value;
+        string      seen;
+
+        // Results before the reset
+        start_plan(1'b0);
+        seed_lim = before_reset;
+        wait_results(before_reset);
+        check_status(xfer_count, "before a ring reset");
+
+        // Ring reset held over the next results and a quiet spell after them
+        ring_reset_hold = 1'b1;
+        ring_reset_req  = 1'b1;
+        while (ring_rst_cnt == 0)
+            @(posedge clk);
+        ring_defaults();
+        held_from = rcyc;
+        seed_lim  = before_reset + in_reset;
+        wait_results(before_reset + in_reset);
+        ring_cycles(HANDSHAKE_RING);
+        while (rcyc - held_from < STATUS_HOLD_RING)
+            @(posedge ring_clk);
+
+        // Reads queued in the reset, offered from its release
+        for (int n = 0; n < STATUS_POLLS; n++)
+            polls.push_back(dut_request(1'b0, REG_STATUS, 8'h00));
+        ring_reset_hold = 1'b0;
+        while (ring_rst_cnt > 0)
+            @(posedge clk);
+        core_weight = int'(WEIGHT_DEFAULT);
+        core_bias   = 0;
+        foreach (polls[n]) begin
+            ring_wait(polls[n]);
+            if (dropped[polls[n] % TICKETS])
+                fail("STATUS read after the ring reset dropped");
+        end
+
+        count = 8'(xfer_count);
+        first = -1;
+        seen  = "";
+        foreach (polls[n]) begin
+            value = reply[polls[n] % TICKETS][7:0];
+            seen  = {seen, $sformatf(" %0d", value)};
+            if (first < 0 && value == count)
+                first = n;
+        end
+        note($sformatf("STATUS after a ring reset of %0d ring cycles, with a count of %0d before it and %0d at its release:%s",
+                       rcyc - held_from, before_reset, xfer_count, seen));
+        span = reply_cyc[polls[STATUS_POLLS - 1] % TICKETS] - reply_cyc[polls[0] % TICKETS];
+        if (span > int'((STATUS_POLLS - 1) * ring_period_ns / period_ns) + 1)
+            fail($sformatf("%0d STATUS reads replied over %0d cycles, not one a ring cycle", STATUS_POLLS, span));
+        foreach (polls[n]) begin
+            value = reply[polls[n] % TICKETS][7:0];
+            if ((first < 0 || n < first) && value != 8'd0)
+                fail($sformatf("STATUS read%s after a ring reset: %0d before the count %0d", seen, value, count));
+            if (first >= 0 && n >= first && value != count)
+                fail($sformatf("STATUS read%s after a ring reset: %0d after the count %0d", seen, value, count));
+        end
+        if (first < 0 || first > HANDSHAKE_RING + 1)
+            fail($sformatf("STATUS read%s after a ring reset: the count %0d not returned by read %0d",
+                           seen, count, HANDSHAKE_RING + 1));
+    endtask
+
+    task automatic run_ring_reset_status();
+        int blocks [$];
+        ring_nodes = 1'b0;
+
+        // References in the reset run at the default weight, so their
+        // results do not depend on when the core copies the defaults
+        for (int b = case_blk0[CASE_DEFAULTS]; b < case_blk0[CASE_DEFAULTS] + case_blks[CASE_DEFAULTS]; b++)
+            if (block_count[b] == 2 && c_weight[block_first[b]] == 32'(WEIGHT_DEFAULT)
+                && c_weight[block_first[b] + 1] == 32'(WEIGHT_DEFAULT))
+                blocks.push_back(b);
+        if (blocks.size() < 2)
+            fail($sformatf("defaults case has fewer than two blocks at weight %0d", WEIGHT_DEFAULT));
+
+        // One result from a count of zero, then two in the reset. The second
+        // block's last seed is withheld, so the core waits with no further data.
+        core_reset(-1);
+        check_status(0, "after a core reset");
+        plan_clear();
+        plan_add(blocks[0]);
+        plan_add(blocks[1]);
+        status_over_ring_reset(1, 2);
+
+        // Sixty results after a core reset, then a hundred in the reset
+        core_reset(-1);
+        check_status(0, "after a core reset");
+        plan_clear();
+        for (int n = 0; n < 80; n++)
+            plan_add(blocks[n % 2]);
+        status_over_ring_reset(60, 100);
+        settle(1000);
+    endtask
+
     // ---- xcheck ----------------------------------------------------------
 
     task automatic run_xcheck();
@@ -2742,19 +2852,20 @@
         repeat (2) @(posedge clk);
 
         case (test_name)
-            "workload":    begin watchdog =  60000; run_workload();    end
-            "random":      begin watchdog =  90000; run_random();      end
-            "directed":    begin watchdog =  60000; run_directed();    end
-            "weights":     begin watchdog =  40000; run_weights();     end
-            "order":       begin watchdog =  40000; run_order();       end
-            "core_reset":  begin watchdog =  60000; run_core_reset();  end
-            "ring":        begin watchdog =  40000; run_ring();        end
-            "ring_reset":  begin watchdog =  40000; run_ring_reset();  end
-            "both_resets": begin watchdog = 120000; run_both_resets(); end
-            "bias":        begin watchdog =  90000; run_bias();        end
-            "bias_resets": begin watchdog =  40000; run_bias_resets(); end
-            "xcheck":      begin watchdog =  20000; run_xcheck();      end
-            default:       fail($sformatf("unknown test '%s'", test_name));
+            "workload":          begin watchdog =  60000; run_workload();                            end
+            "random":            begin watchdog =  90000; run_random();                              end
+            "directed":          begin watchdog =  60000; run_directed();                            end
+            "weights":           begin watchdog =  40000; run_weights();                             end
+            "order":             begin watchdog =  40000; run_order();                               end
+            "core_reset":        begin watchdog =  60000; run_core_reset();                          end
+            "ring":              begin watchdog =  40000; run_ring();                                end
+            "ring_reset":        begin watchdog = 180000; run_ring_reset(); run_ring_reset_status(); end
+            "both_resets":       begin watchdog = 120000; run_both_resets();                         end
+            "bias":              begin watchdog =  90000; run_bias();                                end
+            "bias_resets":       begin watchdog =  40000; run_bias_resets();                         end
+            "ring_reset_status": begin watchdog = 140000; run_ring_reset_status();                   end
+            "xcheck":            begin watchdog =  20000; run_xcheck();                              end
+            default:             fail($sformatf("unknown test '%s'", test_name));
         endcase
 
         finished = 1'b1;
