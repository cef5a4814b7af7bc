source flow/late_common.tcl
open_late_stage 8_vt placement

set block [ord::get_db_block]

# FILL
# Plain fillers only: the decap cells carry M1 shapes that can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_finish 9_finish
