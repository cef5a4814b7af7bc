diff -ruN a/rtl/isq_top.sv b/rtl/isq_top.sv
--- a/rtl/isq_top.sv
+++ b/rtl/isq_top.sv
@@ -114,6 +114,7 @@
   logic [BANKS-1:0][2*WAKE_N-1:0]     bank_wake_shadow;
   logic [BANKS-1:0][1:0]              bank_iss_valid;
   logic [BANKS-1:0][2*UOP_W-1:0]      bank_iss_uop;
+  logic [BANKS-1:0][3:0]              bank_iss_shadow;
   logic [BANKS-1:0][2:0]              free_count;
   logic [BANKS:0][3:0]                chain;              // scan chains, north to south
 
@@ -163,13 +164,14 @@
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[0]),
     .iss_uop      (bank_iss_uop[0]),
-    .iss_shadow   (),
+    .iss_shadow   (bank_iss_shadow[0]),
     .free_count   (free_count[0])
   );
 
   isq_top_wake u_wake0 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
+    .ld_cancel   (ld_cancel),
     .gnt_valid   (gnt_valid[0]),
     .gnt_tag     (gnt_tag[0]),
     .gnt_shadow  (gnt_shadow[0]),
@@ -187,12 +189,14 @@
   );
 
   isq_top_issue u_issue0 (
-    .clk            (clk),
-    .rst_n          (core_rst_n_q),
-    .bank_iss_valid (bank_iss_valid[0]),
-    .bank_iss_uop   (bank_iss_uop[0]),
-    .iss_valid      (iss_valid[2*0 +: 2]),
-    .iss_uop        (iss_uop[2*UOP_W*0 +: 2*UOP_W])
+    .clk             (clk),
+    .rst_n           (core_rst_n_q),
+    .ld_cancel       (ld_cancel),
+    .bank_iss_valid  (bank_iss_valid[0]),
+    .bank_iss_uop    (bank_iss_uop[0]),
+    .bank_iss_shadow (bank_iss_shadow[0]),
+    .iss_valid       (iss_valid[2*0 +: 2]),
+    .iss_uop         (iss_uop[2*UOP_W*0 +: 2*UOP_W])
   );
 
   // BANK 1
@@ -220,13 +224,14 @@
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[1]),
     .iss_uop      (bank_iss_uop[1]),
-    .iss_shadow   (),
+    .iss_shadow   (bank_iss_shadow[1]),
     .free_count   (free_count[1])
   );
 
   isq_top_wake u_wake1 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
+    .ld_cancel   (ld_cancel),
     .gnt_valid   (gnt_valid[1]),
     .gnt_tag     (gnt_tag[1]),
     .gnt_shadow  (gnt_shadow[1]),
@@ -244,12 +249,14 @@
   );
 
   isq_top_issue u_issue1 (
-    .clk            (clk),
-    .rst_n          (core_rst_n_q),
-    .bank_iss_valid (bank_iss_valid[1]),
-    .bank_iss_uop   (bank_iss_uop[1]),
-    .iss_valid      (iss_valid[2*1 +: 2]),
-    .iss_uop        (iss_uop[2*UOP_W*1 +: 2*UOP_W])
+    .clk             (clk),
+    .rst_n           (core_rst_n_q),
+    .ld_cancel       (ld_cancel),
+    .bank_iss_valid  (bank_iss_valid[1]),
+    .bank_iss_uop    (bank_iss_uop[1]),
+    .bank_iss_shadow (bank_iss_shadow[1]),
+    .iss_valid       (iss_valid[2*1 +: 2]),
+    .iss_uop         (iss_uop[2*UOP_W*1 +: 2*UOP_W])
   );
 
   // BANK 2
@@ -277,13 +284,14 @@
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[2]),
     .iss_uop      (bank_iss_uop[2]),
-    .iss_shadow   (),
+    .iss_shadow   (bank_iss_shadow[2]),
     .free_count   (free_count[2])
   );
 
   isq_top_wake u_wake2 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
+    .ld_cancel   (ld_cancel),
     .gnt_valid   (gnt_valid[2]),
     .gnt_tag     (gnt_tag[2]),
     .gnt_shadow  (gnt_shadow[2]),
@@ -301,12 +309,14 @@
   );
 
   isq_top_issue u_issue2 (
-    .clk            (clk),
-    .rst_n          (core_rst_n_q),
-    .bank_iss_valid (bank_iss_valid[2]),
-    .bank_iss_uop   (bank_iss_uop[2]),
-    .iss_valid      (iss_valid[2*2 +: 2]),
-    .iss_uop        (iss_uop[2*UOP_W*2 +: 2*UOP_W])
+    .clk             (clk),
+    .rst_n           (core_rst_n_q),
+    .ld_cancel       (ld_cancel),
+    .bank_iss_valid  (bank_iss_valid[2]),
+    .bank_iss_uop    (bank_iss_uop[2]),
+    .bank_iss_shadow (bank_iss_shadow[2]),
+    .iss_valid       (iss_valid[2*2 +: 2]),
+    .iss_uop         (iss_uop[2*UOP_W*2 +: 2*UOP_W])
   );
 
   // BANK 3
