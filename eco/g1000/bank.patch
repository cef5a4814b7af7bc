diff -ruN a/rtl/isq_bank.sv b/rtl/isq_bank.sv
--- a/rtl/isq_bank.sv
+++ b/rtl/isq_bank.sv
@@ -44,7 +44,7 @@
   localparam int PAYLOAD_W = UOP_W - 2 * TAG_W;   // payload without the source tags
   localparam int GRANT_N   = WAKE_N - 2;          // other banks' grant tags compared by every entry
   localparam int PAST_N    = WAKE_N + 4;          // tags held for the entry write
-  localparam int SNOOP_N   = 2 + WAKE_N + 4 + PAST_N;
+  localparam int SNOOP_N   = WAKE_N + 4 + PAST_N;
 
   // SCAN AND UNREAD INPUTS
   // Scan chains are stitched after synthesis. Bit 0 of every wake_shadow slot is always 0.
@@ -91,9 +91,13 @@
   logic [ENTRIES-1:0]         entry_write;
   logic [ENTRIES-1:0]         entry_grant;
   logic [ENTRIES*UOP_W-1:0]   entry_uop;
+  logic [ENTRIES*TAG_W-1:0]   entry_dest;
+  logic [ENTRIES*2*TAG_W-1:0] entry_source;
+  logic [2*ENTRIES-1:0]       own_hit;
+  logic [4*ENTRIES-1:0]       own_shadow;
 
   // WAKEUP TAGS
-  // Registered grants of the other banks; the own grants of this cycle go in apart
+  // Registered grants of the other banks; the own grants of this cycle go through the masks
   logic [GRANT_N-1:0]         grant_valid;
   logic [GRANT_N*TAG_W-1:0]   grant_tag;
   logic [GRANT_N-1:0]         grant_late;
@@ -138,11 +142,10 @@
     assign wake_mask[3*k +: 3] = {wake_late[k], 2'b00};
   end
 
-  assign snoop_valid  = {past_live, cpl_valid, ld_valid, wake_valid, gnt_valid};
-  assign snoop_tag    = {past_tag, cpl_tag, ld_tag, wake_tag, gnt_tag};
+  assign snoop_valid  = {past_live, cpl_valid, ld_valid, wake_valid};
+  assign snoop_tag    = {past_tag, cpl_tag, ld_tag, wake_tag};
   assign snoop_shadow = {{2{MASK_NONE}}, {2{MASK_PAST}}, {WAKE_N{MASK_NONE}},
-                         {2{MASK_NONE}}, {2{MASK_LOAD}}, wake_mask,
-                         gnt_shadow[3:2], 1'b0, gnt_shadow[1:0], 1'b0};
+                         {2{MASK_NONE}}, {2{MASK_LOAD}}, wake_mask};
 
   // ENTRY WRITE
   logic [ENTRIES-1:0]         write_first;
@@ -157,37 +160,50 @@
   logic [5:0]                 second_shadow;
   logic [2*TAG_W-1:0]         second_source;
   logic [PAYLOAD_W-1:0]       second_payload;
+  logic [2*ENTRIES-1:0]       first_entry_match;
+  logic [2*ENTRIES-1:0]       second_entry_match;
+  logic                       first_broadcast;
+  logic                       second_broadcast;
 
   isq_bank_alloc #(
     .SNOOP_N   (SNOOP_N),
     .PAYLOAD_W (PAYLOAD_W)
   ) u_alloc (
-    .alloc_valid    (alloc_valid),
-    .alloc_port     (alloc_port),
-    .alloc_ready    (alloc_ready),
-    .alloc_shadow   (alloc_shadow),
-    .alloc_uop      (alloc_uop),
-    .free           (~entry_valid),
-    .snoop_valid    (snoop_valid),
-    .snoop_tag      (snoop_tag),
-    .snoop_shadow   (snoop_shadow),
-    .cancel         (cancel_q),
-    .write_first    (write_first),
-    .write_second   (write_second),
-    .first_port     (first_port),
-    .first_ready    (first_ready),
-    .first_shadow   (first_shadow),
-    .first_source   (first_source),
-    .first_payload  (first_payload),
-    .second_port    (second_port),
-    .second_ready   (second_ready),
-    .second_shadow  (second_shadow),
-    .second_source  (second_source),
-    .second_payload (second_payload)
+    .alloc_valid        (alloc_valid),
+    .alloc_port         (alloc_port),
+    .alloc_ready        (alloc_ready),
+    .alloc_shadow       (alloc_shadow),
+    .alloc_uop          (alloc_uop),
+    .free               (~entry_valid),
+    .snoop_valid        (snoop_valid),
+    .snoop_tag          (snoop_tag),
+    .snoop_shadow       (snoop_shadow),
+    .cancel             (cancel_q),
+    .entry_dest         (entry_dest),
+    .entry_broadcast    (entry_broadcast),
+    .entry_shadow       (entry_shadow),
+    .entry_grant        (entry_grant),
+    .first_entry_match  (first_entry_match),
+    .second_entry_match (second_entry_match),
+    .write_first        (write_first),
+    .write_second       (write_second),
+    .first_port         (first_port),
+    .first_ready        (first_ready),
+    .first_shadow       (first_shadow),
+    .first_source       (first_source),
+    .first_payload      (first_payload),
+    .second_port        (second_port),
+    .second_ready       (second_ready),
+    .second_shadow      (second_shadow),
+    .second_source      (second_source),
+    .second_payload     (second_payload)
   );
 
   assign entry_write = write_first | write_second;
 
