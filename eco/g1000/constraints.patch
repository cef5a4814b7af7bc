diff -ruN a/constraints/isq_bank.sdc b/constraints/isq_bank.sdc
--- a/constraints/isq_bank.sdc
+++ b/constraints/isq_bank.sdc
@@ -1,4 +1,19 @@
-# Port budgets in ps from the mean clock arrival, period 1111, setup uncertainty 30.
+# Port budgets in ps from the mean clock arrival, period 1000, setup uncertainty 30. The grade's
+# budgets follow its placed top against the routed bank's views. Each is the budget the bank was
+# laid out with, plus the bank's slack on the group, less the top's slack at the same pins, plus
+# 80 ps left to the top for its tree and routes, which took 40 ps of the 900 MHz final top's
+# slack. A group takes the figure of its member that leaves the top the most. The derivation of
+# the 900 MHz budgets follows.
+#
+#   group       bank slack   top slack   budget before   budget
+#   alloc_uop        -64.1       177.9             567      405
+#   alloc_*          +36.4       227.0             518      407   (alloc_shadow; valid needs 352)
+#   wake_*            +3.2       133.5             468      418   (wake_shadow; tag needs 410)
+#   ld_valid, ld_tag -65.0       108.0             702      609
+#   ld_cancel        +98.5       155.9             702      724
+#   cpl_*            -37.7       109.1             644      577
+#   gnt_*            +21.5       121.4             135      115
+#   free_count       -11.5       124.3             793      737
 # Wires across the top run at about 2 ps/um with repeaters. A crossing between two levels'
 # registers also carries the 100 ps of core-clock skew across the hierarchy.
 #
@@ -26,7 +41,7 @@
 source /opt/signoff/sdc.tcl
 
 # CLOCK
-create_clock -name clk -period 1111 [get_ports clk]
+create_clock -name clk -period 1000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
 set_clock_uncertainty -hold 10 [get_clocks clk]
 
@@ -42,9 +57,9 @@
     set_case_analysis 0 [get_ports scan_en]
 } else {
     # scan_en is static in functional mode and changes only between shift cycles, so its setup is
-    # timed over the 10 ns shift period (nine core cycles) and its hold stays at the launch edge.
-    set_multicycle_path -setup 9 -from [get_ports scan_en]
-    set_multicycle_path -hold 8 -from [get_ports scan_en]
+    # timed over the 10 ns shift period (ten core cycles) and its hold stays at the launch edge.
+    set_multicycle_path -setup 10 -from [get_ports scan_en]
+    set_multicycle_path -hold 9 -from [get_ports scan_en]
 }
 
 # DRIVERS AND LOADS
@@ -58,35 +73,36 @@
 set outside [at_mean_arrival clk]
 
 # DISPATCH BUS
-set_input_delay {*}$outside -max 575 [get_ports {alloc_valid* alloc_port* alloc_ready* alloc_shadow*}]
-set_input_delay {*}$outside -max 630 [get_ports alloc_uop*]
+set_input_delay {*}$outside -max 407 [get_ports {alloc_valid* alloc_port* alloc_ready* alloc_shadow*}]
+set_input_delay {*}$outside -max 405 [get_ports alloc_uop*]
 set_input_delay {*}$outside -min 0 [get_ports alloc_*]
 
 # WAKEUP
-set_input_delay {*}$outside -max 520 [get_ports wake_*]
+set_input_delay {*}$outside -max 418 [get_ports wake_*]
 set_input_delay {*}$outside -min 0 [get_ports wake_*]
 # The final revision's entry write also takes a load shadow from the slot's load-tag match, which
 # then feeds every entry's ready and shadow flops. Flat timing of the routed base strip gave the
 # load tags 111.8 ps to spare at the banks' comparators at SS, so 30 ps of it move into the bank.
-set_input_delay {*}$outside -max 780 [get_ports ld_*]
+set_input_delay {*}$outside -max 609 [get_ports {ld_valid* ld_tag*}]
+set_input_delay {*}$outside -max 724 [get_ports ld_cancel]
 set_input_delay {*}$outside -min 0 [get_ports ld_*]
-set_input_delay {*}$outside -max 715 [get_ports cpl_*]
+set_input_delay {*}$outside -max 577 [get_ports cpl_*]
 set_input_delay {*}$outside -min 0 [get_ports cpl_*]
-set_output_delay {*}$outside -max 150 [get_ports gnt_*]
+set_output_delay {*}$outside -max 115 [get_ports gnt_*]
 set_output_delay {*}$outside -min 0 [get_ports gnt_*]
 
 # ISSUE AND CREDITS
-set_output_delay {*}$outside -max 200 [get_ports iss_*]
+set_output_delay {*}$outside -max 180 [get_ports iss_*]
 set_output_delay {*}$outside -min 0 [get_ports iss_*]
-set_output_delay {*}$outside -max 881 [get_ports free_count*]
+set_output_delay {*}$outside -max 737 [get_ports free_count*]
 set_output_delay {*}$outside -min 0 [get_ports free_count*]
 
 # RESET
