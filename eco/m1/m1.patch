diff -ruN a/rtl/isq_regport_cfg.sv b/rtl/isq_regport_cfg.sv
--- a/rtl/isq_regport_cfg.sv
+++ b/rtl/isq_regport_cfg.sv
@@ -1,4 +1,4 @@
-// Register-port side on cfg_clk: the master handshake, STATUS and the crossing to the core.
+// Register-port side on cfg_clk: the master handshake, STATUS, MODE and the crossing to the core.
 module isq_regport_cfg (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
@@ -9,6 +9,7 @@
   input  logic [31:0] reg_wdata,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
+  output logic        spec_off,        // MODE[0], cfg_clk level
 
   input  logic        core_rst_n,      // clk level, 0 while the top's core logic is in reset
   output logic        access_req,
@@ -26,12 +27,14 @@
   localparam logic [5:0] ADDR_STALLS    = 6'h03;
   localparam logic [5:0] ADDR_RELEASES  = 6'h04;
   localparam logic [5:0] ADDR_OCCUPANCY = 6'h05;
+  localparam logic [5:0] ADDR_MODE      = 6'h06;
 
   logic        core_out_of_reset;
   logic        core_in_reset;
   logic        core_ack;
   logic        core_register;
   logic        status_read;
+  logic        mode_select;
   logic        start_access;
   logic [31:0] local_rdata;
 
@@ -61,7 +64,9 @@
 
   assign status_read = reg_addr == ADDR_STATUS & ~reg_we;
 
-  assign local_rdata = {31'b0, status_read & core_in_reset};
+  assign mode_select = reg_addr == ADDR_MODE;
+
+  assign local_rdata = {31'b0, (status_read & core_in_reset) | (mode_select & ~reg_we & spec_off)};
 
   // HANDSHAKE
   // The state is held in reg_ack and access_req, and both at 0 is idle. A core-side
@@ -73,6 +78,7 @@
       access_req <= 1'b0;
       reg_ack    <= 1'b0;
       reg_rdata  <= '0;
+      spec_off   <= 1'b0;
     end else if (reg_ack) begin
       if (!reg_req) begin
         reg_ack <= 1'b0;
@@ -86,6 +92,9 @@
     end else if (reg_req && !core_register) begin
       reg_ack   <= 1'b1;
       reg_rdata <= local_rdata;
+      if (mode_select && reg_we) begin
+        spec_off <= reg_wdata[0];
+      end
     end else if (start_access) begin
       access_req <= 1'b1;
     end
diff -ruN a/rtl/isq_top.sv b/rtl/isq_top.sv
--- a/rtl/isq_top.sv
+++ b/rtl/isq_top.sv
@@ -57,6 +57,21 @@
     .sync_out (cfg_rst_sync_n)
   );
 
+  // LOAD CANCEL GATE
+  // The synchronizer has no reset because software writes MODE before it releases rst_n,
+  // and a core reset must not clear the bit.
+  logic spec_off;
+  logic spec_off_synchronized;
+  logic ld_cancel_gated;
+
+  isq_sync #(.WIDTH(1)) u_spec_off_sync (
+    .clk      (clk),
+    .async_in (spec_off),
+    .sync_out (spec_off_synchronized)
+  );
+
+  assign ld_cancel_gated = ld_cancel & ~spec_off_synchronized;
+
   // STEER PARTITION
   logic [SLOTS*BANKS-1:0]        alloc_valid;
   logic [SLOTS-1:0]              alloc_port;
@@ -92,7 +107,7 @@
     .wake_shadow       (wake_shadow),
     .ld_valid          (ld_valid),
     .ld_tag            (ld_tag),
-    .ld_cancel         (ld_cancel),
+    .ld_cancel         (ld_cancel_gated),
     .cpl_valid         (cpl_valid),
     .cpl_tag           (cpl_tag),
     .credit            (credit),
@@ -159,7 +174,7 @@
     .wake_shadow  (bank_wake_shadow[0]),
     .ld_valid     (ld_valid),
     .ld_tag       (ld_tag),
-    .ld_cancel    (ld_cancel),
+    .ld_cancel    (ld_cancel_gated),
     .cpl_valid    (cpl_valid),
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[0]),
@@ -171,7 +186,7 @@
   isq_top_wake u_wake0 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
-    .ld_cancel   (ld_cancel),
+    .ld_cancel   (ld_cancel_gated),
     .gnt_valid   (gnt_valid[0]),
     .gnt_tag     (gnt_tag[0]),
     .gnt_shadow  (gnt_shadow[0]),
@@ -191,7 +206,7 @@
   isq_top_issue u_issue0 (
     .clk             (clk),
     .rst_n           (core_rst_n_q),
-    .ld_cancel       (ld_cancel),
+    .ld_cancel       (ld_cancel_gated),
     .bank_iss_valid  (bank_iss_valid[0]),
     .bank_iss_uop    (bank_iss_uop[0]),
     .bank_iss_shadow (bank_iss_shadow[0]),
@@ -219,7 +234,7 @@
     .wake_shadow  (bank_wake_shadow[1]),
     .ld_valid     (ld_valid),
     .ld_tag       (ld_tag),
-    .ld_cancel    (ld_cancel),
+    .ld_cancel    (ld_cancel_gated),
     .cpl_valid    (cpl_valid),
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[1]),
@@ -231,7 +246,7 @@
   isq_top_wake u_wake1 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
-    .ld_cancel   (ld_cancel),
+    .ld_cancel   (ld_cancel_gated),
     .gnt_valid   (gnt_valid[1]),
     .gnt_tag     (gnt_tag[1]),
     .gnt_shadow  (gnt_shadow[1]),
