diff -ruN a/tb/isq_tb.sv b/tb/isq_tb.sv
--- a/tb/isq_tb.sv
+++ b/tb/isq_tb.sv
@@ -1589,20 +1589,15 @@
                      allowed == 1 ? "ignored" : "acted"));
   endtask
 
-  // cfg reset with MODE 1 and the probe's cancel swept over the reset's entry. The cfg_clk side
-  // takes the reset at the third cfg_clk edge after cfg_rst_n falls, so the bit may clear from
-  // the second and must have cleared three clk edges after the third.
+  // cfg reset alone with MODE 1 and the probe's cancel swept over the reset. The core stays out
+  // of reset, so MODE and the cancel gate keep their value throughout.
   task automatic cfg_reset_sweep_point(input int k);
     int      outcome;
-    int      edges;
-    int      allowed;
     realtime fall;
-    realtime second;
-    realtime third;
     realtime cancel_start;
     string   what;
 
-    what = $sformatf("cfg reset with MODE 1, load tag %0d clk cycles after cfg_rst_n falls", k + 1);
+    what = $sformatf("cfg reset alone with MODE 1, load tag %0d clk cycles after cfg_rst_n falls", k + 1);
     register_write(MODE, 32'h1);
     probe_setup(6, what);
     @(posedge cfg_clk);
@@ -1620,21 +1615,203 @@
         probe_fire(outcome, cancel_start);
       end
     join
-    second = fall - CFG_HALF_NS / 2 + 4 * CFG_HALF_NS;
-    third = second + 2 * CFG_HALF_NS;
-    edges = int'($floor((cancel_start - third) / period_ns + 1.0e-6)) + 1;
-    if (int'($floor((cancel_start - second) / period_ns + 1.0e-6)) + 1 <= 1)
-      allowed = 1;
-    else if (edges >= 3)
-      allowed = 0;
-    else
-      allowed = -1;
     if (outcome < 0)
       fail($sformatf("%s: probe dependent not issued once in u+3 or u+8", what));
-    else if (allowed >= 0 && outcome != allowed)
-      fail($sformatf("%s: cancel in the cycle from %t (cfg_rst_n fell at %t) %s, expected %s", what,
-                     cancel_start, fall, outcome == 1 ? "ignored" : "acted", allowed == 1 ? "ignored" : "acted"));
-    check_read(MODE, 32'h0, {what, ": MODE after the reset"});
+    else if (outcome != 1)
+      fail($sformatf("%s: cancel in the cycle from %t (cfg_rst_n fell at %t) acted, expected it ignored",
+                     what, cancel_start, fall));
+    check_read(MODE, 32'h1, {what, ": MODE after the reset"});
+  endtask
+
+  // REPLAY-MODE TRAFFIC
+  // The load-store unit in replay mode sends each load tag once, two to four cycles after its load
+  // issues, and drives ld_cancel for its own pipes in a quarter of the cycles. Loads have no
+  // sources, and the other micro-ops read none, one or two tags of recent loads. A cancel that
+  // acted would leave the readers of a tag that is never sent again waiting for ever, so waiting
+  // returns the micro-ops not issued 400 cycles after stop.
+  task automatic replay_traffic(ref bit stop, output int waiting);
+    logic [79:0] flight [int];     // dispatched and not issued, by id
+    logic [79:0] group [4];
+    logic [79:0] uop;
+    int          readers [int];    // micro-ops in flight or on the pins that read a tag
+    longint      sent [int];       // cycle in which a live tag was sent
+    int          live [$];         // tags of loads not yet retired, oldest first
+    int          free_tags [$];
+    longint      send_cycles [$];
+    int          send_tags [$];
+    int          backlog [$];
+    longint      cycle;
+    longint      stopped;
+    int          id;
+    int          tag;
+    int          other;
+    int          kind;
+    int          loads;
+    int          slot;
+    int          count;
+
+    for (int t = 1; t < 256; t++)
+      free_tags.push_back(t);
+    cycle = 0;
+    stopped = -1;
+    loads = 0;
+    disp_valid = 4'b0;
+    forever begin
+      @(negedge clk);
+      cycle++;
+      if (stop && stopped < 0)
+        stopped = cycle;
+      if (stopped >= 0 && ((flight.size() == 0 && disp_valid == 4'b0) || cycle > stopped + 400))
+        break;
+
+      // issue ports
+      for (int p = 0; p < 8; p++) begin
+        if (iss_valid[p] === 1'b0)
+          continue;
+        uop = iss_uop[80*p +: 80];
+        id = uop[61:30];
+        if (iss_valid[p] !== 1'b1) begin
+          fail($sformatf("replay traffic: iss_valid[%0d] unknown", p));
+        end else if (uop[79:62] != MAGIC || !flight.exists(id)) begin
+          fail($sformatf("replay traffic: port %0d issued %h, which is not in flight", p, uop));
+        end else begin
+          if (uop !== flight[id])
+            fail($sformatf("replay traffic: port %0d issued %h for dispatched %h", p, uop, flight[id]));
+          flight.delete(id);
+          uops_checked++;
+          if (uop[25])
+            readers[uop[15:8]]--;
+          if (uop[26])
+            readers[uop[23:16]]--;
+          if (uop[24]) begin
+            send_cycles.push_back(cycle + $urandom_range(2, 4));
+            send_tags.push_back(uop[7:0]);
+          end
+        end
+      end
+
+      // dispatch
+      if (disp_valid != 4'b0 && disp_ready === 1'b1) begin
+        for (int k = 0; k < 4; k++)
+          if (disp_valid[k])
+            flight[group[k][61:30]] = group[k];
+        disp_valid = 4'b0;
+      end
+      if (disp_valid == 4'b0 && stopped < 0 && $urandom_range(0, 7) != 0) begin
+        disp_uop = '0;
+        count = $urandom_range(1, 4);
+        for (int k = 0; k < count; k++) begin
+          uop = make_uop(1);
+          uop[27:24] = 4'b0000;
+          kind = $urandom_range(0, 9);
+          if (kind < 4 && free_tags.size() != 0) begin
+            tag = free_tags.pop_front();
+            live.push_back(tag);
+            readers[tag] = 0;
+            uop[7:0] = 8'(tag);
+            uop[24] = 1'b1;
+            loads++;
+          end else if (kind < 9 && live.size() != 0) begin
+            slot = live.size() - 1 - $urandom_range(0, live.size() < 8 ? live.size() - 1 : 7);
+            tag = live[slot];
+            uop[15:8] = 8'(tag);
+            uop[25] = 1'b1;
+            readers[tag]++;
+            other = live[live.size() - 1 - $urandom_range(0, live.size() < 8 ? live.size() - 1 : 7)];
+            if ($urandom_range(0, 2) == 0 && other != tag) begin
+              uop[23:16] = 8'(other);
+              uop[26] = 1'b1;
+              readers[other]++;
+            end
+          end
+          group[k] = uop;
+          disp_uop[80*k +: 80] = uop;
+          disp_valid[k] = 1'b1;
+        end
+      end
+
+      // load-store unit
+      for (int i = send_cycles.size() - 1; i >= 0; i--)
+        if (send_cycles[i] <= cycle) begin
+          backlog.push_back(send_tags[i]);
+          send_cycles.delete(i);
+          send_tags.delete(i);
+        end
+      ld_valid = 2'b00;
+      ld_tag = 16'h0;
+      for (int k = 0; k < 2 && backlog.size() != 0; k++) begin
+        tag = backlog.pop_front();
+        ld_valid[k] = 1'b1;
+        ld_tag[8*k +: 8] = 8'(tag);
+        sent[tag] = cycle;
+      end
+      ld_cancel = $urandom_range(0, 3) == 0;
+
+      // A tag goes back to the pool once every reader has issued and eight cycles have passed
+      // since it was sent, well over the two that rename needs.
+      while (live.size() != 0 && sent.exists(live[0]) && cycle >= sent[live[0]] + 8 && readers[live[0]] == 0) begin
+        tag = live.pop_front();
+        sent.delete(tag);
+        readers.delete(tag);
+        free_tags.push_back(tag);
+      end
+    end
+    waiting = flight.size() + $countones(disp_valid);
+    ld_valid = 2'b00;
+    ld_cancel = 1'b0;
+    disp_valid = 4'b0;
+    $display("mode: replay traffic of %0d cycles, %0d loads", cycle, loads);
+  endtask
+
+  // cfg resets alone of four to six cfg_clk cycles in replay-mode traffic with MODE 1, set by the
+  // reset sequence of the integration notes. Then a cfg reset inside a core reset clears MODE.
+  task automatic replay_cfg_resets();
+    bit stop;
+    int waiting;
+
+    @(negedge clk);
+    rst_n = 0;
+    cfg_rst_n = 0;
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    cfg_rst_n = 1;
+    register_write(MODE, 32'h1);
+    check_read(MODE, 32'h1, "MODE written in the reset sequence");
+    @(negedge clk);
+    rst_n = 1;
+    repeat (6) @(negedge clk);
+
+    stop = 0;
+    fork
+      replay_traffic(stop, waiting);
+      begin
+        for (int n = 0; n < 3; n++) begin
+          repeat ($urandom_range(100, 200)) @(negedge clk);
+          cfg_reset_pulse(CFG_RESET_CYCLES + n);
+          check_read(MODE, 32'h1, $sformatf("MODE after a cfg reset of %0d cfg_clk cycles alone in traffic",
+                                            CFG_RESET_CYCLES + n));
+        end
+        repeat (150) @(negedge clk);
+        stop = 1;
+      end
+    join
+    if (waiting != 0)
+      fail($sformatf("%0d micro-ops not issued after cfg resets alone in replay-mode traffic with MODE 1", waiting));
+    check_read(MODE, 32'h1, "MODE after the replay-mode traffic");
+    $display("mode: cfg resets alone in replay-mode traffic done");
+
+    // Both resets, the core reset held over the cfg reset
+    @(negedge clk);
+    rst_n = 0;
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    cfg_reset_pulse(CFG_RESET_CYCLES);
+    check_read(MODE, 32'h0, "MODE after a cfg reset inside a core reset");
+    @(negedge clk);
+    rst_n = 1;
+    repeat (20) @(negedge clk);
+    cancel_probe(8, 0, "after a cfg reset inside a core reset");
+    $display("mode: cfg reset inside a core reset done");
   endtask
 
   // MODE TEST
@@ -1725,14 +1902,16 @@
     join
     $display("mode: MODE written during a core reset done");
 
-    // cfg reset alone with MODE 1
+    // cfg reset alone with MODE 1: the core runs on in its mode
     cfg_reset_pulse(CFG_RESET_CYCLES);
     register_access(0, MODE, 0, data, done, 200);
-    if (!done || data !== 32'h0)
-      fail($sformatf("MODE read in the first cfg_clk cycle after a cfg reset gave %h (done %0d), expected 0", data, done));
-    cancel_probe(8, 0, "after a cfg reset alone");
+    if (!done || data !== 32'h1)
+      fail($sformatf("MODE read in the first cfg_clk cycle after a cfg reset alone gave %h (done %0d), expected 1", data, done));
+    cancel_probe(8, 1, "after a cfg reset alone, MODE 1");
+    register_write(MODE, 32'h0);
+    cancel_probe(8, 0, "MODE 0 written after a cfg reset alone");
     register_write(MODE, 32'h1);
-    cancel_probe(8, 1, "MODE 1 again after a cfg reset");
+    cancel_probe(8, 1, "MODE 1 written again");
     $display("mode: cfg reset alone done");
 
     // Both resets together
@@ -1771,7 +1950,9 @@
              sweep_counts[0], sweep_counts[1], sweep_counts[2]);
     for (int k = 0; k <= 40; k += 2)
       cfg_reset_sweep_point(k);
-    $display("mode: cancels around cfg resets done");
+    $display("mode: cancels around cfg resets alone done");
+
+    replay_cfg_resets();
   endtask
 
   // WATCHDOG
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -18,6 +18,7 @@
 RESET_CYCLES = 32
 MODE_STRETCH = 120
 CFG_STRETCH = 100
+STATUS_LAG = 40
 
 
 class CheckError(Exception):
@@ -276,9 +277,18 @@
         self._quiet_stretch(f"M {value:x} {length:x}", length)
         self._spec_off(value & 1)
 
+    # A cfg reset clears SPEC_OFF only while STATUS shows the core in reset. STATUS follows the core
+    # reset by up to STATUS_LAG cycles, so a core reset must cover the stretch and that many cycles
+    # before it, or lie clear of both.
     def cfg_reset(self, length=CFG_STRETCH):
+        start = self.cycle
+        inside = self.in_reset and self.rst_low > length
         self._quiet_stretch(f"G {length:x}", length)
-        self._spec_off(0)
+        around = [c in self.pins_low for c in range(start - STATUS_LAG, self.cycle)]
+        check(all(around) if inside else not any(around),
+              f"{self.name}: cfg reset at cycle {start} overlaps the start or end of a core reset")
+        if inside:
+            self._spec_off(0)
 
     def read_mode(self, length=MODE_STRETCH):
         self.emit(f"Q 6 {self.model.spec_off:x} {length:x}")
@@ -2901,8 +2911,8 @@
     raise CheckError(f"{h.name}: reset not in mid-traffic")
 
 
-# Core reset alone with SPEC_OFF 1, MODE written while the core is in reset, and a cfg reset
-# alone that clears SPEC_OFF in traffic.
+# Core reset alone with SPEC_OFF 1, MODE written while the core is in reset, a cfg reset alone in
+# traffic that keeps SPEC_OFF, and a cfg reset inside a core reset that clears it.
 def case_mode_reset(entries):
     h = new_harness("mode_reset", 1402, entries)
     stream = mode_stream(h)
@@ -2932,15 +2942,28 @@
     after_reset(h)
     h.run(150)
 
+    mid_traffic(h)
     h.cfg_reset()
+    differs = h.twin_differs
     h.read_mode()
     h.run(150)
+    check(h.model.spec_off and h.twin_differs > differs,
+          f"{h.name}: cancels after the cfg reset alone would not change the outputs had they acted")
+
+    mid_traffic(h)
+    h.reset(400)
+    h.run(STATUS_LAG)
+    h.cfg_reset()
+    h.read_mode()
+    check(h.in_reset and not h.model.spec_off, f"{h.name}: SPEC_OFF not cleared inside the core reset")
+    h.run(h.rst_low)
+    h.run(150)
     stream.enabled = False
     h.drain()
     cancel_round(h)
     h.final_checks()
     check_twins(h)
-    check(h.cancels and h.cancels[-1] > h.cycle - 400, f"{h.name}: no cancel acted after the cfg reset")
+    check(h.cancels and h.cancels[-1] > h.cycle - 400, f"{h.name}: no cancel acted after both resets")
     h.summary = (f"{len(h.ignored)} cancels ignored, {len(h.cancels)} acted, cycles where acting would differ "
                  f"{h.twin_phases}")
     return h
