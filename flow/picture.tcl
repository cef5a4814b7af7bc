source flow/common.tcl

set stage 5_place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}

foreach lef [concat $lef_files $macro_lef_files] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# The supply straps would hide the cells at this size, so this session drops them.
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}

# The longer side of the picture is 600 pixels.
set die [[ord::get_db_block] getDieArea]
set longer [expr {double(max([$die dx], [$die dy])) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$longer / 600}] $build_dir/$design.png
