# Port budgets in ps from the mean clock arrival, period 1111, setup uncertainty 30.
# Wires across the top run at about 2 ps/um with repeaters (570 ps for 255 um of
# registered grant tag, less 60 ps of clock to output). A crossing between two levels'
# registers also carries the 100 ps of core-clock skew across the hierarchy.
#
#   disp_*             500 at the top + 30 port buffer and north channel          530
#   disp_ready         500 at the top + 30 port buffer and north channel          530 out
#   alloc_*            register outputs, the steer keeps 200 of 1081              881 out
#   wake_*             60 + 335 um from bank 3's wakeup register + 100 skew       830
#   ld_*               555 at the top + 300 port buffer and 150 um north          855
#   cpl_*              445 at the top + 300 port buffer and 150 um north          745
#   credit             60 counter just south of the steer + 40 wire + 100 skew    200
#   cfg_* in           60 + 345 um from the register port + 100 skew              850
#   cfg_* out          register outputs, the steer keeps 250 of 1081              831 out
#   rst_n              60 reset register + 345 um + 100 skew                      850
#   scan_*             40% of the period                                          444

source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it is derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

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
# Timing views are written with VIEW_SDC set and without the drivers, since the top counts its
# own buffers and a driver at the clock port would enter every arc of the view.
if {![info exists ::env(VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# DISPATCH
set_input_delay {*}$outside -max 530 [get_ports {disp_valid* disp_uop*}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid* disp_uop*}]
set_output_delay {*}$outside -max 530 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# DISPATCH BUS
set_output_delay {*}$outside -max 881 [get_ports alloc_*]
set_output_delay {*}$outside -min 0 [get_ports alloc_*]

# WAKEUP
set_input_delay {*}$outside -max 830 [get_ports wake_*]
set_input_delay {*}$outside -min 0 [get_ports wake_*]
set_input_delay {*}$outside -max 855 [get_ports ld_*]
set_input_delay {*}$outside -min 0 [get_ports ld_*]
set_input_delay {*}$outside -max 745 [get_ports cpl_*]
set_input_delay {*}$outside -min 0 [get_ports cpl_*]

# CREDITS AND CONTROL
set_input_delay {*}$outside -max 200 [get_ports credit*]
set_input_delay {*}$outside -min 0 [get_ports credit*]
set_input_delay {*}$outside -max 850 [get_ports {cfg_bank_enable* cfg_steer_mode}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_bank_enable* cfg_steer_mode}]
set_output_delay {*}$outside -max 831 [get_ports {cfg_wbuf_count* cfg_release_count*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_wbuf_count* cfg_release_count*}]

# RESET
set_input_delay {*}$outside -max 850 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