+  assign first_broadcast  = first_payload[SINGLE-2*TAG_W] & first_payload[DST_VLD-2*TAG_W];
+  assign second_broadcast = second_payload[SINGLE-2*TAG_W] & second_payload[DST_VLD-2*TAG_W];
+
   // ENTRIES
   for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
     logic                 write_port;
@@ -218,9 +234,8 @@
       .write_shadow  (write_shadow),
       .write_source  (write_source),
       .write_payload (write_payload),
-      .own_valid     (gnt_valid),
-      .own_tag       (gnt_tag),
-      .own_shadow    (gnt_shadow),
+      .own_hit       (own_hit[2*k +: 2]),
+      .own_shadow    (own_shadow[4*k +: 4]),
       .grant_valid   (grant_valid),
       .grant_tag     (grant_tag),
       .grant_late    (grant_late),
@@ -240,11 +255,36 @@
       .payload       (payload)
     );
 
-    assign entry_ready[k]               = &ready;
-    assign entry_clean[k]               = ~|entry_shadow[2*k +: 2];
-    assign entry_broadcast[k]           = payload[SINGLE-2*TAG_W] & payload[DST_VLD-2*TAG_W];
-    assign entry_uop[k*UOP_W +: UOP_W]  = {payload[PAYLOAD_W-1:TAG_W], source, payload[TAG_W-1:0]};
-  end
+    assign entry_ready[k]                     = &ready;
+    assign entry_clean[k]                     = ~|entry_shadow[2*k +: 2];
+    assign entry_broadcast[k]                 = payload[SINGLE-2*TAG_W] & payload[DST_VLD-2*TAG_W];
+    assign entry_uop[k*UOP_W +: UOP_W]        = {payload[PAYLOAD_W-1:TAG_W], source, payload[TAG_W-1:0]};
+    assign entry_dest[k*TAG_W +: TAG_W]       = payload[TAG_W-1:0];
+    assign entry_source[k*2*TAG_W +: 2*TAG_W] = source;
+  end
+
+  // PRODUCER MASKS
+  isq_bank_producer u_producer (
+    .clk                (clk),
+    .scan_en            (scan_en),
+    .write_first        (write_first),
+    .write_second       (write_second),
+    .first_source       (first_source),
+    .second_source      (second_source),
+    .first_dest         (first_payload[TAG_W-1:0]),
+    .second_dest        (second_payload[TAG_W-1:0]),
+    .first_broadcast    (first_broadcast),
+    .second_broadcast   (second_broadcast),
+    .first_entry_match  (first_entry_match),
+    .second_entry_match (second_entry_match),
+    .valid              (entry_valid),
+    .source             (entry_source),
+    .broadcast          (entry_broadcast),
+    .shadow             (entry_shadow),
+    .grant              (entry_grant),
+    .own_hit            (own_hit),
+    .own_shadow         (own_shadow)
+  );
 
   // SELECT
   logic [ENTRIES-1:0]         request0;
diff -ruN a/rtl/isq_bank_alloc.sv b/rtl/isq_bank_alloc.sv
--- a/rtl/isq_bank_alloc.sv
+++ b/rtl/isq_bank_alloc.sv
@@ -19,6 +19,16 @@
   input  logic [SNOOP_N*3-1:0]     snoop_shadow,   // load mask that a match gives
   input  logic                     cancel,
 