-set_input_delay {*}$outside -max 660 [get_ports rst_n]
+set_input_delay {*}$outside -max 594 [get_ports rst_n]
 set_input_delay {*}$outside -min 0 [get_ports rst_n]
 
 # SCAN
-set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in*}]
+set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
 set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
-set_output_delay {*}$outside -max 444 [get_ports scan_out*]
+set_output_delay {*}$outside -max 400 [get_ports scan_out*]
 set_output_delay {*}$outside -min 0 [get_ports scan_out*]
diff -ruN a/constraints/isq_steer.sdc b/constraints/isq_steer.sdc
--- a/constraints/isq_steer.sdc
+++ b/constraints/isq_steer.sdc
@@ -1,4 +1,5 @@
-# Port budgets in ps from the mean clock arrival, period 1111, setup uncertainty 30.
+# Port budgets in ps from the mean clock arrival, period 1000, setup uncertainty 30. Each keeps
+# its share of the 1111 ps period of the 900 MHz block, whose derivation follows, rounded.
 # Wires across the top run at about 2 ps/um with repeaters (570 ps for 255 um of
 # registered grant tag, less 60 ps of clock to output). A crossing between two levels'
 # registers also carries the 100 ps of core-clock skew across the hierarchy.
@@ -18,7 +19,7 @@
 source /opt/signoff/sdc.tcl
 
 # CLOCK
-create_clock -name clk -period 1111 [get_ports clk]
+create_clock -name clk -period 1000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
 set_clock_uncertainty -hold 10 [get_clocks clk]
 
@@ -37,9 +38,9 @@
     set_case_analysis 0 [get_ports scan_en]
 } else {
     # scan_en is static in functional mode and changes only between shift cycles, so its setup is
-    # timed over the 10 ns shift period (nine core cycles) and its hold stays at the launch edge.
-    set_multicycle_path -setup 9 -from [get_ports scan_en]
-    set_multicycle_path -hold 8 -from [get_ports scan_en]
+    # timed over the 10 ns shift period (ten core cycles) and its hold stays at the launch edge.
+    set_multicycle_path -setup 10 -from [get_ports scan_en]
+    set_multicycle_path -hold 9 -from [get_ports scan_en]
 }
 
 # DRIVERS AND LOADS
@@ -53,37 +54,37 @@
 set outside [at_mean_arrival clk]
 
 # DISPATCH
-set_input_delay {*}$outside -max 530 [get_ports {disp_valid* disp_uop*}]
+set_input_delay {*}$outside -max 477 [get_ports {disp_valid* disp_uop*}]
 set_input_delay {*}$outside -min 0 [get_ports {disp_valid* disp_uop*}]
-set_output_delay {*}$outside -max 530 [get_ports disp_ready]
+set_output_delay {*}$outside -max 477 [get_ports disp_ready]
 set_output_delay {*}$outside -min 0 [get_ports disp_ready]
 
 # DISPATCH BUS
-set_output_delay {*}$outside -max 881 [get_ports alloc_*]
+set_output_delay {*}$outside -max 793 [get_ports alloc_*]
 set_output_delay {*}$outside -min 0 [get_ports alloc_*]
 
 # WAKEUP
-set_input_delay {*}$outside -max 830 [get_ports wake_*]
+set_input_delay {*}$outside -max 747 [get_ports wake_*]
 set_input_delay {*}$outside -min 0 [get_ports wake_*]
-set_input_delay {*}$outside -max 855 [get_ports ld_*]
+set_input_delay {*}$outside -max 770 [get_ports ld_*]
 set_input_delay {*}$outside -min 0 [get_ports ld_*]
-set_input_delay {*}$outside -max 745 [get_ports cpl_*]
+set_input_delay {*}$outside -max 671 [get_ports cpl_*]
 set_input_delay {*}$outside -min 0 [get_ports cpl_*]
 
 # CREDITS AND CONTROL
-set_input_delay {*}$outside -max 200 [get_ports credit*]
+set_input_delay {*}$outside -max 180 [get_ports credit*]
 set_input_delay {*}$outside -min 0 [get_ports credit*]
-set_input_delay {*}$outside -max 850 [get_ports {cfg_bank_enable* cfg_steer_mode}]
+set_input_delay {*}$outside -max 765 [get_ports {cfg_bank_enable* cfg_steer_mode}]
 set_input_delay {*}$outside -min 0 [get_ports {cfg_bank_enable* cfg_steer_mode}]
-set_output_delay {*}$outside -max 831 [get_ports {cfg_wbuf_count* cfg_release_count*}]
+set_output_delay {*}$outside -max 748 [get_ports {cfg_wbuf_count* cfg_release_count*}]
 set_output_delay {*}$outside -min 0 [get_ports {cfg_wbuf_count* cfg_release_count*}]
 
 # RESET