@@ -251,7 +266,7 @@
   isq_top_issue u_issue1 (
     .clk             (clk),
     .rst_n           (core_rst_n_q),
-    .ld_cancel       (ld_cancel),
+    .ld_cancel       (ld_cancel_gated),
     .bank_iss_valid  (bank_iss_valid[1]),
     .bank_iss_uop    (bank_iss_uop[1]),
     .bank_iss_shadow (bank_iss_shadow[1]),
@@ -279,7 +294,7 @@
     .wake_shadow  (bank_wake_shadow[2]),
     .ld_valid     (ld_valid),
     .ld_tag       (ld_tag),
-    .ld_cancel    (ld_cancel),
+    .ld_cancel    (ld_cancel_gated),
     .cpl_valid    (cpl_valid),
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[2]),
@@ -291,7 +306,7 @@
   isq_top_wake u_wake2 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
-    .ld_cancel   (ld_cancel),
+    .ld_cancel   (ld_cancel_gated),
     .gnt_valid   (gnt_valid[2]),
     .gnt_tag     (gnt_tag[2]),
     .gnt_shadow  (gnt_shadow[2]),
@@ -311,7 +326,7 @@
   isq_top_issue u_issue2 (
     .clk             (clk),
     .rst_n           (core_rst_n_q),
-    .ld_cancel       (ld_cancel),
+    .ld_cancel       (ld_cancel_gated),
     .bank_iss_valid  (bank_iss_valid[2]),
     .bank_iss_uop    (bank_iss_uop[2]),
     .bank_iss_shadow (bank_iss_shadow[2]),
@@ -339,7 +354,7 @@
     .wake_shadow  (bank_wake_shadow[3]),
     .ld_valid     (ld_valid),
     .ld_tag       (ld_tag),
-    .ld_cancel    (ld_cancel),
+    .ld_cancel    (ld_cancel_gated),
     .cpl_valid    (cpl_valid),
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[3]),
@@ -351,7 +366,7 @@
   isq_top_wake u_wake3 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
-    .ld_cancel   (ld_cancel),
+    .ld_cancel   (ld_cancel_gated),
     .gnt_valid   (gnt_valid[3]),
     .gnt_tag     (gnt_tag[3]),
     .gnt_shadow  (gnt_shadow[3]),
