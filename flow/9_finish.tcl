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

save_stage 9_finish

# NETLISTS
# The plain netlist leaves out taps and fillers, which have no logic; the one with supplies keeps them.
set physical_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match TAPCELL* $master]} continue
    set master
}]]
write_verilog -remove_cells $physical_cells $build_dir/9_finish.v
write_verilog -include_pwr_gnd $build_dir/9_finish_pg.v

# GDS
# Cells come from the platform's layouts of every flavour, and partitions from their own merged
# GDS. The SRAM has no layout in the platform, so its cells stay empty as black boxes. Pins stay
# on the technology's pin datatype, which the net trace of the ASAP7 checks reads as metal.
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
foreach partition $partition_stack {
    lappend gds_files [file dirname $build_dir]/$partition/9_finish.gds
}
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
puts [exec $python flow/gds_merge.py --def $build_dir/9_finish.def --lyt $platform_dir/KLayout/asap7.lyt \
    --lef {*}[lmap lef [concat $lef_files $macro_lef_files] {file normalize $lef}] --gds {*}$gds_files \
    --allow-empty {fakeregfile_.*} --top $design --out $build_dir/9_finish.gds 2>@1]