+  // Entries and own grants of this cycle
+  input  logic [ENTRIES*TAG_W-1:0] entry_dest,
+  input  logic [ENTRIES-1:0]       entry_broadcast,
+  input  logic [2*ENTRIES-1:0]     entry_shadow,   // load cycles c-1, c-2 of each entry
+  input  logic [ENTRIES-1:0]       entry_grant,
+
+  // Written sources against the entries' destinations
+  output logic [2*ENTRIES-1:0]     first_entry_match,  // [s*ENTRIES+j] source s names entry j
+  output logic [2*ENTRIES-1:0]     second_entry_match,
+
   // Entry selects
   output logic [ENTRIES-1:0]       write_first,
   output logic [ENTRIES-1:0]       write_second,
@@ -89,6 +99,24 @@
   assign first_payload  = {first_uop[UOP_W-1:DST_VLD], first_uop[DST_LSB +: TAG_W]};
   assign second_payload = {second_uop[UOP_W-1:DST_VLD], second_uop[DST_LSB +: TAG_W]};
 
+  // MATCHES AGAINST THE ENTRIES
+  // The match vectors load the written entries' producer masks, and with this cycle's grants
+  // they stand in for a compare with the muxed grant tag.
+  logic [ENTRIES-1:0] own_wake;
+  logic [ENTRIES-1:0] own_near;
+  logic [ENTRIES-1:0] own_far;
+
+  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
+    for (genvar s = 0; s < 2; s++) begin : g_source
+      assign first_entry_match[s*ENTRIES+j]  = first_source[s*TAG_W +: TAG_W] == entry_dest[j*TAG_W +: TAG_W];
+      assign second_entry_match[s*ENTRIES+j] = second_source[s*TAG_W +: TAG_W] == entry_dest[j*TAG_W +: TAG_W];
+    end
+
+    assign own_wake[j] = entry_grant[j] & entry_broadcast[j];
+    assign own_near[j] = own_wake[j] & entry_shadow[2*j];
+    assign own_far[j]  = own_wake[j] & entry_shadow[2*j+1];
+  end
+
   // READY SOURCES
   // A bus-ready source keeps the bus shadow, whose load cycle d-2 becomes bit 2 of the entry's
   // mask, and d-3 closes in this cycle. When the registered cancel names d-3 the bus bit is
@@ -103,6 +131,10 @@
     logic [SNOOP_N-1:0] second_equal;
     logic [2:0]         first_match_mask;
     logic [2:0]         second_match_mask;
+    logic [ENTRIES-1:0] first_names;
+    logic [ENTRIES-1:0] second_names;
+    logic               first_own_hit;
+    logic               second_own_hit;
 
     isq_bank_match #(
       .TAGS_N (SNOOP_N)
@@ -122,12 +154,17 @@
       .equal     (second_equal)
     );
 
-    assign first_hit[s]  = |first_equal;
-    assign second_hit[s] = |second_equal;
+    assign first_names    = first_entry_match[s*ENTRIES +: ENTRIES];
+    assign second_names   = second_entry_match[s*ENTRIES +: ENTRIES];
+    assign first_own_hit  = |(first_names & own_wake);
+    assign second_own_hit = |(second_names & own_wake);
+    assign first_hit[s]   = (|first_equal) | first_own_hit;
+    assign second_hit[s]  = (|second_equal) | second_own_hit;
 
+    // Own grants give the granted entry's load cycles c-1 and c-2 as bits 1 and 2
     always_comb begin
