source flow/late_common.tcl

# The paths that the metal-only change alters, timed on one finished top (PATHS_DB) in one mode
# (PATHS_MODE, func or shift) at the slow and fast corners, with the extracted wires. Rows are
# appended to PATHS_OUT. The spares that the change takes come from the m1 map, so the final
# top is timed on the same pins before the change.
set database $::env(PATHS_DB)
set mode $::env(PATHS_MODE)
if {$mode eq "func"} {
    set ::env(SIGNOFF_MODE) func
} elseif {$mode eq "shift"} {
    set sdc_file [regsub {\.sdc$} $sdc_file _shift.sdc]
} else {
    error "PATHS_MODE must be func or shift"
}

read_corner_libraries
read_db $database
router_settings
set clock_tree_built 1
read_late_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/paths_$mode.spef
write_spef $spef
read_spef $spef
read_late_constraints

set map $build_dir/m1_eco_map.rpt
if {![file exists $map]} {
    error "no map of the change in $map"
}
set spares [dict create]
set channel [open $map]
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[regexp {^(\S+)\s+\S+\s+(spare_\S+)\s} $line - function inst]} {
        dict set spares $function $inst
    }
}
close $channel
foreach function {spec_off_q spec_off_sync1_q spec_off_sync2_q ld_cancel_kept} {
    if {![dict exists $spares $function]} {
        error "the map in $map names no spare for $function"
    }
}

# GROUPS
# label, arguments of find_timing_paths
set rdata0 [get_pins -of_objects [get_cells {u_regport_cfg.reg_rdata\[0\]*}] -filter "direction == input && name == D"]
set groups [list \
    "ld_cancel to its loads" [list -from [get_ports ld_cancel]] \
    "register port to read data bit 0" [list -to $rdata0] \
    "MODE register" [list -to [get_pins [dict get $spares spec_off_q]/D]] \
    "MODE to synchronizer" [list -to [get_pins [dict get $spares spec_off_sync1_q]/D]] \
    "synchronizer stages" [list -to [get_pins [dict get $spares spec_off_sync2_q]/D]] \
    "synchronizer through the gate" [list -from [get_pins [dict get $spares spec_off_sync2_q]/CLK]] \
]

set top [file tail [file dirname [file dirname $database]]]
set out [open $::env(PATHS_OUT) a]
foreach {label arguments} $groups {
    foreach corner [list $slow_corner $fast_corner] {
        set row [list $label $mode $corner]
        foreach delay {max min} {
            set path [lindex [find_timing_paths {*}$arguments -path_delay $delay -corner $corner] 0]
            if {$path eq "" || [get_property $path slack] eq "INF" || abs([get_property $path slack]) > 1e20} {
                lappend row none
            } else {
                lappend row [format %.1f [get_property $path slack]]
            }
        }
        puts $out [format "%-6s %-34s %-6s %-3s setup %-8s hold %s" $top {*}$row]
    }
}
close $out