@@ -334,13 +344,14 @@
     .cpl_tag      (cpl_tag),
     .iss_valid    (bank_iss_valid[3]),
     .iss_uop      (bank_iss_uop[3]),
-    .iss_shadow   (),
+    .iss_shadow   (bank_iss_shadow[3]),
     .free_count   (free_count[3])
   );
 
   isq_top_wake u_wake3 (
     .clk         (clk),
     .rst_n       (core_rst_n_q),
+    .ld_cancel   (ld_cancel),
     .gnt_valid   (gnt_valid[3]),
     .gnt_tag     (gnt_tag[3]),
     .gnt_shadow  (gnt_shadow[3]),
@@ -358,16 +369,18 @@
   );
 
   isq_top_issue u_issue3 (
-    .clk            (clk),
-    .rst_n          (core_rst_n_q),
-    .bank_iss_valid (bank_iss_valid[3]),
-    .bank_iss_uop   (bank_iss_uop[3]),
-    .iss_valid      (iss_valid[2*3 +: 2]),
-    .iss_uop        (iss_uop[2*UOP_W*3 +: 2*UOP_W])
+    .clk             (clk),
+    .rst_n           (core_rst_n_q),
+    .ld_cancel       (ld_cancel),
+    .bank_iss_valid  (bank_iss_valid[3]),
+    .bank_iss_uop    (bank_iss_uop[3]),
+    .bank_iss_shadow (bank_iss_shadow[3]),
+    .iss_valid       (iss_valid[2*3 +: 2]),
+    .iss_uop         (iss_uop[2*UOP_W*3 +: 2*UOP_W])
   );
 
-  // The pipes would see a cancel only after the micro-op, so the issue shadow is
-  // never driven and the banks' own iss_shadow outputs stay open.
+  // Every shadow is settled by the squash in the staging register, so no micro-op on the
+  // issue ports rests on an open load.
   assign iss_shadow = '0;
 
   // SCAN
diff -ruN a/rtl/isq_top_issue.sv b/rtl/isq_top_issue.sv
--- a/rtl/isq_top_issue.sv
+++ b/rtl/isq_top_issue.sv
@@ -1,21 +1,42 @@
-// Issue staging register of one bank's two issue ports.
+// Issue staging register of one bank's two issue ports, with the squash of cancelled micro-ops.
 module isq_top_issue
   import isq_pkg::*;
 (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               ld_cancel,
   input  logic [1:0]         bank_iss_valid,
   input  logic [2*UOP_W-1:0] bank_iss_uop,
+  input  logic [3:0]         bank_iss_shadow,
   output logic [1:0]         iss_valid,
   output logic [2*UOP_W-1:0] iss_uop
 );
 
+  // CANCEL REGISTER
+  logic cancel_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cancel_q <= 1'b0;
+    end else begin
+      cancel_q <= ld_cancel;
+    end
+  end
+
+  // SQUASH
+  // Shadow bit 0 names the load cycle cancelled now, bit 1 the one cancelled a cycle ago.
+  logic [1:0] squash;
+
+  assign squash[0] = (bank_iss_shadow[0] & ld_cancel) | (bank_iss_shadow[1] & cancel_q);
+  assign squash[1] = (bank_iss_shadow[2] & ld_cancel) | (bank_iss_shadow[3] & cancel_q);
+
+  // STAGING REGISTER
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       iss_valid <= '0;
       iss_uop   <= '0;
     end else begin
-      iss_valid <= bank_iss_valid;
+      iss_valid <= bank_iss_valid & ~squash;
       iss_uop   <= bank_iss_uop;
     end
   end
diff -ruN a/rtl/isq_top_wake.sv b/rtl/isq_top_wake.sv
--- a/rtl/isq_top_wake.sv
+++ b/rtl/isq_top_wake.sv
@@ -2,6 +2,7 @@
 module isq_top_wake (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ld_cancel,
   input  logic [1:0]  gnt_valid,
   input  logic [15:0] gnt_tag,
   input  logic [3:0]  gnt_shadow,
@@ -10,15 +11,24 @@
   output logic [3:0]  wake_shadow
 );
 
+  // CANCELLED GRANTS
+  // A grant that rests on the load cycle cancelled in its own cycle is dropped here, so no
+  // other bank and no scoreboard bit sees it.
+  logic [1:0] cancelled;
+
+  assign cancelled[0] = gnt_shadow[1] & ld_cancel;
+  assign cancelled[1] = gnt_shadow[3] & ld_cancel;
+
+  // The grant's load cycle d-1 is d-2 once registered, and cycle d-2 has closed.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wake_valid  <= '0;
       wake_tag    <= '0;
       wake_shadow <= '0;
     end else begin
-      wake_valid  <= gnt_valid;
+      wake_valid  <= gnt_valid & ~cancelled;
       wake_tag    <= gnt_tag;
-      wake_shadow <= gnt_shadow;
+      wake_shadow <= {gnt_shadow[2], 1'b0, gnt_shadow[0], 1'b0};
     end
   end
 