-      first_match_mask  = '0;
-      second_match_mask = '0;
+      first_match_mask  = {|(first_names & own_far), |(first_names & own_near), 1'b0};
+      second_match_mask = {|(second_names & own_far), |(second_names & own_near), 1'b0};
       for (int k = 0; k < SNOOP_N; k++) begin
         first_match_mask  = first_match_mask | ({3{first_equal[k]}} & snoop_shadow[3*k +: 3]);
         second_match_mask = second_match_mask | ({3{second_equal[k]}} & snoop_shadow[3*k +: 3]);
diff -ruN a/rtl/isq_bank_entry.sv b/rtl/isq_bank_entry.sv
--- a/rtl/isq_bank_entry.sv
+++ b/rtl/isq_bank_entry.sv
@@ -17,10 +17,9 @@
   input  logic [2*TAG_W-1:0]                write_source,
   input  logic [PAYLOAD_W-1:0]              write_payload,
 
-  // Own grants of this cycle
-  input  logic [1:0]                        own_valid,
-  input  logic [2*TAG_W-1:0]                own_tag,
-  input  logic [3:0]                        own_shadow,
+  // Own grants of this cycle, selected by the producer masks
+  input  logic [1:0]                        own_hit,
+  input  logic [3:0]                        own_shadow,     // [2s+1:2s] load cycles c-1, c-2
 
   // Registered grants of the other banks
   input  logic [GRANT_TAGS-1:0]             grant_valid,
@@ -103,9 +102,7 @@
 
   // SOURCE WAKEUP
   // Load and completion tags reach the bank late, so their matches are merged last.
-  logic [1:0][1:0]            own_equal;
   logic [1:0][GRANT_TAGS-1:0] grant_equal;
-  logic [1:0]                 own_hit;
   logic [1:0]                 grant_hit;
   logic [1:0]                 ld_hit;
   logic [1:0]                 cpl_hit;
@@ -118,15 +115,6 @@
     logic [1:0] cpl_equal;
 
     isq_bank_match #(
-      .TAGS_N (2)
-    ) u_own_match (
-      .tag       (source[s*TAG_W +: TAG_W]),
-      .tag_valid (own_valid),
-      .tags      (own_tag),
-      .equal     (own_equal[s])
-    );
-
-    isq_bank_match #(
       .TAGS_N (GRANT_TAGS)
     ) u_grant_match (
       .tag       (source[s*TAG_W +: TAG_W]),
@@ -153,7 +141,6 @@
       .equal     (cpl_equal)
     );
 
-    assign own_hit[s]   = |own_equal[s];
     assign grant_hit[s] = |grant_equal[s];
     assign ld_hit[s]    = |ld_equal;
     assign cpl_hit[s]   = |cpl_equal;
@@ -161,8 +148,8 @@
     // Shadow of this cycle's matches, in the bit positions of the next cycle
     assign late_hit[s]    = |(grant_equal[s] & grant_late);
     assign hit_mask[s][0] = ld_hit[s];
-    assign hit_mask[s][1] = (own_equal[s][0] & own_shadow[0]) | (own_equal[s][1] & own_shadow[2]);
-    assign hit_mask[s][2] = (own_equal[s][0] & own_shadow[1]) | (own_equal[s][1] & own_shadow[3]) | late_hit[s];
+    assign hit_mask[s][1] = own_shadow[2*s];
+    assign hit_mask[s][2] = own_shadow[2*s+1] | late_hit[s];
 
     assign keep[s] = ready[s] & ~kill[s];
   end
