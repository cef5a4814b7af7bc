source flow/common.tcl

# CORNERS
# The SRAM has a typical view only, so it serves every corner. A partition brings its own view
# of each corner once its views are written, and its slow view until then.
set corners {SS TT FF}
set slow_corner SS
set fast_corner FF

# The platform's release of each group; SIMPLE_RVT_FF also comes in a later one.
set lib_releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}

proc corner_lib_files {corner} {
    set files {}
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $::lib_releases {
            lappend files {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib*]
        }
    }
    foreach lib $::macro_lib_files {
        set view [file dirname $lib]/10_views_$corner.lib
        if {[file exists $view]} {
            lappend files $view
        } else {
            if {$corner ne $::slow_corner && [file tail [file dirname $lib]] in $::partition_stack} {
                puts "WARNING: no $corner view of [file tail [file dirname $lib]], its slow view stands in"
            }
            lappend files $lib
        }
    }
    return $files
}

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach lef [concat $::lef_files $::macro_lef_files] {
        read_lef $lef
    }
    foreach corner $::corners {
        foreach lib [corner_lib_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The constraints source the platform's wire values, which would replace the extraction rules,
# so the rules are set again after each read. Estimates then foretell extraction.
proc read_late_constraints {} {
    read_constraints
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# After the tree the constraints are read with propagated clocks, so that port budgets count
# from the registers' mean clock arrival. They are read again once the wires are estimated.
proc open_late_stage {stage estimate} {
    read_corner_libraries
    read_db $::build_dir/$stage.odb
    router_settings
    set ::clock_tree_built 1
    read_late_constraints
    set_layers
    estimate_parasitics -$estimate
    read_late_constraints
}

# REPAIR
# Hold is repaired at every corner with some margin, since a partition reads 4 to 6 ps worse
# inside the top than alone.
set hold_margin 15

# The specification allows SLVT on at most a quarter of the cells, and repair spends it freely.
# Where it ends above the share, the SLVT cells with the most setup slack on any pin go back to
# LVT, which has the same footprint. A register counts by its data pins too, whose setup time
# grows with the swap.
set slvt_max_pct 25.0

proc core_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set inst
    }
}

proc limit_slvt {} {
    set cells [core_cells]
    set slvt [lmap inst $cells {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        set inst
    }]
    set excess [expr {[llength $slvt] - int(floor($::slvt_max_pct / 100.0 * [llength $cells]))}]
    if {$excess <= 0} {
        return 0
    }
    set ranked {}
    foreach inst $slvt {
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $inst $slack]
    }
    set db [ord::get_db]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        if {$swapped == $excess} break
        lassign $entry inst slack
        set twin [$db findMaster [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    puts [format "SLVT share held to %.0f%%: %d cells back to LVT, the last with %.1f ps of setup slack" \
        $::slvt_max_pct $swapped $slack]
    return $swapped
}

# Setup repair within the SLVT share. Paths that the swaps slowed are repaired again without
# SLVT cells.
proc repair_setup {} {
    repair_timing -setup -setup_margin $::setup_margin
    if {[limit_slvt]} {
        set_dont_use *_ASAP7_75t_SL
        repair_timing -setup -setup_margin $::setup_margin
        reset_dont_use
        set_dont_use $::dont_use_cells
    }
}

# CLOCKS
# Clock sources are the SDC's clocks on ports.
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_name $source]
        }
    }
    return [lsort -unique $ports]
}

# Each register clock pin with its worst slew at one corner.
proc clock_pin_slews {corner} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
        set worst 0.0
        foreach {- rise fall} [regexp -all -inline {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text] {
            set worst [expr {max($worst, $rise, $fall)}]
        }
        lappend slews [list [get_full_name $pin] $worst]
    }
    return $slews
}

# REPORTS
# Slack at each corner into the stage report, and the worst paths into their own files.
proc report_corners {stage {extra {}}} {
    set path $::build_dir/$stage.rpt
    set report [open $path w]
    foreach corner $::corners {
        puts $report [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
        puts $report [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $report [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
        puts $report [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    lassign [utilization] cell_area core_area percent
    puts $report [format "utilization_pct %.2f" $percent]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    set cells [core_cells]
    set slvt [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
    puts $report "cells [llength $cells]"
    puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max([llength $cells], 1)}]]
    foreach {key value} $extra {
        puts $report "$key $value"
    }
    close $report
    puts [exec cat $path]
    report_checks -path_delay max -corner $::slow_corner -group_path_count 10 -format end > $::build_dir/${stage}_setup.rpt
    report_checks -path_delay max -corner $::slow_corner -fields {slew cap input_pins fanout} >> $::build_dir/${stage}_setup.rpt
    report_checks -path_delay min -corner $::fast_corner -group_path_count 10 -format end > $::build_dir/${stage}_hold.rpt
    report_checks -path_delay min -corner $::fast_corner -fields {slew cap input_pins fanout} >> $::build_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/${stage}_limits.rpt
}

# Insertion delay, skew and the slowest clock pin of each corner.
proc report_clocks {stage} {
    set path $::build_dir/${stage}_clocks.rpt
    set report [open $path w]
    foreach corner $::corners {
        with_output_to_variable latency {report_clock_latency -corner $corner}
        with_output_to_variable skew {report_clock_skew -corner $corner}
        puts $report "$corner\n$latency\n$skew"
        set slews [lsort -real -decreasing -index 1 [clock_pin_slews $corner]]
        lassign [lindex $slews 0] pin slew
        puts $report [format "clock_pin_slew_ps_%s %.1f at %s" $corner $slew $pin]
    }
    close $report
    puts [exec cat $path]
}

# FINISHED VIEWS
# The stage's database, netlists and GDS. The plain netlist leaves out taps and fillers, which
# have no logic; the one with supplies keeps them. Cells come from the platform's layouts of
# every flavour, and partitions from their own merged GDS. The SRAM has no layout in the
# platform, so its cells stay empty as black boxes. Pins stay on the technology's pin datatype,
# which the net trace of the ASAP7 checks reads as metal.
proc write_finish {stage} {
    save_stage $stage
    set physical_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master] && ![string match TAPCELL* $master]} continue
        set master
    }]]
    write_verilog -remove_cells $physical_cells $::build_dir/$stage.v
    write_verilog -include_pwr_gnd $::build_dir/${stage}_pg.v

    set gds_files [glob $::platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
    foreach partition $::partition_stack {
        lappend gds_files $::partition_dir/$partition/9_finish.gds
    }
    set python python3
    if {[info exists ::env(PYTHON_EXE)]} {
        set python $::env(PYTHON_EXE)
    }
    puts [exec $python flow/gds_merge.py --def $::build_dir/$stage.def --lyt $::platform_dir/KLayout/asap7.lyt \
        --lef {*}[lmap lef [concat $::lef_files $::macro_lef_files] {file normalize $lef}] --gds {*}$gds_files \
        --allow-empty {fakeregfile_.*} --top $::design --out $::build_dir/$stage.gds 2>@1]
}
