source flow/late_common.tcl

# The worst setup path to each endpoint at the slow corner, in one stage's database (PATHS_STAGE),
# with wires estimated from placement or global routes (PATHS_ESTIMATE) or extracted once routed.
# Each row names the slack, start and end pins, and the cells and wire length on the way.
set stage $::env(PATHS_STAGE)
set estimate placement
if {[info exists ::env(PATHS_ESTIMATE)]} {
    set estimate $::env(PATHS_ESTIMATE)
}
set ::env(SIGNOFF_MODE) func

# Before the tree the clocks are ideal and only the slow corner is read, as in placement.
if {[regexp {^[1-5]_} $stage]} {
    read_libraries
    read_db $build_dir/$stage.odb
    router_settings
    read_constraints
    set_layers
    estimate_parasitics -placement
    set slow_corner [sta::cmd_corner]
} elseif {$estimate eq "extract"} {
    read_corner_libraries
    read_db $build_dir/$stage.odb
    router_settings
    set clock_tree_built 1
    read_late_constraints
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/paths_$stage.spef
    read_spef $build_dir/paths_$stage.spef
    read_late_constraints
} else {
    open_late_stage $stage $estimate
}

# REGISTER GROUPS
proc registers_named {pattern} {
    set found {}
    foreach cell [all_registers] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc partition_pins {pattern} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        set name [get_full_name $pin]
        if {[regexp $pattern $name]} {
            lappend found $pin
        }
    }
    return $found
}

# CLASSES
# label, then the arguments of find_timing_paths that select the class
switch $design {
    isq_bank {
        set entry_state [registers_named {^(g_entry\[\d+\]\.u_entry\.(ready|load_mask|issued|valid)|u_age|u_producer)}]
        set classes [list \
            "loop" [list -from $entry_state -to $entry_state] \
            "loop from the cancel" [list -from [registers_named {^cancel_q}] -to $entry_state] \
            "load-tag match" [list -from [get_ports {ld_* cpl_*}]] \
            "dispatch bus" [list -from [get_ports alloc_*]] \
            "cross-bank wakeup in" [list -from [get_ports wake_*]] \
            "grant out" [list -to [get_ports gnt_*]] \
            "issue staging" [list -to [concat [get_ports {iss_* free_count*}] [registers_named {^(issue[01]|iss_|free_count)}]]] \
        ]
    }
    isq_steer {
        set sram [registers_named {fakeregfile|u_ram}]
        set scoreboard [registers_named {^u_scoreboard}]
        set classes [list \
            "SRAM read" [list -from $sram] \
            "SRAM write" [list -to $sram] \
            "scoreboard" [list -to $scoreboard] \
            "scoreboard read" [list -from $scoreboard] \
            "dispatch in" [list -from [get_ports disp_*]] \
            "dispatch bus out" [list -to [get_ports alloc_*]] \
            "cross-bank wakeup in" [list -from [get_ports wake_*]] \
            "load-tag match" [list -from [get_ports {ld_* cpl_*}]] \
            "register port" [list -from [get_ports cfg_*]] \
            "steer pipeline" [list -from [all_registers] -to [all_registers]] \
        ]
    }
    isq_top {
        set classes [list \
            "cross-bank wakeup" [list -to [partition_pins {^u_(bank\d|steer)/wake_}]] \
            "grant in" [list -from [partition_pins {^u_bank\d/gnt_}]] \
            "dispatch bus" [list -to [partition_pins {^u_bank\d/alloc_}]] \
            "dispatch in" [list -from [get_ports disp_*]] \
            "issue staging" [list -from [partition_pins {^u_bank\d/iss_}]] \
            "load-tag match" [list -from [get_ports {ld_* cpl_*}]] \
            "register port" [list -from [registers_named {^u_regport}]] \
            "credits" [list -from [partition_pins {^u_bank\d/free_count}]] \
        ]
    }
    default {
        error "no path classes for $design"
    }
}

# WORST PATH OF EACH CLASS
file delete $build_dir/paths_${stage}_detail.rpt
set out [open $build_dir/paths_$stage.rpt w]
puts $out [format "%-10s %-22s %9s %6s  %s" level class slack_ps cells "start -> end"]
foreach {label arguments} $classes {
    set ends [find_timing_paths {*}$arguments -path_delay max -corner $slow_corner -group_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || abs([get_property $end slack]) > 1e20} {
        puts $out [format "%-10s %-22s %9s" $design $label none]
        continue
    }
    set cells 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
        }
    }
    puts $out [format "%-10s %-22s %9.1f %6d  %s -> %s" $design $label [get_property $end slack] $cells \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks {*}$arguments -path_delay max -corner $slow_corner -fields {fanout cap slew} >> $build_dir/paths_${stage}_detail.rpt
}
close $out
puts [exec cat $build_dir/paths_$stage.rpt]