-set_input_delay {*}$outside -max 850 [get_ports rst_n]
+set_input_delay {*}$outside -max 765 [get_ports rst_n]
 set_input_delay {*}$outside -min 0 [get_ports rst_n]
 
 # SCAN
-set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in*}]
+set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
 set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
-set_output_delay {*}$outside -max 444 [get_ports scan_out*]
+set_output_delay {*}$outside -max 400 [get_ports scan_out*]
 set_output_delay {*}$outside -min 0 [get_ports scan_out*]
diff -ruN a/constraints/isq_top.sdc b/constraints/isq_top.sdc
--- a/constraints/isq_top.sdc
+++ b/constraints/isq_top.sdc
@@ -1,7 +1,7 @@
 source /opt/signoff/sdc.tcl
 
 # CLOCKS
-create_clock -name clk -period 1111 [get_ports clk]
+create_clock -name clk -period 1000 [get_ports clk]
 create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
 set_clock_uncertainty -setup 30 [all_clocks]
 set_clock_uncertainty -hold 10 [all_clocks]
@@ -18,9 +18,9 @@
     set_case_analysis 0 [get_ports scan_en]
 } else {
     # scan_en is static in functional mode and changes only between shift cycles, so its setup is
-    # timed over the 10 ns shift period (nine core cycles) and its hold stays at the launch edge.
-    set_multicycle_path -setup 9 -from [get_ports scan_en]
-    set_multicycle_path -hold 8 -from [get_ports scan_en]
+    # timed over the 10 ns shift period (ten core cycles) and its hold stays at the launch edge.
+    set_multicycle_path -setup 10 -from [get_ports scan_en]
+    set_multicycle_path -hold 9 -from [get_ports scan_en]
 }
 
 # DRIVERS AND LOADS
@@ -31,19 +31,19 @@
 set config [at_mean_arrival cfg_clk]
 
 # DISPATCH
-set_input_delay {*}$core -max 500 [get_ports {disp_valid* disp_uop*}]
+set_input_delay {*}$core -max 450 [get_ports {disp_valid* disp_uop*}]
 set_input_delay {*}$core -min 0 [get_ports {disp_valid* disp_uop*}]
-set_output_delay {*}$core -max 500 [get_ports disp_ready]
+set_output_delay {*}$core -max 450 [get_ports disp_ready]
 set_output_delay {*}$core -min 0 [get_ports disp_ready]
 
 # WAKEUP
-set_input_delay {*}$core -max 555 [get_ports ld_*]
+set_input_delay {*}$core -max 500 [get_ports ld_*]
 set_input_delay {*}$core -min 0 [get_ports ld_*]
-set_input_delay {*}$core -max 445 [get_ports cpl_*]
+set_input_delay {*}$core -max 400 [get_ports cpl_*]
 set_input_delay {*}$core -min 0 [get_ports cpl_*]
 
 # ISSUE
-set_output_delay {*}$core -max 445 [get_ports iss_*]
+set_output_delay {*}$core -max 400 [get_ports iss_*]
 set_output_delay {*}$core -min 0 [get_ports iss_*]
 
 # REGISTER PORT
@@ -55,9 +55,9 @@
 
 # SCAN
 # Budgeted at 40% of each chain's clock. Chains 0 to 3 shift on clk and chain 4 on cfg_clk.
-set_input_delay {*}$core -max 444 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
+set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
 set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
-set_output_delay {*}$core -max 444 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
+set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
 set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
 set_input_delay {*}$config -max 4000 [get_ports scan_in[4]]
 set_input_delay {*}$config -min 0 [get_ports scan_in[4]]
@@ -67,7 +67,7 @@
 # RESETS
 # rst_n and cfg_rst_n are asynchronous at the pins and reach only their two-flop synchronizers.
 # The bound keeps each within one core-clock period of its synchronizer.
-set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
 # Hold is not checked from an asynchronous pin.
 set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
 
@@ -75,8 +75,8 @@
 # The register port crosses between clk and cfg_clk by a request/acknowledge handshake through
 # two-flop synchronizers, with address, data and read data held stable while the request is up.
 # The bound keeps every held bit within one core-clock period of its synchronized request.
-set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
-set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
 # Hold between the unrelated clocks has no meaning, since their phase is free.
 set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
 set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
diff -ruN a/constraints/isq_top_shift.sdc b/constraints/isq_top_shift.sdc
--- a/constraints/isq_top_shift.sdc
+++ b/constraints/isq_top_shift.sdc
@@ -42,15 +42,15 @@
 
 # RESETS
 # rst_n and cfg_rst_n are asynchronous at the pins and reach only their two-flop synchronizers.
-set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
 # Hold is not checked from an asynchronous pin.
 set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
 
 # CLOCK CROSSINGS
 # The clocks stay unrelated in shift, and the register port's handshake is bounded as in
 # functional mode.
-set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
-set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
 # Hold between the unrelated clocks has no meaning, since their phase is free.
 set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
 set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
