source flow/late_common.tcl

# FINISH OF THE GRADE'S TOP, WITH A CLOCK ECO
# The grade's top takes this script in place of flow/9_finish.tcl. On the routed top (8_vt) it
# evens out the partitions' register clock arrivals, routes only the changed clock nets again,
# and then fills and writes the finished views as flow/9_finish.tcl does.
#
# The tree's balance (6_cts, PARTITION CLOCKS) works on placement estimates and on the
# partitions' clock pins. In the routed top of run 41 the pins' arrivals stood up to 15 ps from
# those estimates (bank 2 16.4 ps after the latest other bank, with a balance buffer that the
# estimate had asked for), and the steer's registers are clocked sooner after its pin than a
# bank's are after theirs. Flat timing of run 41 gave, at SS, register arrivals less the routed
# pin arrival of:
#
#   partition   early, earliest   late, latest
#   bank        144.6 ps          193.3 ps
#   steer       126.2 ps          181.4 ps
#
# so the steer's registers stand 18.4 and 11.9 ps, 15 ps on the mean, nearer to its pin than a
# bank's. clock_register_offsets holds that offset for each partition, and a partition's register
# clock is its routed pin arrival (extracted, SS) plus its offset. The register pair skew of the
# flat strip (latest late arrival less earliest early arrival) was 110.8 ps against 100 ps, set by
# the steer's earliest registers and bank 2's latest.

set clock_eco_tolerance 5.0
set clock_eco_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set clock_register_offsets {u_steer -15.0 u_bank0 0.0 u_bank1 0.0 u_bank2 0.0 u_bank3 0.0}

read_libraries
read_db $build_dir/8_vt.odb
router_settings
set ::clock_tree_built 1
read_late_constraints
set_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/clock_eco_start.spef
read_spef $build_dir/clock_eco_start.spef
read_late_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {name} {
    get_property [get_pins $name/clk] arrival_max_rise
}

proc register_clock {name} {
    expr {[pin_arrival $name] + [dict get $::clock_register_offsets $name]}
}

proc report_partitions {title} {
    puts $title
    set values {}
    foreach name [dict keys $::clock_register_offsets] {
        set value [register_clock $name]
        lappend values $value
        puts [format "  %-8s pin %6.1f ps  registers %6.1f ps" $name [pin_arrival $name] $value]
    }
    set range [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "  range of the register clocks %.1f ps" $range]
    return $range
}

set range_before [report_partitions "routed top, extracted at SS, before the change"]

# PLAN
# From the extracted top: each partition's register clock and its balance buffers with their
# delays, the last ahead of the pin first.
set clocks {}
set buffers {}
foreach name [dict keys $clock_register_offsets] {
    dict set clocks $name [register_clock $name]
    dict set buffers $name {}
    set iterm [[$block findInst $name] findITerm clk]
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_balance_* [$driver getName]]} break
        if {[llength [$net getITerms]] != 2} {
            error "[$driver getName] drives more than the clock pin of $name"
        }
        set delay [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        dict lappend buffers $name [list $driver $delay]
        set iterm [$driver findITerm A]
    }
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc others_median {name} {
    set values {}
    dict for {other value} $::clocks {
        if {$other ne $name} {
            lappend values $value
        }
    }
    median $values
}

# A buffer is taken out where that brings its partition nearer to the median of the others.
set removals {}
foreach name [dict keys $clock_register_offsets] {
    foreach entry [dict get $buffers $name] {
        lassign $entry inst delay
        set now [dict get $clocks $name]
        set target [others_median $name]
        set without [expr {$now - $delay}]
        if {abs($without - $target) >= abs($now - $target)} break
        puts [format "take out %s (%.1f ps): %s from %.1f to %.1f ps, the others' median %.1f ps" \
            [$inst getName] $delay $name $now $without $target]
        dict set clocks $name $without
        lappend removals $inst
    }
}

# TAKE OUT
set removed [lmap inst $removals {$inst getName}]
set changed {}
foreach inst $removals {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend changed $in_net
}

# ADD
# A partition earlier than the latest by more than the tolerance gets a buffer ahead of its pin,
# of the master whose delay there comes nearest to the gap, if that brings it nearer. Each master
# is tried in place; its delay is its own, from input to output, with placement wires on the new
# net.
set latest [tcl::mathfunc::max {*}[dict values $clocks]]
set added {}
foreach name [dict keys $clock_register_offsets] {
    set gap [expr {$latest - [dict get $clocks $name]}]
    if {$gap <= $clock_eco_tolerance} continue
    set clock_pin [[$block findInst $name] findITerm clk]
    set net [$clock_pin getNet]
    set label [regsub -all {\W+} $name _]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_eco_masters 0]] clkbuf_eco_$label]
    set eco_net [odb::dbNet_create $block clknet_eco_$label]
    $eco_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $eco_net
    $clock_pin connect $eco_net
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set best ""
    set best_delay 0.0
    foreach master $clock_eco_masters {
        replace_cell [$buffer getName] $master
        estimate_parasitics -placement
        set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        puts [format "  %s ahead of %s: %.1f ps against a gap of %.1f ps" $master $name $delay $gap]
        if {$best eq "" || abs($delay - $gap) < abs($best_delay - $gap)} {
            set best $master
            set best_delay $delay
        }
    }
    if {abs($best_delay - $gap) >= $gap} {
        # No master brings it nearer: the pin goes back on its net.
        $clock_pin disconnect
        $clock_pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $eco_net
        puts [format "no buffer for %s: the nearest, %s, adds %.1f ps to a gap of %.1f ps" $name $best $best_delay $gap]
        continue
    }
    replace_cell [$buffer getName] $best
    puts [format "add %s ahead of %s: %.1f ps to a gap of %.1f ps" $best $name $best_delay $gap]
    dict set clocks $name [expr {[dict get $clocks $name] + $best_delay}]
    lappend added [$buffer getName]
    lappend changed $net $eco_net
}

# PLACEMENT
# Only the new buffers move; every other cell keeps its place and its wires.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Only the changed nets lose their wires, and the router connects them again around the rest.
set changed [lsort -unique $changed]
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign $routing_layers bottom top
set violations_file $build_dir/clock_eco_violations.rpt
detailed_route -output_drc $violations_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set antennas [check_antennas -report_file $build_dir/clock_eco_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left, see $build_dir/clock_eco_antennas.rpt"
}
set markers 0
if {[file exists $violations_file]} {
    set channel [open $violations_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers > 0} {
    error "$markers routing violations left, see $violations_file"
}

# FILL
# As flow/9_finish.tcl: plain fillers only, since the decap cells carry M1 shapes that can break
# spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FINISHED VIEWS
write_finish 9_finish

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_finish.spef
read_spef $build_dir/9_finish.spef
read_late_constraints
set range_after [report_partitions "after the change, extracted at SS"]
set report [open $build_dir/clock_eco.rpt w]
puts $report "taken_out $removed"
puts $report "added $added"
puts $report "nets_rerouted [llength $changed]"
puts $report [format "register_clock_range_before_ps %.1f" $range_before]
puts $report [format "register_clock_range_after_ps %.1f" $range_after]
puts $report [format "setup_wns_ss_ps %.1f" [expr {[worst_slack -max] * 1.0}]]
puts $report [format "hold_wns_ss_ps %.1f" [expr {[worst_slack -min] * 1.0}]]
close $report
puts [exec cat $build_dir/clock_eco.rpt]
