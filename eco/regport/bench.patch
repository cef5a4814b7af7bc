diff -ruN a/tb/isq_tb.sv b/tb/isq_tb.sv
--- a/tb/isq_tb.sv
+++ b/tb/isq_tb.sv
@@ -1017,6 +1017,8 @@
 
     traffic_resets();
     $display("resets: resets in mid-traffic done");
+
+    perform_reset_sweep(4);
   endtask
 
   task automatic long_core_reset();
@@ -1143,6 +1145,139 @@
       read_outcomes[swept == 32'h0F]++;
   endtask
 
+  // CORE RESET OVER THE PERFORM CYCLE
+  // A core-side access starts at the first cfg_clk edge that samples reg_req, and the core
+  // performs it in the cycle that starts at the second clk edge after that one. A clk edge within
+  // PERFORM_EDGE_NS of the cfg_clk edge may count on either side of it.
+  localparam real PERFORM_EDGE_NS = 0.05;
+
+  // Index of the first clk posedge after t. Posedge n lies at clk_low_ns + n periods.
+  function automatic int clk_edge_after(input realtime t);
+    return int'($floor((t - clk_low_ns) / (clk_low_ns + clk_high_ns))) + 1;
+  endfunction
+
+  // Moves the next cfg_clk posedge to phase ns after a clk posedge, then raises the request of a
+  // CTRL write of 0x13 at the negedge before it, and a core reset k clk cycles later.
+  // The reset lands before the write when the perform cycle starts at edge e+2 or later, where e
+  // is the first clk edge that samples rst_n low, and after it otherwise.
+  task automatic perform_reset_point(input real phase, input int k, ref int outcomes [4]);
+    logic [31:0] data;
+    logic [31:0] after;
+    bit          done;
+    real         period;
+    real         now_phase;
+    realtime     start_edge;
+    realtime     fall;
+    realtime     rise;
+    realtime     acked;
+    int          first;
+    int          early;
+    int          late;
+    bit          landed;               // performed before the reset
+    string       what;
+
+    period = clk_low_ns + clk_high_ns;
+    @(posedge cfg_clk);
+    now_phase = $realtime + 2 * CFG_HALF_NS - clk_low_ns;
+    now_phase = now_phase - period * $floor(now_phase / period);
+    cfg_slip_ns = phase - now_phase;
+    if (cfg_slip_ns < 0.0)
+      cfg_slip_ns += period;
+    @(negedge cfg_clk);
+
+    fork
+      begin
+        register_access(1, CTRL, 32'h13, data, done, 400, 1);
+        acked = reg_t_ack;
+      end
+      begin
+        @(posedge cfg_clk);
+        start_edge = $realtime;
+      end
+      begin
+        @(negedge clk);
+        repeat (k) @(negedge clk);
+        fall = $realtime;
+        rst_n = 0;
+        repeat (CORE_RESET_CYCLES) @(negedge clk);
+        rise = $realtime;
+        rst_n = 1;
+      end
+    join
+
+    first = clk_edge_after(fall);
+    early = clk_edge_after(start_edge - PERFORM_EDGE_NS) + 1;
+    late = clk_edge_after(start_edge + PERFORM_EDGE_NS) + 1;
+    what = $sformatf("core reset %0d clk cycles after the request of a CTRL write, cfg_clk %.3f ns after clk (edges e %0d, perform %0d%s)",
+                     k, start_edge - clk_low_ns - period * (clk_edge_after(start_edge) - 1), first, early,
+                     early == late ? "" : $sformatf(" or %0d", late));
+    if (!done) begin
+      fail({what, ": write did not complete"});
+      return;
+    end
+    register_read(CTRL, after);
+
+    // Performed before the reset: acknowledged within three clk and four cfg_clk cycles of the
+    // fall of rst_n, and cleared by the reset. Performed after it: acknowledged after its end.
+    // Where the perform edge is ambiguous, the value read tells which one happened.
+    if (late <= first + 1)
+      landed = 1;
+    else if (early >= first + 2)
+      landed = 0;
+    else
+      landed = after === 32'h0F;
+    outcomes[early == late ? 2 * landed : 1 + 2 * landed]++;
+    if (landed) begin
+      if (acked > fall + 3 * period + 8 * CFG_HALF_NS)
+        fail($sformatf("%s: performed before the reset but acknowledged at %t, reset %t to %t", what, acked, fall, rise));
+      if (after !== 32'h0F)
+        fail($sformatf("%s: performed before the reset but CTRL read %h after it, expected 0F", what, after));
+    end else begin
+      if (acked < rise)
+        fail($sformatf("%s: performed after the reset but acknowledged at %t, before its end at %t", what, acked, rise));
+      if (after !== 32'h13)
+        fail($sformatf("%s: performed after the reset but CTRL read %h, expected 13", what, after));
+    end
+  endtask
+
+  // Core reset at every clk offset from the request of a CTRL write to past its acknowledge, at
+  // phases spread over a clk period and at one just inside PERFORM_EDGE_NS, under groups of ready
+  // micro-ops in most cycles.
+  task automatic perform_reset_sweep(input int phases);
+    int  outcomes [4];
+    int  offsets;
+    real period;
+    bit  stop;
+
+    outcomes = '{0, 0, 0, 0};
+    period = clk_low_ns + clk_high_ns;
+    register_write(CTRL, 32'h0F);
+    offsets = int'((reg_t_ack - reg_t_req) / period) + 4;
+    exact_latency = 0;
+    stop = 0;
+    fork
+      begin
+        while (!stop) begin
+          present_group(4'($urandom_range(1, 15)), 80, 0);
+          if ($urandom_range(0, 3) == 0)
+            @(negedge clk);
+        end
+      end
+      begin
+        for (int p = 0; p < phases; p++)
+          for (int k = 0; k < offsets; k++)
+            perform_reset_point(period * (p + 0.5) / phases, k, outcomes);
+        for (int k = 0; k < offsets; k++)
+          perform_reset_point(0.01, k, outcomes);
+        stop = 1;
+      end
+    join
+    wait_drained(20);
+    exact_latency = 1;
+    $display("resets: core reset over a CTRL write, %0d offsets at %0d phases: %0d performed before the reset, %0d after, %0d on an ambiguous edge (%0d before, %0d after)",
+             offsets, phases + 1, outcomes[2], outcomes[0], outcomes[1] + outcomes[3], outcomes[3], outcomes[1]);
+  endtask
+
   // Long core reset with the request of a CTRL write (0x0F to 0x1E) or read (of 0x10) raised k clk
   // cycles after rst_n falls, or -k cycles before it. The read hold register is loaded with 0x13
   // first, which no outcome of the read may return. A request made once the core logic is in reset
