source flow/late_common.tcl

# One corner a session, so that every report and figure belongs to that corner alone.
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni $corners} {
    error "FLAT_CORNER must name one of $corners"
}
set corner $::env(FLAT_CORNER)
set level_dir [file dirname $build_dir]
set top_spef $build_dir/${design}_$corner.spef

if {[info exists ::env(FLAT_EXTRACT)]} {
    # TOP PARASITICS
    foreach lef [concat $lef_files $macro_lef_files] {
        read_lef $lef
    }
    read_db $level_dir/$design/9_finish.odb
    set block [ord::get_db_block]

    # The netlist writer renames a net that bears the name of a port it is not on (scan_out[0]
    # becomes net_scan_out_0_), so the extraction is given the same name to match the netlist.
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net eq "NULL" || $net eq [$bterm getNet]} continue
        $net rename net_[regsub -all {\W} [$bterm getName] _]
    }

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $top_spef
} else {
    set report_path $build_dir/$corner.rpt
    set summary_path $build_dir/$corner.txt
    file delete $summary_path $top_spef

    set ::env(FLAT_EXTRACT) 1
    exec [info nameofexecutable] -threads $threads -exit [info script] >& $build_dir/extract_$corner.log
    unset ::env(FLAT_EXTRACT)

    # NETLISTS
    # The partitions come in as their final netlists, so the SRAM is the only macro left.
    set macro_lef_files [list $platform_dir/lef/fakeregfile_32x46.lef]
    set macro_lib_files [list $platform_dir/lib/NLDM/fakeregfile_32x46.lib]
    foreach lef [concat $lef_files $macro_lef_files] {
        read_lef $lef
    }
    foreach lib [corner_lib_files $corner] {
        read_liberty $lib
    }
    foreach level $partition_stack {
        read_verilog $partition_dir/$level/9_finish.v
    }
    read_verilog $level_dir/$design/9_finish.v
    link_design -hier $design

    # Instances of the partitions, whose modules the link numbers from the second copy on.
    set partitions {}
    foreach cell [get_cells *] {
        if {![get_property $cell is_hierarchical]} continue
        set name [get_full_name $cell]
        foreach level $partition_stack {
            if {[get_property $cell ref_name] in [list $level ${level}_$name]} {
                dict set partitions $name $level
            }
        }
    }
    foreach level $partition_stack {
        if {$level ni [dict values $partitions]} {
            error "no instance of $level in $design"
        }
    }

    # PARASITICS
    set spef_log $build_dir/spef_$corner.log
    log_begin $spef_log
    read_spef $top_spef
    dict for {name level} $partitions {
        read_spef -path $name $partition_dir/$level/10_views_$corner.spef
    }
    log_end
    set channel [open $spef_log]
    set misses [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [read $channel]]
    close $channel
    if {[llength $misses]} {
        puts [join [lrange $misses 0 19] \n]
        error "[llength $misses] parasitics warnings, see $spef_log"
    }

    # A driver without parasitics is allowed only where nothing loads it, such as the SRAM
    # read bits that the waiting buffer leaves unused.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {[regexp {Found (\d+) partially} $annotation - count] && $count} {
        error "$count drivers have parasitics only in part:\n$annotation"
    }
    set loaded {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line - name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        error "loaded drivers without parasitics: [join $loaded {, }]"
    }

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_constraints
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            error "[get_name $clock] is not propagated"
        }
    }

    set report [open $report_path w]
    set summary {}
    puts $report "Flat timing of $design at $corner, constraints $sdc_file"
    if {[info exists ::env(SIGNOFF_MODE)]} {
        puts $report "SIGNOFF_MODE is set: scan_en held at 0"
    }

    # SLACK
    foreach {side delay} {setup max hold min} {
        dict set summary ${side}_wns_ps [format %.1f [worst_slack -$delay]]
        dict set summary ${side}_tns_ps [format %.1f [total_negative_slack -$delay]]
        with_output_to_variable text {report_checks -path_delay $delay -format slack_only}
        puts $report "\n[string toupper $side] SLACK BY GROUP\n$text"
        foreach group [sta::path_group_names] {
            set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
            if {![llength $ends]} continue
            set key ${side}_wns_ps_[regsub -all {\W} $group _]
            dict set summary $key [format %.1f [get_property [lindex $ends 0] slack]]
        }
    }

    # WORST ENDPOINTS
    foreach {side delay} {setup max hold min} {
        puts $report "\n[string toupper $side] WORST ENDPOINTS"
        set ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 19] {
            puts $report [format "%9.1f  %s  from %s" [get_property $end slack] \
                [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
        }
    }

    # CROSSING PATHS
    # Hierarchical pins are no points of a path. A partition pin shows as the partition's own
    # net of the same name, which the path's pin inside the partition is on.
    foreach {side delay} {setup max hold min} {
        puts $report "\n[string toupper $side] PATHS ACROSS PARTITION PINS"
        dict for {name level} $partitions {
            set worst {}
            foreach direction {input output} {
                set pins [get_pins -filter "direction == $direction" $name/*]
                set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 3 \
                    -endpoint_path_count 1 -sort_by_slack]
                foreach end $ends {
                    set crossed {}
                    foreach point [get_property $end points] {
                        set pin [get_property $point pin]
                        set net [get_nets -quiet -of_objects $pin]
                        if {![llength $net]} continue
                        set boundary [get_pins -quiet [get_full_name $net]]
                        if {[llength $boundary] && [get_property $boundary is_hierarchical]} {
                            lappend crossed [get_full_name $boundary]
                        }
                    }
                    puts $report [format "%9.1f  %s %s  from %s  to %s  through %s" [get_property $end slack] \
                        $name $direction [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]] [join [lsort -unique $crossed] { }]]
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst ne ""} {
                dict set summary cross_${side}_wns_ps_$name [format %.1f $worst]
            }
        }
    }
    foreach {side delay} {setup max hold min} {
        with_output_to_variable text {
            dict for {name level} $partitions {
                report_checks -path_delay $delay -through [get_pins $name/*] -fields {net fanout}
            }
        }
        puts $report "\nWORST [string toupper $side] PATH ACROSS EACH PARTITION\n$text"
    }

    # CLOCK ARRIVAL SPREAD
    # Every rising-edge register of clk in every level, the SRAMs included, by its early and its
    # late arrival.
    set arrivals {}
    set macro_pins {}
    # A spare flop whose data input is still tied takes part in no functional path, so its arrival
    # is reported apart and not held to the skew target. A spare that a change has taken counts.
    set idle_spares {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
            set data [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == D"]]
            set drivers [get_pins -quiet -of_objects $data -filter "direction == output"]
            if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
                lappend idle_spares [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
                continue
            }
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at $name"
        }
        set level top
        if {[dict exists $partitions [lindex [split $name /] 0]]} {
            set level [lindex [split $name /] 0]
        }
        dict lappend arrivals $level [list $name $early $late]
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macro_pins [list $name $early $late]
        }
    }
    if {[llength [all_registers -fall_clock clk -edge_triggered]]} {
        error "falling-edge registers of clk are not counted in the spread"
    }
    puts $report "\nCLK ARRIVAL AT REGISTER CLOCK PINS (ps)"
    puts $report [format "%-10s %6s %8s %8s %8s %8s" level pins early_min early_max late_min late_max]
    set all {}
    dict for {level pins} $arrivals {
        set early [lmap entry $pins {lindex $entry 1}]
        set late [lmap entry $pins {lindex $entry 2}]
        puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $level [llength $pins] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        lappend all {*}$pins
    }
    foreach entry $macro_pins {
        puts $report [format "SRAM %s early %.1f late %.1f" {*}$entry]
    }
    if {[llength $idle_spares]} {
        set early [lmap entry $idle_spares {lindex $entry 1}]
        set late [lmap entry $idle_spares {lindex $entry 2}]
        puts $report [format "idle spare flops, not counted: %d pins, early %.1f to %.1f, late %.1f to %.1f" \
            [llength $idle_spares] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
    dict set summary idle_spare_pins [llength $idle_spares]
    foreach {side index} {early 1 late 2} {
        set sorted [lsort -real -index $index $all]
        lassign [lindex $sorted 0] first
        lassign [lindex $sorted end] last
        set spread [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]
        puts $report [format "%s spread %.1f ps, from %s to %s" $side $spread $first $last]
        dict set summary skew_spread_${side}_ps [format %.1f $spread]
    }
    dict set summary skew_spread_ps [format %.1f [expr {max([dict get $summary skew_spread_early_ps], \
        [dict get $summary skew_spread_late_ps])}]]
    dict set summary clk_register_pins [llength $all]

    # REGISTER PAIR SKEW
    # The skew target covers the sinks of clk, which are the register and SRAM clock pins. Any
    # launch-capture pair of them differs by at most the latest late arrival less the earliest
    # early arrival, with no credit for the common path, at setup and at hold alike.
    set latest [tcl::mathfunc::max {*}[lmap entry $all {lindex $entry 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $all {lindex $entry 1}]]
    dict set summary skew_pair_register_ps [format %.1f [expr {$latest - $earliest}]]

    # CLOCK-GATE PAIRS
    # report_clock_skew also counts a clock gate's clock pin as a capture point of its enable
    # path. The gate sits at the root of its subtree, so that pin is earlier than the registers
    # below it by the depth of the subtree. Its enable is held by the clock-gating check in the
    # slack, so these figures are reported and not held to the skew target.
    with_output_to_variable latency {report_clock_latency -clock clk -digits 2}
    puts $report "\nCLK LATENCY\n$latency"
    foreach side {setup hold} {
        with_output_to_variable text {report_clock_skew -$side -clock clk -digits 2}
        puts $report "\nCLK SKEW AT $side\n$text"
        set terms {}
        foreach {- value term} [regexp -all -inline -line {^\s*(-?[0-9.]+) (source latency|target latency|CRPR|clock uncertainty|\w+ skew)} $text] {
            dict set terms $term $value
        }
        foreach term [list {source latency} {target latency} CRPR {clock uncertainty} "$side skew"] {
            if {![dict exists $terms $term]} {
                error "report_clock_skew gave no $term at $side"
            }
        }
        set pair [expr {[dict get $terms "$side skew"] - [dict get $terms {clock uncertainty}]}]
        dict set summary skew_gate_pair_${side}_ps [format %.1f [expr {abs($pair)}]]
    }

    # SUMMARY
    puts $report "\nSUMMARY"
    dict for {key value} $summary {
        puts $report "$key $value"
    }
    close $report
    set channel [open $summary_path.new w]
    dict for {key value} $summary {
        puts $channel "$key $value"
    }
    close $channel
    file rename -force $summary_path.new $summary_path
    puts [exec cat $summary_path]
}
