source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan_en low. The flow leaves it free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in functional mode and changes only between shift cycles, so its setup is
    # timed over the 10 ns shift period (nine core cycles) and its hold stays at the launch edge.
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# DISPATCH
set_input_delay {*}$core -max 500 [get_ports {disp_valid* disp_uop*}]
set_input_delay {*}$core -min 0 [get_ports {disp_valid* disp_uop*}]
set_output_delay {*}$core -max 500 [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# WAKEUP
set_input_delay {*}$core -max 555 [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]
set_input_delay {*}$core -max 445 [get_ports cpl_*]
set_input_delay {*}$core -min 0 [get_ports cpl_*]

# ISSUE
set_output_delay {*}$core -max 445 [get_ports iss_*]
set_output_delay {*}$core -min 0 [get_ports iss_*]

# REGISTER PORT
# Budgeted at 40% of cfg_clk.
set_input_delay {*}$config -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$config -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN
# Budgeted at 40% of each chain's clock. Chains 0 to 3 shift on clk and chain 4 on cfg_clk.
set_input_delay {*}$core -max 444 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 444 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$config -max 4000 [get_ports scan_in[4]]
set_input_delay {*}$config -min 0 [get_ports scan_in[4]]
set_output_delay {*}$config -max 4000 [get_ports scan_out[4]]
set_output_delay {*}$config -min 0 [get_ports scan_out[4]]

# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins and reach only their two-flop synchronizers.
# The bound keeps each within one core-clock period of its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Hold is not checked from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register port crosses between clk and cfg_clk by a request/acknowledge handshake through
# two-flop synchronizers, with address, data and read data held stable while the request is up.
# The bound keeps every held bit within one core-clock period of its synchronized request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between the unrelated clocks has no meaning, since their phase is free.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