diff -ruN a/rtl/isq_bank_producer.sv b/rtl/isq_bank_producer.sv
--- a/rtl/isq_bank_producer.sv
+++ b/rtl/isq_bank_producer.sv
@@ -0,0 +1,127 @@
+// Producer masks of a bank's sources and the own-bank wakeup that they select.
+module isq_bank_producer
+  import isq_pkg::*;
+(
+  input  logic                         clk,
+  input  logic                         scan_en,
+
+  // Entry write
+  input  logic [ENTRIES-1:0]           write_first,
+  input  logic [ENTRIES-1:0]           write_second,
+  input  logic [2*TAG_W-1:0]           first_source,
+  input  logic [2*TAG_W-1:0]           second_source,
+  input  logic [TAG_W-1:0]             first_dest,
+  input  logic [TAG_W-1:0]             second_dest,
+  input  logic                         first_broadcast,
+  input  logic                         second_broadcast,
+  input  logic [2*ENTRIES-1:0]         first_entry_match,  // [s*ENTRIES+j] source s names entry j
+  input  logic [2*ENTRIES-1:0]         second_entry_match,
+
+  // Entry state
+  input  logic [ENTRIES-1:0]           valid,
+  input  logic [ENTRIES*2*TAG_W-1:0]   source,
+  input  logic [ENTRIES-1:0]           broadcast,
+  input  logic [2*ENTRIES-1:0]         shadow,         // load cycles c-1, c-2 of each entry
+
+  // Grants of this cycle
+  input  logic [ENTRIES-1:0]           grant,
+
+  // Own-bank wakeup
+  output logic [2*ENTRIES-1:0]         own_hit,        // [2i+s]
+  output logic [4*ENTRIES-1:0]         own_shadow      // [4i+2s+1:4i+2s] load cycles c-1, c-2
+);
+
+  // COLUMN LOADS
+  // Scan enable opens every payload clock gate, so each entry then takes the destination of
+  // its write slot even without a write. Its column is loaded too, to keep the masks exact.
+  logic [ENTRIES-1:0] column_first;
+  logic [ENTRIES-1:0] column_hold;
+  logic [ENTRIES-1:0] producer;
+  logic [ENTRIES-1:0] grant_near;
+  logic [ENTRIES-1:0] grant_far;
+
+  assign column_first = (write_first | {ENTRIES{scan_en}}) & ~write_second;
+  assign column_hold  = valid & ~{ENTRIES{scan_en}};
+  assign producer     = valid & broadcast;
+
+  for (genvar j = 0; j < ENTRIES; j++) begin : g_grant
+    assign grant_near[j] = grant[j] & shadow[2*j];
+    assign grant_far[j]  = grant[j] & shadow[2*j+1];
+  end
+
+  // WRITTEN SLOTS AGAINST EACH OTHER
+  // A producer and its consumer can arrive in one write, in either slot order.
+  logic [1:0] first_on_first;
+  logic [1:0] first_on_second;
+  logic [1:0] second_on_first;
+  logic [1:0] second_on_second;
+
+  for (genvar s = 0; s < 2; s++) begin : g_cross
+    assign first_on_first[s]   = first_broadcast & (first_source[s*TAG_W +: TAG_W] == first_dest);
+    assign first_on_second[s]  = second_broadcast & (first_source[s*TAG_W +: TAG_W] == second_dest);
+    assign second_on_first[s]  = first_broadcast & (second_source[s*TAG_W +: TAG_W] == first_dest);
+    assign second_on_second[s] = second_broadcast & (second_source[s*TAG_W +: TAG_W] == second_dest);
+  end
+
+  // ROWS OF THE WRITTEN ENTRIES
+  // Shared by every entry that a slot may write. A column loaded in the same cycle takes the
+  // other written micro-op, or the slot's own destination.
+  logic [1:0][ENTRIES-1:0] first_row;
+  logic [1:0][ENTRIES-1:0] second_row;
+
+  for (genvar s = 0; s < 2; s++) begin : g_row
+    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
+      always_comb begin
+        if (write_second[j]) begin
+          first_row[s][j]  = first_on_second[s];
+          second_row[s][j] = second_on_second[s];
+        end else if (column_first[j]) begin
+          first_row[s][j]  = first_on_first[s];
+          second_row[s][j] = second_on_first[s];
+        end else begin
+          first_row[s][j]  = producer[j] & first_entry_match[s*ENTRIES+j];
+          second_row[s][j] = producer[j] & second_entry_match[s*ENTRIES+j];
+        end
+      end
+    end
+  end
+
+  // PRODUCER MASKS
+  // For every pair of allocated entries i and j, bit j of source s of entry i is set exactly
+  // when entry j broadcasts and its destination equals that source, whatever the valid bits
+  // of the tags. A write of i loads its row, a new destination of j loads column j of every
+  // row, and column j is cleared while j is free, so no bit names a later occupant. Broadcast
+  // is fixed while j is allocated, so it is taken in at the load. The row of a free entry is
+  // cleared too, because its wakeup reaches only state that the entry's write loads again, and
+  // a written entry, which is free, then takes its row load alone. The flops have no reset
+  // because a bit is only read behind the grant of its entry, and a granted entry is allocated.
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
+    for (genvar s = 0; s < 2; s++) begin : g_source
+      logic               names_first;    // source names the first slot's destination
+      logic               names_second;
+      logic [ENTRIES-1:0] mask;
+
+      assign names_first  = valid[i] & first_broadcast & (source[i*2*TAG_W+s*TAG_W +: TAG_W] == first_dest);
+      assign names_second = valid[i] & second_broadcast & (source[i*2*TAG_W+s*TAG_W +: TAG_W] == second_dest);
+
+      // Row load, column load and hold are exclusive, so each bit's next state is one AND-OR.
+      always_ff @(posedge clk) begin
+        for (int j = 0; j < ENTRIES; j++) begin
+          mask[j] <= (write_first[i] & first_row[s][j])
+                   | (write_second[i] & second_row[s][j])
+                   | (write_second[j] & names_second)
+                   | (column_first[j] & names_first)
+                   | (valid[i] & column_hold[j] & mask[j]);
+        end
+      end
+
+      // OWN-BANK WAKEUP
+      // Only AND-OR gates follow the grant. The shadow passed on is the granted entry's
+      // stored load masks, which the grant tag mux would also select.
+      assign own_hit[2*i+s]        = |(mask & grant);
+      assign own_shadow[4*i+2*s]   = |(mask & grant_near);
+      assign own_shadow[4*i+2*s+1] = |(mask & grant_far);
+    end
+  end
+
+endmodule
