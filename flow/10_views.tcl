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

    # The top's drop analysis draws a block's current at the middle of each of its supply pin
    # shapes, so a strap across the whole block would take it all at one point. The partition's
    # current reaches its supply straps through the straps below them, so each supply pin is cut
    # into one shape for each of their pitches. The finished database keeps its straps whole.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {layer width pitch offset} $straps {
        if {$layer ne $supply_pin_layer} {
            set tap_pitch [expr {round($pitch * $dbu)}]
        }
    }
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        foreach bpin [$bterm getBPins] {
            set pieces {}
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {[$layer getName] ne $supply_pin_layer || max($x2 - $x1, $y2 - $y1) <= 2 * $tap_pitch} {
                    lappend pieces [list $layer $x1 $y1 $x2 $y2]
                    continue
                }
                set along_x [expr {$x2 - $x1 > $y2 - $y1}]
                set length [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
                set count [expr {$length / $tap_pitch}]
                for {set piece 0} {$piece < $count} {incr piece} {
                    set from [expr {$piece * $length / $count}]
                    set to [expr {($piece + 1) * $length / $count}]
                    if {$along_x} {
                        lappend pieces [list $layer [expr {$x1 + $from}] $y1 [expr {$x1 + $to}] $y2]
                    } else {
                        lappend pieces [list $layer $x1 [expr {$y1 + $from}] $x2 [expr {$y1 + $to}]]
                    }
                }
            }
            odb::dbBPin_destroy $bpin
            foreach piece $pieces {
                set new_pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $new_pin {*}$piece
                $new_pin setPlacementStatus FIRM
            }
        }
    }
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
