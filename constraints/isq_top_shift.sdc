source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# CORE PORTS
# Every port is budgeted at 40% of its 100 MHz shift clock.
set core_inputs [get_ports {disp_valid* disp_uop* ld_* cpl_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {disp_ready iss_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT AND CHAIN 4
set config_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[4]}]
set config_outputs [get_ports {reg_ack reg_rdata* scan_out[4]}]
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins and reach only their two-flop synchronizers.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Hold is not checked from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The clocks stay unrelated in shift, and the register port's handshake is bounded as in
# functional mode.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between the unrelated clocks has no meaning, since their phase is free.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
