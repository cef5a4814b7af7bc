source flow/common.tcl

# The new netlist is laid on the base floorplan. Outline, rows, tracks, pins, macro and
# partition places and keep-outs come from the base floorplan DEF, and its taps, supply pins
# and grid are copied into the new database, so nothing of the floorplan is computed again.
set base_def $::env(BASE_DIR)/1_floorplan.def

if {![info exists ::env(ECO_MERGED)]} {
    # NETLIST ON THE BASE FLOORPLAN
    puts [exec python3 flow/eco/merge_def.py floorplan --base $base_def --tap $tap_cell \
        --out $build_dir/1_floorplan_base.def]
    read_libraries
    read_verilog $build_dir/synth/$design.v
    link_design $design
    read_def -floorplan_initialize $build_dir/1_floorplan_base.def
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no place in the base floorplan"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] has no place in the base floorplan"
        }
    }
    write_def $build_dir/1_floorplan_netlist.def

    # TAPS, SUPPLY PINS AND GRID
    puts [exec python3 flow/eco/merge_def.py merge --base $base_def --netlist $build_dir/1_floorplan_netlist.def \
        --tap $tap_cell --out $build_dir/1_floorplan_merged.def]
    set ::env(ECO_MERGED) 1
    exec [info nameofexecutable] -threads $threads -exit [info script] >@ stdout 2>@ stderr
} else {
    read_libraries
    read_def $build_dir/1_floorplan_merged.def
    router_settings
    read_constraints
    set_layers

    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect

    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning
    }
    puts "utilization [utilization]"
    save_stage 1_floorplan
}
