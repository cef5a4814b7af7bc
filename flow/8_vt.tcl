source flow/late_common.tcl

# PORT GUARD
# A partition's port paths are also the top's, which is timed against this partition's views.
# Once the steer had spent its dispatch inputs' slack down to this stage's margin, the top read
# that path 9.5 ps worse at sign-off than in its flow (-3.2 ps against +6.3), and in release
# 1.0.1 the top's flow stood up to 14.2 ps above sign-off at an endpoint under 100 ps. So a
# partition's port paths keep 20 ps more than its other paths: the stage times them against
# budgets made that much tighter. The partition's own constraints stay as they are.
set port_guard 0.0
if {![llength $partition_stack]} {
    set port_guard 20.0
    set channel [open $sdc_file]
    set lines [split [read $channel] \n]
    close $channel
    set tightened {}
    foreach line $lines {
        if {[regexp {^(\s*set_(?:input|output)_delay\s.*-max\s+)([0-9.]+)(\s.*)$} $line - head value tail]} {
            set line "$head[expr {$value + $port_guard}]$tail"
        }
        lappend tightened $line
    }
    set own_sdc_file $sdc_file
    set sdc_file $build_dir/8_vt_ports.sdc
    set channel [open $sdc_file w]
    puts $channel [join $tightened \n]
    close $channel
}

# The routed database with its extracted wires at every corner. The constraints are read again
# once the wires are in, since the port budgets count from the clock arrival that they give.
read_corner_libraries
read_db $build_dir/8_drt.odb
router_settings
set clock_tree_built 1
read_late_constraints
set_layers
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_drt.spef
}
read_late_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# MARGIN
# A swap must leave this much setup slack on every path through the cell, at SS with the
# constraints' 5% derate and 30 ps uncertainty. It covers the most by which the flow's slack
# after routing (8_drt) stood above sign-off's at one endpoint in release 1.0.1, function mode:
#
#   level              worst setup SS, ps    flow over sign-off at an endpoint, ps
#                      flow     sign-off     below 100 ps    any
#   isq_bank           10.1     10.4         +0.3            +2.5 (scan input, 888 ps)
#   isq_steer          12.4     26.1         +0.6            +2.8 (scan input, 895 ps)
#   isq_top            61.2     59.8         +5.1            +48.0 (u_steer/scan_in[2], 137 ps)
#   final isq_bank      7.5     10.3         -0.6            +4.1 (scan input, 887 ps)
#   final isq_steer    11.2     31.5         -0.1            +2.7 (scan input, 900 ps)
#   final isq_top      41.4     47.8         +14.2           +42.6 (u_steer/scan_in[2], 119 ps)
#
# A partition takes twice its worst figure, 4.1 ps, rounded up to 10 ps, which also leaves the
# flat strip and the next timing fix a little setup that no swap spends. The top is timed here
# against the partitions' views, and its paths into them read up to 48 ps better than at
# sign-off, so it takes 50 ps. Hold read up to 10 ps better here on endpoints under 100 ps, so
# no hold path under the flow's hold margin may lose any slack.
if {[llength $partition_stack]} {
    set vt_margin 50.0
} else {
    set vt_margin 10.0
}

# A partition keeps within its port budgets, since its constraints time every port path against
# its budget. The top must read the partitions' views rebuilt after their swaps, so that its own
# swaps see the slack that the partitions spent.

# CLOCK NETWORK
# Clock cells keep their flavour: a slower gate or buffer moves the insertion delay that the top
# has balanced, and hold at the SRAMs that it clocks. Registers are sinks and may be swapped.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isInputSignal] && [llength $pin] && [get_property $pin is_register_clock]} continue
        dict set clock_cells [$inst getName] 1
    }
}
foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]] || [get_property $pin is_register_clock]} continue
    dict set clock_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
puts "[dict size $clock_cells] cells on the clock network"

proc kit_flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master - flavour]} {
        return $flavour
    }
    return ""
}

proc swappable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name] || [string match clkbuf_* [$inst getName]] ||
            [string match clkload* [$inst getName]] || [string match spare_* [$inst getName]]} {
        return 0
    }
    if {[dict exists $::clock_cells [$inst getName]]} {
        return 0
    }
    return [expr {[kit_flavour $name] ne ""}]
}

# Flavour counts as the SLVT check takes them: kit cells, with taps, fillers and decaps left out.
proc flavour_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        set flavour [kit_flavour $name]
        if {$flavour eq "" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        dict incr counts $flavour
    }
    return $counts
}

