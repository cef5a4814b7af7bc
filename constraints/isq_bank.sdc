# Port budgets in ps from the mean clock arrival, period 1111, setup uncertainty 30.
# Wires across the top run at about 2 ps/um with repeaters. A crossing between two levels'
# registers also carries the 100 ps of core-clock skew across the hierarchy.
#
# The dispatch bus, wakeup, load and completion budgets follow the routed top at SS: the
# latest arrival at a bank pin less that bank's mean register clock (its clock pin plus 155 ps
# inside), with some margin. The top's own registers have their mean clock at 265.5 ps, and
# bank 3's clock pin is at 123.7 ps, so bank 3's registers are 13.2 ps later.
#
#   alloc_uop   219.5 steer register and output + 418.1 top wire, at bank 3
#               - 13.2 clock = 624.4, + 5.6                                          630
#   alloc_*     188.8 steer register and output + 329.1 top wire, at bank 3
#               - 13.2 clock = 504.7 (alloc_port), + 70.3                            575
#   wake_*      143.5 wakeup register + 339.9 top wire, at bank 3
#               - 13.2 clock = 470.2, + 49.8                                         520
#   ld_*        555 at the top + 25.1 driver + 208.5 port buffer and west channel,
#               at bank 3 - 13.2 clock = 775.4, + 34.6                               810
#   cpl_*       445 at the top + 22.8 driver + 234.5 port buffer and east channel,
#               at bank 3 - 13.2 clock = 689.1, + 25.9                               715
#   rst_n       60 reset register + 250 um + 100 skew                                660
#   gnt_*       20 wire to the wakeup register south + 30 setup + 100 skew           150 out
#   iss_*       40 um to the issue staging register + 30 setup + 100 skew            200 out
#   free_count  register output, the bank keeps 200 of 1081                          881 out
#   scan_*      40% of the period                                                    444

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

# DISPATCH BUS
set_input_delay {*}$outside -max 575 [get_ports {alloc_valid* alloc_port* alloc_ready* alloc_shadow*}]
set_input_delay {*}$outside -max 630 [get_ports alloc_uop*]
set_input_delay {*}$outside -min 0 [get_ports alloc_*]

# WAKEUP
set_input_delay {*}$outside -max 520 [get_ports wake_*]
set_input_delay {*}$outside -min 0 [get_ports wake_*]
set_input_delay {*}$outside -max 810 [get_ports ld_*]
set_input_delay {*}$outside -min 0 [get_ports ld_*]
set_input_delay {*}$outside -max 715 [get_ports cpl_*]
set_input_delay {*}$outside -min 0 [get_ports cpl_*]
set_output_delay {*}$outside -max 150 [get_ports gnt_*]
set_output_delay {*}$outside -min 0 [get_ports gnt_*]

# ISSUE AND CREDITS
set_output_delay {*}$outside -max 200 [get_ports iss_*]
set_output_delay {*}$outside -min 0 [get_ports iss_*]
set_output_delay {*}$outside -max 881 [get_ports free_count*]
set_output_delay {*}$outside -min 0 [get_ports free_count*]

# RESET
set_input_delay {*}$outside -max 660 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