@@ -371,7 +386,7 @@
   isq_top_issue u_issue3 (
     .clk             (clk),
     .rst_n           (core_rst_n_q),
-    .ld_cancel       (ld_cancel),
+    .ld_cancel       (ld_cancel_gated),
     .bank_iss_valid  (bank_iss_valid[3]),
     .bank_iss_uop    (bank_iss_uop[3]),
     .bank_iss_shadow (bank_iss_shadow[3]),
@@ -405,6 +420,7 @@
     .reg_wdata    (reg_wdata),
     .reg_ack      (reg_ack),
     .reg_rdata    (reg_rdata),
+    .spec_off     (spec_off),
     .core_rst_n   (core_rst_n_q),
     .access_req   (access_req),
     .access_we    (access_we),
diff -ruN a/tb/isq_tb.sv b/tb/isq_tb.sv
--- a/tb/isq_tb.sv
+++ b/tb/isq_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [5:0] STALLS    = 6'h03;
   localparam logic [5:0] RELEASES  = 6'h04;
   localparam logic [5:0] OCCUPANCY = 6'h05;
+  localparam logic [5:0] MODE      = 6'h06;
 
   localparam int          ENTRIES        = isq_pkg::ENTRIES;
   localparam logic [31:0] OCCUPANCY_IDLE = {12'd0, 5'(ENTRIES), 5'(ENTRIES), 5'(ENTRIES), 5'(ENTRIES)};
@@ -111,6 +112,9 @@
   int       long_inside;         // long reset sweep: requests made inside the reset
   int       accesses;
   bit       parked;              // groups transferred now wait behind disabled banks
+  int       probes;              // cancel probes run, one load tag each
+  logic [79:0] probe_dependent;
+  int       sweep_counts [3];    // MODE sweep: cancels with the old value, either value, the new value
   realtime  cfg_edges [$];       // recent cfg_clk posedges
   realtime  status_times [$];    // changes of the top's core reset level
   bit       status_levels [$];
@@ -522,6 +526,14 @@
     register_read(addr, data, 2000);
   endtask
 
+  task automatic reg_write_mode(input logic [31:0] value);
+    register_write(MODE, value, 2000);
+  endtask
+
+  task automatic cfg_reset_vector();
+    cfg_reset_pulse(CFG_RESET_CYCLES);
+  endtask
+
   // RESET DRIVERS
   task automatic core_reset_pulse(input int cycles, input bit probe);
     @(negedge clk);
@@ -1306,6 +1318,329 @@
     exact_latency = 1;
   endtask
 
+  // CANCEL PROBE
+  // A producer of tag T and a dependent on T go in as one group. The load tag T comes in cycle u,
+  // ld_cancel in u+2 and T again in u+5, as the load-store unit resends it after a cancel. The
+  // dependent issues in u+3 when the cancel is ignored and in u+8 when it acts.
+  task automatic probe_setup(input int gap, input string what);
+    logic [79:0] producer;
+    logic [7:0]  tag;
+    int          n;
+    int          seen;
+
+    tag = 8'(8'h40 + probes % 160);
+    probes++;
+    producer = make_uop(1);
+    producer[7:0] = tag;
+    producer[24] = 1'b1;
+    probe_dependent = make_uop(1);
+    probe_dependent[15:8] = tag;
+    probe_dependent[25] = 1'b1;
+
+    @(negedge clk);
+    disp_uop = '0;
+    disp_uop[79:0] = producer;
+    disp_uop[159:80] = probe_dependent;
+    disp_valid = 4'b0011;
+    n = 0;
+    while (disp_ready !== 1'b1 && n < 200) begin
+      @(negedge clk);
+      n++;
+    end
+    if (n >= 200)
+      fail($sformatf("%s: probe group not accepted", what));
+
+    // transferred in this cycle; the load tag follows gap cycles later
+    seen = 0;
+    for (int k = 1; k <= gap; k++) begin
+      @(negedge clk);
+      disp_valid = 4'b0;
+      for (int p = 0; p < 8; p++)
+        if (iss_valid[p] === 1'b1 && iss_uop[80*p +: 80] === producer)
+          seen++;
+    end
+    if (gap >= 8 && seen != 1)
+      fail($sformatf("%s: probe producer issued %0d times", what, seen));
+  endtask
+
+  // Fires the load tag at the current clk negedge. outcome: 1 ignored, 0 acted, -1 neither.
+  task automatic probe_fire(output int outcome, output realtime cancel_start);
+    int          issues [$];
+    logic [7:0]  tag;
+
+    tag = probe_dependent[15:8];
+    for (int k = 0; k <= 14; k++) begin
+      if (k > 0)
+        @(negedge clk);
+      for (int p = 0; p < 8; p++)
+        if (iss_valid[p] === 1'b1 && iss_uop[80*p +: 80] === probe_dependent)
+          issues.push_back(k);
+      ld_valid = (k == 0 || k == 5) ? 2'b01 : 2'b00;
+      ld_tag = {8'h0, tag};
+      ld_cancel = k == 2;
+      if (k == 2)
+        cancel_start = $realtime - clk_high_ns;
+    end
+    if (issues.size() == 1 && issues[0] == 3)
+      outcome = 1;
+    else if (issues.size() == 1 && issues[0] == 8)
+      outcome = 0;
+    else
+      outcome = -1;
+  endtask
+
+  // expect_ignored: 1 the cancel must be ignored, 0 it must act
+  task automatic cancel_probe(input int gap, input bit expect_ignored, input string what);
+    int      outcome;
+    realtime cancel_start;
+    probe_setup(gap, what);
+    probe_fire(outcome, cancel_start);
+    if (outcome < 0)
+      fail($sformatf("%s: probe dependent not issued once in u+3 or u+8", what));
+    else if (outcome != int'(expect_ignored))
+      fail($sformatf("%s: cancel %s, expected it %s", what, outcome == 1 ? "ignored" : "acted",
+                     expect_ignored ? "ignored" : "to act"));
+  endtask
+
+  // MODE SWEEP
+  // A MODE write from old to new with the cancel of a probe k clk edges after the cfg_clk edge at
+  // which reg_ack rises (or before it for k below 1). A cycle that starts at the first edge after
+  // that cfg_clk edge still has the old value, one at the third the new value, and one at the
+  // second may have either.
+  task automatic mode_sweep_point(input bit old, input bit new_value, input int k, input realtime latency);
+    logic [31:0] data;
+    bit          done;
+    int          outcome;
+    int          edges;
+    int          allowed;
+    realtime     request;
+    realtime     cancel_start;
+    realtime     target;
+    string       what;
+
+    what = $sformatf("MODE %0d to %0d, cancel %0d clk edges after the acknowledge", old, new_value, k);
+    register_write(MODE, {31'h0, old});
+    probe_setup(6, what);
+    @(negedge cfg_clk);
+    request = $realtime;
+    // start of the k-th clk cycle after the expected acknowledge, less the two cycles to the cancel
+    target = clk_low_ns + ($floor((request + latency - clk_low_ns) / period_ns) + k - 2) * period_ns;
+    fork
+      begin
+        register_access(1, MODE, {31'h0, new_value}, data, done, 200, 1);
+        if (!done)
+          fail({what, ": write did not complete"});
+      end
+      begin
+        while ($realtime < target + clk_high_ns - period_ns / 4)
+          @(negedge clk);
+        probe_fire(outcome, cancel_start);
+      end
+    join
+
+    edges = int'($floor((cancel_start - reg_t_ack) / period_ns + 1.0e-6)) + 1;
+    if (edges <= 1)
+      allowed = int'(old);
+    else if (edges == 2)
+      allowed = -1;
+    else
+      allowed = int'(new_value);
+    sweep_counts[allowed < 0 ? 1 : allowed == int'(old) ? 0 : 2]++;
+    if (allowed < 0 && outcome >= 0)
+      $display("mode: %s: %s value at the second clk edge", what, outcome == int'(new_value) ? "new" : "old");
+    if (outcome < 0)
+      fail($sformatf("%s: probe dependent not issued once in u+3 or u+8", what));
+    else if (allowed >= 0 && outcome != allowed)
+      fail($sformatf("%s: cancel in the cycle from %t, %0d clk edges after reg_ack rose at %t, %s; expected %s",
+                     what, cancel_start, edges, reg_t_ack, outcome == 1 ? "ignored" : "acted",
+                     allowed == 1 ? "ignored" : "acted"));
+  endtask
+
+  // cfg reset with MODE 1 and the probe's cancel swept over the reset's entry. The cfg_clk side
+  // takes the reset at the third cfg_clk edge after cfg_rst_n falls, so the bit may clear from
+  // the second and must have cleared three clk edges after the third.
+  task automatic cfg_reset_sweep_point(input int k);
+    int      outcome;
+    int      edges;
+    int      allowed;
+    realtime fall;
+    realtime second;
+    realtime third;
+    realtime cancel_start;
+    string   what;
+
+    what = $sformatf("cfg reset with MODE 1, load tag %0d clk cycles after cfg_rst_n falls", k + 1);
+    register_write(MODE, 32'h1);
+    probe_setup(6, what);
+    @(posedge cfg_clk);
+    #(CFG_HALF_NS / 2);
+    fall = $realtime;
+    fork
+      begin
+        cfg_rst_n = 0;
+        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
+        #(CFG_HALF_NS / 2);
+        cfg_rst_n = 1;
+      end
+      begin
+        repeat (k + 1) @(negedge clk);
+        probe_fire(outcome, cancel_start);
+      end
+    join
+    second = fall - CFG_HALF_NS / 2 + 4 * CFG_HALF_NS;
+    third = second + 2 * CFG_HALF_NS;
+    edges = int'($floor((cancel_start - third) / period_ns + 1.0e-6)) + 1;
+    if (int'($floor((cancel_start - second) / period_ns + 1.0e-6)) + 1 <= 1)
+      allowed = 1;
+    else if (edges >= 3)
+      allowed = 0;
+    else
+      allowed = -1;
+    if (outcome < 0)
+      fail($sformatf("%s: probe dependent not issued once in u+3 or u+8", what));
+    else if (allowed >= 0 && outcome != allowed)
+      fail($sformatf("%s: cancel in the cycle from %t (cfg_rst_n fell at %t) %s, expected %s", what,
+                     cancel_start, fall, outcome == 1 ? "ignored" : "acted", allowed == 1 ? "ignored" : "acted"));
+    check_read(MODE, 32'h0, {what, ": MODE after the reset"});
+  endtask
+
+  // MODE TEST
+  task automatic mode_test();
+    logic [31:0] data;
+    bit          done;
+    realtime     requested;
+    realtime     latency;
+
+    // Power-up: both resets at their minimum, MODE read in the first cfg_clk cycle after cfg_rst_n rises
+    fork
+      begin
+        repeat (CORE_RESET_CYCLES) @(negedge clk);
+        rst_n = 1;
+      end
+      begin
+        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
+        @(negedge cfg_clk);
+        cfg_rst_n = 1;
+        register_access(0, MODE, 0, data, done, 200, 1);
+        if (!done || data !== 32'h0)
+          fail($sformatf("power-up: first MODE read gave %h (done %0d), expected 0", data, done));
+      end
+    join
+    repeat (20) @(negedge clk);
+    cancel_probe(8, 0, "power-up, MODE 0");
+    $display("mode: power-up done");
+
+    // Read-back: bit 0 only, no alias in the low address bits, CTRL apart
+    register_write(MODE, 32'hFFFF_FFFF);
+    check_read(MODE, 32'h1, "MODE after a write of FFFFFFFF");
+    register_write(MODE, 32'hFFFF_FFFE);
+    check_read(MODE, 32'h0, "MODE after a write of FFFFFFFE");
+    register_write(MODE, 32'h8000_0001);
+    check_read(MODE, 32'h1, "MODE after a write of 80000001");
+    check_read(CTRL, 32'h0F, "CTRL after MODE writes");
+    register_write(CTRL, 32'h1E);
+    check_read(MODE, 32'h1, "MODE after a CTRL write");
+    check_read(CTRL, 32'h1E, "CTRL after a CTRL write beside MODE 1");
+    register_write(CTRL, 32'h0F);
+    register_write(6'h26, 32'h0);
+    register_write(6'h16, 32'h0);
+    register_write(6'h0E, 32'h0);
+    register_write(6'h07, 32'h0);
+    check_read(6'h26, 32'h0, "address 0x26");
+    check_read(6'h07, 32'h0, "address 0x07");
+    check_read(MODE, 32'h1, "MODE after writes of 0 to 0x26, 0x16, 0x0E and 0x07");
+    cancel_probe(8, 1, "MODE 1");
+    $display("mode: read-back done");
+
+    // Core reset alone with MODE 1: a MODE read and the probe right after it, load tag at e+8
+    // and cancel at e+10
+    @(negedge clk);
+    rst_n = 0;
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    rst_n = 1;
+    fork
+      begin
+        register_read(MODE, data);
+        if (data !== 32'h1)
+          fail($sformatf("MODE read in the first cfg_clk cycle after a core reset gave %h, expected 1", data));
+      end
+      cancel_probe(4, 1, "first cycles after a core reset, MODE 1");
+    join
+    check_read(CTRL, 32'h0F, "CTRL after a core reset");
+    $display("mode: core reset alone with MODE 1 done");
+
+    // MODE written and read while the core is held in reset, answered before the reset ends
+    register_write(MODE, 32'h0);
+    @(negedge clk);
+    rst_n = 0;
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    repeat (4) @(posedge cfg_clk);
+    check_read(STATUS, 32'h1, "STATUS during the core reset");
+    check_read(MODE, 32'h0, "MODE read during a core reset");
+    register_write(MODE, 32'h1);
+    check_read(MODE, 32'h1, "MODE read back during a core reset");
+    check_read(STATUS, 32'h1, "STATUS after the MODE accesses");
+    @(negedge clk);
+    rst_n = 1;
+    fork
+      begin
+        register_read(MODE, data);
+        if (data !== 32'h1)
+          fail($sformatf("MODE written during a core reset read %h after it, expected 1", data));
+      end
+      cancel_probe(4, 1, "first cycles after a core reset, MODE written during it");
+    join
+    $display("mode: MODE written during a core reset done");
+
+    // cfg reset alone with MODE 1
+    cfg_reset_pulse(CFG_RESET_CYCLES);
+    register_access(0, MODE, 0, data, done, 200);
+    if (!done || data !== 32'h0)
+      fail($sformatf("MODE read in the first cfg_clk cycle after a cfg reset gave %h (done %0d), expected 0", data, done));
+    cancel_probe(8, 0, "after a cfg reset alone");
+    register_write(MODE, 32'h1);
+    cancel_probe(8, 1, "MODE 1 again after a cfg reset");
+    $display("mode: cfg reset alone done");
+
+    // Both resets together
+    @(negedge clk);
+    rst_n = 0;
+    cfg_rst_n = 0;
+    fork
+      begin
+        repeat (CORE_RESET_CYCLES) @(negedge clk);
+        rst_n = 1;
+      end
+      begin
+        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
+        @(negedge cfg_clk);
+        cfg_rst_n = 1;
+        register_access(0, MODE, 0, data, done, 200, 1);
+        if (!done || data !== 32'h0)
+          fail($sformatf("both resets: first MODE read gave %h (done %0d), expected 0", data, done));
+      end
+    join
+    check_read(CTRL, 32'h0F, "CTRL after both resets");
+    cancel_probe(8, 0, "after both resets");
+    $display("mode: both resets done");
+
+    // Cancels around the acknowledge of MODE writes both ways, then around a cfg reset
+    @(negedge cfg_clk);
+    requested = $realtime;
+    register_access(1, MODE, 32'h0, data, done, 200, 1);
+    latency = reg_t_ack - requested;
+    $display("mode: a MODE write is acknowledged %.1f ns after its request", latency);
+    for (int k = -2; k <= 6; k++) begin
+      mode_sweep_point(0, 1, k, latency);
+      mode_sweep_point(1, 0, k, latency);
+    end
+    $display("mode: cancels around MODE writes: %0d with the old value, %0d with either, %0d with the new value",
+             sweep_counts[0], sweep_counts[1], sweep_counts[2]);
+    for (int k = 0; k <= 40; k += 2)
+      cfg_reset_sweep_point(k);
+    $display("mode: cancels around cfg resets done");
+  endtask
+
   // WATCHDOG
   initial begin
     #(WATCHDOG_NS);
@@ -1353,6 +1688,8 @@
     accesses = 0;
     cfg_slip_ns = 0.0;
     parked = 0;
+    probes = 0;
+    sweep_counts = '{0, 0, 0};
     status_log(1);
     status_reads = '{0, 0};
 
@@ -1416,6 +1753,8 @@
         regport_test();
       "resets":
         resets_test();
+      "mode":
+        mode_test();
       default:
         vector_tests(test_name);
     endcase
diff -ruN a/tb/isq_tb_vectors.svh b/tb/isq_tb_vectors.svh
--- a/tb/isq_tb_vectors.svh
+++ b/tb/isq_tb_vectors.svh
@@ -10,6 +10,8 @@
 //   C <ctrl> <length>                       CTRL write during an idle stretch that starts here
 //   K <ctrl> <length> <issued>              the same, with only the issue count compared in the stretch
 //   Q <addr> <value> <length>               register read during an idle stretch that starts here
+//   M <value> <length>                      MODE write during a stretch without ld_cancel, outputs compared
+//   G <length>                              cfg_clk-side reset during such a stretch
 
 // REPLAY STATE
 int          vec_cycle;
@@ -21,6 +23,8 @@
 bit          vec_ctrl_done;
 logic [31:0] vec_ctrl_value;
 bit          vec_read;
+bit          vec_cfg_reset;
+string       vec_write_name;
 logic [5:0]  vec_read_addr;
 logic [31:0] vec_read_expect;
 logic [31:0] vec_read_data;
@@ -151,8 +155,10 @@
         vec_fail($sformatf("read of 0x%02h not done within its stretch", vec_read_addr));
       else if (vec_read_data !== vec_read_expect)
         vec_fail($sformatf("read of 0x%02h gave %h, expected %h", vec_read_addr, vec_read_data, vec_read_expect));
+    end else if (vec_cfg_reset && !vec_ctrl_done) begin
+      vec_fail("cfg reset not over within its stretch");
     end else if (!vec_ctrl_done) begin
-      vec_fail($sformatf("CTRL write of %0h not done within its stretch", vec_ctrl_value));
+      vec_fail($sformatf("%s write of %0h not done within its stretch", vec_write_name, vec_ctrl_value));
     end
     if (vec_stretch_loose && vec_stretch_count != vec_stretch_expect)
       vec_fail($sformatf("%0d micro-ops issued in the CTRL stretch, expected %0d",
@@ -189,6 +195,7 @@
   vec_stretch_end = -1;
   vec_ctrl_done = 1;
   vec_read = 0;
+  vec_cfg_reset = 0;
   vec_uops.delete();
   have_inputs = 0;
   have_cycle = 0;
@@ -288,6 +295,8 @@
           vec_stretch_count = 0;
           vec_ctrl_done = 0;
           vec_read = 0;
+          vec_cfg_reset = 0;
+          vec_write_name = "CTRL";
           fork
             begin
               reg_write_ctrl(vec_ctrl_value);
@@ -308,12 +317,51 @@
           vec_stretch_count = 0;
           vec_ctrl_done = 0;
           vec_read = 1;
+          vec_cfg_reset = 0;
           fork
             begin
               reg_read_vector(vec_read_addr, vec_read_data);
               vec_ctrl_done = 1;
             end
           join_none
+        end
+      end
+      "M": begin
+        if ($sscanf(line, "M %h %h", read_expect, read_length) != 2 || vec_stretch_end >= 0) begin
+          vec_fail($sformatf("line %0d unparsed", line_number));
+        end else begin
+          vec_ctrl_value = read_expect;
+          vec_stretch_end = vec_cycle + read_length;
+          vec_stretch_loose = 0;
+          vec_stretch_count = 0;
+          vec_ctrl_done = 0;
+          vec_read = 0;
+          vec_cfg_reset = 0;
+          vec_write_name = "MODE";
+          fork
+            begin
+              reg_write_mode(vec_ctrl_value);
+              vec_ctrl_done = 1;
+            end
+          join_none
+        end
+      end
+      "G": begin
+        if ($sscanf(line, "G %h", read_length) != 1 || vec_stretch_end >= 0) begin
+          vec_fail($sformatf("line %0d unparsed", line_number));
+        end else begin
+          vec_stretch_end = vec_cycle + read_length;
+          vec_stretch_loose = 0;
+          vec_stretch_count = 0;
+          vec_ctrl_done = 0;
+          vec_read = 0;
+          vec_cfg_reset = 1;
+          fork
+            begin
+              cfg_reset_vector();
+              vec_ctrl_done = 1;
+            end
+          join_none
         end
       end
       default: vec_fail($sformatf("line %0d unparsed", line_number));
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -16,6 +16,8 @@
 CTRL_STRETCH = 300
 LOOSE_TAIL = 40
 RESET_CYCLES = 32
+MODE_STRETCH = 120
+CFG_STRETCH = 100
 
 
 class CheckError(Exception):
@@ -140,6 +142,11 @@
         self.wake_log = defaultdict(list)   # tag -> [(kind, cycle, bank)]
         self.pin_log = {}                   # cycle -> (load tags, completion tags, ld_cancel)
         self.compare_from = None
+        self.quiet_until = -1           # no ld_cancel before this cycle (MODE write or cfg reset)
+        self.ignored = []               # cancels on the pins while SPEC_OFF is 1
+        self.twin = None                # the model with SPEC_OFF 0, on the same pins
+        self.twin_differs = 0
+        self.twin_phases = []           # differing cycles in each phase with SPEC_OFF 1
 
     # MICRO-OP CREATION
 
@@ -263,6 +270,44 @@
         check(issued == counts.pop(), f"{self.name}: loose stretch count")
         self.body[marker] = f"K {value:x} {length:x} {issued:x}"
 
+    # MODE write and cfg reset: the new SPEC_OFF acts at a cycle that the bench does not know, so
+    # no cancel is sent in the stretch, and the model takes the new value at its end. Traffic goes on.
+    def mode_write(self, value, length=MODE_STRETCH):
+        self._quiet_stretch(f"M {value:x} {length:x}", length)
+        self._spec_off(value & 1)
+
+    def cfg_reset(self, length=CFG_STRETCH):
+        self._quiet_stretch(f"G {length:x}", length)
+        self._spec_off(0)
+
+    def read_mode(self, length=MODE_STRETCH):
+        self.emit(f"Q 6 {self.model.spec_off:x} {length:x}")
+        self.run(length)
+
+    def _quiet_stretch(self, line, length):
+        check(self.quiet_until <= self.cycle, f"{self.name}: stretches overlap at cycle {self.cycle}")
+        late = [c for c in self.cancel_at if self.cycle <= c < self.cycle + length]
+        check(not late, f"{self.name}: cancel at {late} inside the stretch from cycle {self.cycle}")
+        self.emit(line)
+        self.quiet_until = self.cycle + length
+        self.run(length)
+
+    # While SPEC_OFF is 1 a twin model with SPEC_OFF 0 runs on the same pins; the case checks
+    # that the two differ, so that the vectors tell a block that ignores the cancel from one that does not.
+    def _spec_off(self, value):
+        if value and not self.model.spec_off:
+            self.twin = self.model.clone()
+            self.twin.spec_off = 0
+            self.twin_differs = 0
+        elif not value:
+            self.close_twin()
+        self.model.spec_off = value
+
+    def close_twin(self):
+        if self.twin is not None:
+            self.twin_phases.append(self.twin_differs)
+        self.twin = None
+
     @staticmethod
     def idle_input(rst_n=1):
         return {"rst_n": rst_n, "disp_valid": 0, "disp_uop": [0] * 4, "ld_valid": 0, "ld_tag": [0, 0],
@@ -385,9 +430,12 @@
         cancel = 0
         if now in self.cancel_at:
             cancel = 1
-        elif rate and rst_n and not idle_only and self.rng.random() < rate:
+        elif rate and rst_n and not idle_only and now >= self.quiet_until and self.rng.random() < rate:
             cancel = 1
-        if cancel:
+        # The load-store unit in replay mode still drives ld_cancel but sends no load tag again.
+        if cancel and self.model.spec_off:
+            self.ignored.append(now)
+        elif cancel:
             self.cancels.append(now)
             # load tags sent into a reset are not sent again
             quiet = not any(c in self.pins_low for c in range(now - 6, now + 1))
@@ -405,12 +453,16 @@
                 self.pool.busy[tag] = [None, 0, True, now]
             self.wake_log[tag].append(("tag", now, None, "ld" if tag in ld else "cpl"))
 
-        self.pin_log[now] = (tuple(ld), tuple(cpl), cancel)
+        self.pin_log[now] = (tuple(ld), tuple(cpl), cancel & ~self.model.spec_off)
 
         inp = {"rst_n": rst_n, "disp_valid": disp_valid, "disp_uop": disp_uop, "ld_valid": ld_valid,
                "ld_tag": ld_tag, "ld_cancel": cancel, "cpl_valid": cpl_valid, "cpl_tag": cpl_tag}
         trace_len = len(m.trace)
         m.step(inp)
+        if self.twin is not None:
+            other = self.twin.step(dict(inp))
+            if any(other[key] != out[key] for key in ("disp_ready", "iss_valid", "iss_uop")):
+                self.twin_differs += 1
 
         # record the cycle
         iss_valid = sum(v << p for p, v in enumerate(out["iss_valid"]))
@@ -2695,6 +2747,205 @@
     return h
 
 
+# LOAD SPECULATION OFF (MODE)
+
+# An alu woken by a load tag, its single-cycle child in the same bank and three children of it
+# that reach other banks.
+def load_chain(h, tag):
+    first = h.new_uop("alu", [tag], ports=1)
+    child = h.new_uop("alu", [dst(h, first)], ports=2)
+    far = [h.new_uop("alu", [const(h), dst(h, first)]) for _ in range(3)]
+    h.group(first)
+    h.group(child)
+    h.group(*far)
+    return [first, child] + far
+
+
+# A chain whose load tag came in cycle u with a cancel in u+2. An ignored cancel leaves it as a
+# hit, with no load tag sent again; a cancel that acts squashes it until the resend.
+def check_chain(h, tag, chain, u, acted, since, what):
+    first = chain[0]
+    sends = load_sends(h, tag, u)
+    hit = not any(squashed(h, uop, since) for uop in chain)
+    uid = h.info(first).id
+    if acted:
+        check(not hit and len(sends) >= 2 and issue(h, first) == sends[-1] + 3,
+              f"{h.name}: {what}: id {uid:x} not squashed and issued after the resend (sends {sends})")
+    else:
+        check(hit and sends == [u] and issue(h, first) == u + 3,
+              f"{h.name}: {what}: id {uid:x} not issued in u+3 as a hit (sends {sends}, issue {issue(h, first)})")
+    check(all(issue(h, uop) is not None for uop in chain), f"{h.name}: {what}: chain not issued")
+
+
+# Three chains on held loads around a MODE write: the first cancelled in the cycle before the
+# stretch, the second loaded in the middle of it with no cancel, the third loaded two cycles
+# before its end and cancelled in the first cycle after it.
+def toggle_round(h, value):
+    old = h.model.spec_off
+    rates = (h.cancel_rate, h.cancel_idle_rate)
+    h.cancel_rate = h.cancel_idle_rate = 0.0
+    holds = held(h, ["load"] * 3)
+    tags = [dst(h, uop) for uop in holds]
+    mark = len(h.model.trace)
+    chains = [load_chain(h, tag) for tag in tags]
+    run_until_written(h, [uop for chain in chains for uop in chain], mark)
+    start = h.cycle + 5
+    loads = (start - 3, start + MODE_STRETCH // 2, start + MODE_STRETCH - 2)
+    for tag, at in zip(tags, loads):
+        h.send_ld(tag, at)
+    h.cancel_at.update({loads[0] + 2, loads[2] + 2})
+    run_to(h, start)
+    h.mode_write(value)
+    h.drain()
+    new = value & 1
+    for k, acted in enumerate((not old, False, not new)):
+        check_chain(h, tags[k], chains[k], loads[k], acted, mark, f"MODE {old} to {new}, chain {k}")
+    h.retire_all()
+    h.run(6)
+    h.cancel_rate, h.cancel_idle_rate = rates
+
+
+# One chain with a cancel two cycles after its load, SPEC_OFF unchanged.
+def cancel_round(h):
+    rates = (h.cancel_rate, h.cancel_idle_rate)
+    h.cancel_rate = h.cancel_idle_rate = 0.0
+    load, = held(h, ["load"])
+    tag = dst(h, load)
+    mark = len(h.model.trace)
+    chain = load_chain(h, tag)
+    run_until_written(h, chain, mark)
+    u = h.cycle + 2
+    h.send_ld(tag, u)
+    h.cancel_at.add(u + 2)
+    h.drain()
+    check_chain(h, tag, chain, u, not h.model.spec_off, mark, f"MODE {h.model.spec_off}")
+    h.retire_all()
+    h.run(6)
+    h.cancel_rate, h.cancel_idle_rate = rates
+
+
+def mode_stream(h):
+    return Stream(h, rate=0.85, holes=0.1, two_unready=0.06, recent=0.4, intra=0.05,
+                  kinds={"alu": 0.5, "load": 0.3, "mul": 0.1, "store": 0.1}, load_lat=(1, 4))
+
+
+def check_twins(h):
+    check(not h.model.spec_off, f"{h.name}: the case must end with SPEC_OFF 0, the value the next file starts from")
+    h.close_twin()
+    check(h.twin_phases and all(h.twin_phases),
+          f"{h.name}: a phase with SPEC_OFF 1 where cancels acting would change nothing ({h.twin_phases})")
+
+
+# MODE written in traffic and between directed rounds, both ways and with the value it holds,
+# with random bits above bit 0. Cancels in traffic are ignored while SPEC_OFF is 1.
+def case_mode_traffic(entries):
+    h = new_harness("mode_traffic", 1401, entries)
+    stream = mode_stream(h)
+    h.source = stream
+    h.cancel_rate = 0.2
+    h.cancel_idle_rate = 0.02
+    h.read_mode()
+    steps = [("traffic", 1), ("round", 0), ("round", 1), ("traffic", 0), ("traffic", 1), ("traffic", 1),
+             ("round", 0), ("round", 1), ("round", 1), ("traffic", 0), ("round", 0)]
+    for kind, value in steps:
+        value |= h.rng.getrandbits(31) << 1
+        if kind == "traffic":
+            h.run(h.rng.randint(100, 200))
+            h.mode_write(value)
+            h.run(h.rng.randint(150, 250))
+            h.read_mode()
+        else:
+            stream.enabled = False
+            h.drain()
+            toggle_round(h, value)
+            h.read_mode()
+            stream.enabled = True
+    h.run(100)
+    stream.enabled = False
+    h.drain()
+    cancel_round(h)
+    h.final_checks()
+    check_twins(h)
+    h.summary = (f"{len(h.ignored)} cancels ignored, {len(h.cancels)} acted, cycles where acting would differ "
+                 f"{h.twin_phases}")
+    return h
+
+
+# The load tag at e+8 and the cancel at e+10 after a core reset, e being the edge at which the
+# synchronizer samples rst_n high, with the dependent in the first group after the reset.
+def after_reset(h):
+    h.source.enabled = False
+    h.run(1)
+    h.source.enabled = True
+    first = h.cycle - 1
+    producer = h.new_uop("load", [], ports=1, hold=True)
+    tag = dst(h, producer)
+    dependent = h.new_uop("alu", [tag], ports=2)
+    h.group(producer, dependent)
+    mark = len(h.model.trace)
+    e = first + 1
+    h.send_ld(tag, e + 8)
+    h.cancel_at.update({e + 10, e + 12, e + 13})
+    h.read_mode()
+    check(h.info(producer).accept == e + 4, f"{h.name}: first group after the reset not accepted at e+4")
+    check(not squashed(h, dependent, mark) and issue(h, dependent) == e + 11 and load_sends(h, tag, e) == [e + 8],
+          f"{h.name}: dependent of the load at e+8 not issued at e+11 (issue {issue(h, dependent)})")
+    h.retire(tag)
+
+
+def mid_traffic(h):
+    for _ in range(200):
+        if h.model.in_flight() > 20:
+            return
+        h.run(1)
+    raise CheckError(f"{h.name}: reset not in mid-traffic")
+
+
+# Core reset alone with SPEC_OFF 1, MODE written while the core is in reset, and a cfg reset
+# alone that clears SPEC_OFF in traffic.
+def case_mode_reset(entries):
+    h = new_harness("mode_reset", 1402, entries)
+    stream = mode_stream(h)
+    h.source = stream
+    h.cancel_rate = 0.15
+    h.cancel_idle_rate = 0.02
+    h.run(100)
+    h.mode_write(1)
+    h.run(200)
+
+    mid_traffic(h)
+    h.reset()
+    h.run(RESET_CYCLES)
+    after_reset(h)
+    h.run(150)
+
+    h.mode_write(0)
+    h.run(150)
+    h.read_mode()
+    mid_traffic(h)
+    h.reset(400)
+    h.run(40)
+    h.mode_write(0xFFFFFFFF)
+    h.read_mode()
+    check(h.in_reset and h.rst_low > 20, f"{h.name}: MODE stretches not inside the core reset")
+    h.run(h.rst_low)
+    after_reset(h)
+    h.run(150)
+
+    h.cfg_reset()
+    h.read_mode()
+    h.run(150)
+    stream.enabled = False
+    h.drain()
+    cancel_round(h)
+    h.final_checks()
+    check_twins(h)
+    check(h.cancels and h.cancels[-1] > h.cycle - 400, f"{h.name}: no cancel acted after the cfg reset")
+    h.summary = (f"{len(h.ignored)} cancels ignored, {len(h.cancels)} acted, cycles where acting would differ "
+                 f"{h.twin_phases}")
+    return h
+
+
 CASES = {
     "workload": case_workload,
     "chains": case_chains,
@@ -2718,6 +2969,8 @@
     "cancel_reset": case_cancel_reset,
     "cancel_rewake": case_cancel_rewake,
     "cancel_full": case_cancel_full,
+    "mode_traffic": case_mode_traffic,
+    "mode_reset": case_mode_reset,
 }
 
 
diff -ruN a/model/isq_model.py b/model/isq_model.py
--- a/model/isq_model.py
+++ b/model/isq_model.py
@@ -191,6 +191,7 @@
         self.rst_top = 1
         self.rst_part = 1
         self.top_cancel = 0                     # ld_cancel of the cycle before, at the top
+        self.spec_off = 0                       # MODE[0] as the core sees it; no core reset clears it
         self.banks = [Bank(self.entries) for _ in range(BANKS)]
         self.reset_top()
         self.reset_steer()
@@ -297,7 +298,7 @@
         closing = t - 3
         ld_tags = {inp["ld_tag"][k] for k in range(2) if (inp["ld_valid"] >> k) & 1}
         cpl_tags = {inp["cpl_tag"][k] for k in range(2) if (inp["cpl_valid"] >> k) & 1}
-        cancel = inp.get("ld_cancel", 0) & 1
+        cancel = inp.get("ld_cancel", 0) & 1 & ~self.spec_off
 
         # steer wakeups seen in this cycle; a late grant tag rests on the load cycle now closing
         steer_cancel = self.steer_cancel
@@ -704,7 +705,7 @@
                        if s.loaded else (False,) for s in self.window)
         bus = tuple(None if s is None else s[:4] + (tuple(relative(x, now) for x in s[4]),) for s in self.bus)
         return (
-            self.sync1, self.sync2, self.rst_top, self.rst_part, self.top_cancel,
+            self.sync1, self.sync2, self.rst_top, self.rst_part, self.top_cancel, self.spec_off,
             tuple(self.wake), tuple(self.credit), tuple(self.stage_valid), tuple(self.stage_uop),
             self.disp_ready, tuple(tuple(g) for g in self.queue),
             tuple(c.key(now) if c else None for c in self.stage1) if self.stage1 else None,