proc report_flavours {when} {
    set counts [flavour_counts]
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    puts [format "%s: %d SLVT, %d LVT, %d RVT of %d cells, SLVT %.1f%%" $when \
        [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total \
        [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
    return [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

proc leakage_mw {} {
    with_output_to_variable text {report_power -corner TT -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text - leakage]} {
        error "no total in the power report"
    }
    return [expr {$leakage * 1e3}]
}

proc report_slack {when} {
    puts [format "%s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $when \
        [worst_slack -max -corner $::slow_corner] [worst_slack -min -corner $::slow_corner] \
        [worst_slack -min -corner $::fast_corner]]
}

# Worst setup and hold slack over a cell's pins.
proc cell_slack {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# Pins over their slew or capacitance limit. A weaker flavour drives its load more slowly.
proc limit_pins {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line - pin]} {
            dict set pins $pin 1
        }
    }
    return $pins
}

set slvt_before [report_flavours "before"]
set leakage_before [leakage_mw]
report_slack "before"
set setup_start [worst_slack -max -corner $slow_corner]
set hold_start_slow [worst_slack -min -corner $slow_corner]
set hold_start_fast [worst_slack -min -corner $fast_corner]

# A swap may take no hold path below the flow's own margin, nor below where it starts.
set hold_floor [expr {min($hold_margin, [worst_slack -min])}]

# Endpoints under the margins at the start, which no swap may make worse. A swapped cell's input
# load differs a little from the old one's, which moves paths beside it too.
proc tight_paths {delay} {
    set limit [expr {$delay eq "max" ? $::vt_margin : $::hold_margin}]
    find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc endpoint_slacks {delay} {
    set slacks {}
    foreach path [tight_paths $delay] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}
set tight_endpoints [dict create max [endpoint_slacks max] min [endpoint_slacks min]]
set start_limit_pins [limit_pins]

proc twin_of {inst to} {
    set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$to]
    return [$::db findMaster $name]
}

# Swapped cells that a tight path crosses or loads, where its endpoint has lost slack, and those
# on a net that has come over a limit. A register on the launch or capture clock's net moves
# that clock's arrival.
proc side_loaded {swapped} {
    set found {}
    foreach delay {max min} {
        set start [dict get $::tight_endpoints $delay]
        foreach path [tight_paths $delay] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[dict exists $start $pin] && [get_property $path slack] >= [dict get $start $pin] - 0.001} continue
            set pins [lmap point [get_property $path points] {get_property $point pin}]
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[get_property $end is_port]} continue
                foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end]] {
                    if {[get_property $clock_pin is_register_clock]} {
                        lappend pins $clock_pin
                    }
                }
            }
            foreach pin $pins {
                foreach net [get_nets -quiet -of_objects $pin] {
                    foreach load [get_pins -quiet -of_objects $net] {
                        set name [[sta::sta_to_db_inst [get_cells -of_objects $load]] getName]
                        if {[dict exists $swapped $name]} {
                            dict set found $name 1
                        }
                    }
                }
            }
        }
    }
    foreach pin [dict keys [limit_pins]] {
        if {[dict exists $::start_limit_pins $pin]} continue
        foreach net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]] {
            foreach load [get_pins -quiet -of_objects $net] {
                set name [[sta::sta_to_db_inst [get_cells -of_objects $load]] getName]
                if {[dict exists $swapped $name]} {
                    dict set found $name 1
                }
            }
        }
    }
    dict keys $found
}

# Endpoints under the margins that have lost slack since the start, or come under them.
proc degraded_endpoints {} {
    set found {}
    foreach delay {max min} {
        set start [dict get $::tight_endpoints $delay]
        foreach path [tight_paths $delay] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[dict exists $start $pin] && [get_property $path slack] >= [dict get $start $pin] - 0.001} continue
            lappend found $pin
        }
    }
    return $found
}

proc unchanged_limits {} {
    foreach pin [dict keys [limit_pins]] {
        if {![dict exists $::start_limit_pins $pin]} {
            return 0
        }
    }
    return 1
}

# Swaps a group of cells, keeps it if no endpoint under the margins loses slack, and otherwise
# tries its halves. Returns the cells left out.
proc try_in_halves {names from to} {
    foreach name $names {
        set inst [$::block findInst $name]
        $inst swapMaster [twin_of $inst $to]
    }
    if {![llength [degraded_endpoints]] && [unchanged_limits]} {
        return {}
    }
    foreach name $names {
        set inst [$::block findInst $name]
        $inst swapMaster [twin_of $inst $from]
    }
    if {[llength $names] <= 4} {
        return $names
    }
    set half [expr {[llength $names] / 2}]
    concat [try_in_halves [lrange $names 0 [expr {$half - 1}]] $from $to] \
        [try_in_halves [lrange $names $half end] $from $to]
}

