diff -ruN a/rtl/isq_regport_cfg.sv b/rtl/isq_regport_cfg.sv
--- a/rtl/isq_regport_cfg.sv
+++ b/rtl/isq_regport_cfg.sv
@@ -73,12 +73,14 @@
   // access starts only when the core is out of reset and the previous acknowledge has fallen.
   assign start_access = ~reg_ack & ~access_req & reg_req & core_register & ~core_in_reset & ~core_ack;
 
+  // A reset of this side clears MODE only while the core is in reset too. The core runs on
+  // through a reset of this side alone, with the load-store unit still in the mode that MODE set.
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       access_req <= 1'b0;
       reg_ack    <= 1'b0;
       reg_rdata  <= '0;
-      spec_off   <= 1'b0;
+      spec_off   <= spec_off & ~core_in_reset;
     end else if (reg_ack) begin
       if (!reg_req) begin
         reg_ack <= 1'b0;
