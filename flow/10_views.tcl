source flow/late_common.tcl

# Each corner's timing view is written in a session of its own: with several corners loaded,
# every view would get the slow corner's clock to output.
if {!$write_block_views} {
    puts "$design is read by no other level, so it gets no block views"
} elseif {![info exists ::env(VIEW_CORNER)]} {
    # VIEW CONSTRAINTS
    # The block's constraints without their driving cells, which the timing model would count
    # into every arc.
    set channel [open $sdc_file]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $build_dir/10_views.sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $channel

    # ABSTRACT
    # A LEF file's name becomes its library's, and the top reads every partition's, so each
    # abstract carries its level's name.
    foreach lef [concat $lef_files $macro_lef_files] {
        read_lef $lef
    }
    read_db $build_dir/9_finish.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/10_views_$design.lef

    # CORNERS
    foreach corner $corners {
        set ::env(VIEW_CORNER) $corner
        exec [info nameofexecutable] -threads $threads -exit [info script] >& $build_dir/10_views_$corner.log
        puts "wrote the $corner views, see $build_dir/10_views_$corner.log"
    }
    unset ::env(VIEW_CORNER)
} else {
    set corner $::env(VIEW_CORNER)
    foreach lef [concat $lef_files $macro_lef_files] {
        read_lef $lef
    }
    foreach lib [corner_lib_files $corner] {
        read_liberty $lib
    }
    read_db $build_dir/9_finish.odb

    # PARASITICS
    # ASAP7 has one set of extraction rules, so every corner's SPEF holds the same values.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/10_views_$corner.spef
    read_spef $build_dir/10_views_$corner.spef

    # TIMING MODEL
    set ::clock_tree_built 1
    set sdc_file $build_dir/10_views.sdc
    read_constraints
    write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/10_views_$corner.lib
}