# SWAPS
# Each round swaps the half of the candidates with the most slack, then undoes every swap whose
# cell has fallen under the margin, until none has. A cell that fails three rounds stays.
proc swap_flavour {from to} {
    set candidates {}
    foreach inst [$::block getInsts] {
        if {[kit_flavour [[$inst getMaster] getName]] ne $from || ![swappable $inst]} continue
        if {[twin_of $inst $to] eq "NULL"} continue
        lappend candidates $inst
    }
    set failures [dict create]
    set done 0
    set round 0
    while {[llength $candidates]} {
        incr round
        set ranked {}
        foreach inst $candidates {
            lassign [cell_slack $inst] setup hold
            if {$setup < $::vt_margin + 1.0} continue
            lappend ranked [list $inst $setup]
        }
        if {![llength $ranked]} break
        set ranked [lsort -real -decreasing -index 1 $ranked]
        set batch [lrange $ranked 0 [expr {max(50, [llength $ranked] / 2) - 1}]]

        set swapped [dict create]
        foreach entry $batch {
            set inst [lindex $entry 0]
            dict set swapped [$inst getName] [list $inst [$inst getMaster]]
            $inst swapMaster [twin_of $inst $to]
        }

        set undone 0
        while 1 {
            set failed [side_loaded $swapped]
            dict for {name entry} $swapped {
                lassign [cell_slack [lindex $entry 0]] setup hold
                if {$setup < $::vt_margin || $hold < $::hold_floor} {
                    lappend failed $name
                }
            }
            if {![llength $failed] && [llength [degraded_endpoints]]} {
                # A path lost slack through no cell found above: the batch goes back and is
                # tried again in halves, down to small groups, which are then left out.
                set names [dict keys $swapped]
                foreach name $names {
                    lassign [dict get $swapped $name] inst master
                    $inst swapMaster $master
                }
                set left_out [try_in_halves $names $from $to]
                foreach name $left_out {
                    dict unset swapped $name
                    dict incr failures $name 3
                    incr undone
                }
                break
            }
            if {![llength $failed]} break
            foreach name [lsort -unique $failed] {
                lassign [dict get $swapped $name] inst master
                $inst swapMaster $master
                dict unset swapped $name
                dict incr failures $name
                incr undone
            }
        }

        set kept [dict size $swapped]
        incr done $kept
        set remaining {}
        foreach inst $candidates {
            set name [$inst getName]
            if {[dict exists $swapped $name]} continue
            if {[dict exists $failures $name] && [dict get $failures $name] >= 3} continue
            lappend remaining $inst
        }
        set candidates $remaining
        puts [format "%s to %s, round %d: %d tried, %d kept, %d undone, setup SS %.1f ps" $from $to \
            $round [llength $batch] $kept $undone [worst_slack -max -corner $::slow_corner]]
        if {$kept == 0 && [llength $batch] == [llength $ranked]} break
    }
    puts "$from to $to: $done cells swapped"
    return $done
}

set swap_start [clock seconds]
set to_lvt [swap_flavour SL L]
set to_rvt [swap_flavour L R]

# CHECKS
set slvt_after [report_flavours "after"]
set leakage_after [leakage_mw]
report_slack "after"
puts [format "leakage at TT %.4f mW before, %.4f mW after" $leakage_before $leakage_after]
puts "[expr {[clock seconds] - $swap_start}] s of swaps"

set setup_end [worst_slack -max -corner $slow_corner]
set setup_floor [expr {min($vt_margin, $setup_start) - 0.001}]
set hold_end_slow [worst_slack -min -corner $slow_corner]
set hold_end_fast [worst_slack -min -corner $fast_corner]
set breaches {}
if {$setup_end < $setup_floor} {
    lappend breaches [format "setup at SS %.2f ps, below %.2f" $setup_end $setup_floor]
}
foreach {corner before after} [list $slow_corner $hold_start_slow $hold_end_slow $fast_corner $hold_start_fast $hold_end_fast] {
    set floor [expr {max(0.0, min($hold_margin, $before) - 0.001)}]
    if {$after < $floor} {
        lappend breaches [format "hold at %s %.2f ps, below %.2f" $corner $after $floor]
    }
}
set new_limit_pins [lmap pin [dict keys [limit_pins]] {
    if {[dict exists $start_limit_pins $pin]} continue
    set pin
}]
if {[llength $new_limit_pins]} {
    lappend breaches "[llength $new_limit_pins] pins over a slew or capacitance limit"
}
if {[llength $breaches]} {
    error "threshold swaps broke timing: [join $breaches {; }]"
}

save_stage 8_vt

# REPORTS
# Against the partition's own budgets, where no setup may miss.
if {$port_guard > 0} {
    set sdc_file $own_sdc_file
    read_late_constraints
}
# A trial (FLOW_TRIAL set) goes on past a miss, so that the levels above it can be placed.
if {[worst_slack -max -corner $slow_corner] < 0.0} {
    set miss [format "setup at SS %.2f ps against the level's own constraints" [worst_slack -max -corner $slow_corner]]
    if {![info exists ::env(FLOW_TRIAL)]} {
        error $miss
    }
    puts "WARNING: $miss, kept in this trial"
}
report_corners 8_vt [list port_guard_ps $port_guard slvt_pct_before [format %.1f $slvt_before] cells_to_lvt $to_lvt cells_to_rvt $to_rvt \
    vt_margin_ps $vt_margin leakage_tt_mw_before [format %.4f $leakage_before] \
    leakage_tt_mw_after [format %.4f $leakage_after]]
