source flow/late_common.tcl

# FINISH OF THE GRADE'S TOP, WITH A CLOCK ECO
# The grade's top takes this script in place of flow/9_finish.tcl. On the routed top (8_vt) it
# evens out the partitions' register clock arrivals, routes only the changed clock nets again,
# and then fills and writes the finished views as flow/9_finish.tcl does.
#
# The tree's balance (6_cts, PARTITION CLOCKS) works on placement estimates and on the
# partitions' clock pins. After routing the pins' arrivals stood up to 15 ps from those
# estimates, and a partition's registers are clocked at their own distance after its pin, which
# differs between the steer and a bank and moves with the slew at the pin. A partition's
# register clock is taken here as its routed pin arrival (extracted, SS) plus its register
# offset: the middle of its registers' earliest early and latest late clock arrival after the
# pin. The offsets are measured at run time, in a session of their own for each partition
# instance (CLOCK_OFFSET_LEVEL), from the partition's finished netlist and its SS parasitics of
# the same build, with the pin's routed slew at its clock port and no driving cell.

set clock_eco_tolerance 5.0
set clock_eco_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L}

# REGISTER OFFSETS OF ONE PARTITION
if {[info exists ::env(CLOCK_OFFSET_LEVEL)]} {
    set level $::env(CLOCK_OFFSET_LEVEL)
    set corner $::env(CLOCK_OFFSET_CORNER)
    set macro_lef_files [list $platform_dir/lef/fakeregfile_32x46.lef]
    set macro_lib_files [list $platform_dir/lib/NLDM/fakeregfile_32x46.lib]
    foreach lef [concat $lef_files $macro_lef_files] {
        read_lef $lef
    }
    foreach lib [corner_lib_files $corner] {
        read_liberty $lib
    }
    read_verilog $partition_dir/$level/9_finish.v
    link_design $level
    read_spef $partition_dir/$level/10_views_$corner.spef

    # The partition's own constraints without their drivers (VIEW_SDC), as its views are
    # written, so that the port takes the slew that the top's wire gives it.
    set ::env(VIEW_SDC) 1
    set ::clock_tree_built 1
    set sdc_file [file dirname $sdc_file]/$level.sdc
    read_constraints
    set_input_transition $::env(CLOCK_OFFSET_SLEW) [get_ports clk]

    # As the flat timing counts them: every rising-edge register of clk, the SRAMs included, but
    # spare flops whose data input is still tied.
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match spare_* [get_full_name $cell]]} {
            set data [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == D"]]
            set drivers [get_pins -quiet -of_objects $data -filter "direction == output"]
            if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
        }
        set early_pin [get_property $pin arrival_min_rise]
        set late_pin [get_property $pin arrival_max_rise]
        if {![string is double -strict $early_pin] || ![string is double -strict $late_pin]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {!$count || $early_pin < $early} {
            set early $early_pin
        }
        if {!$count || $late_pin > $late} {
            set late $late_pin
        }
        incr count
    }
    if {$count < 100} {
        error "$count registers of clk in $level"
    }
    set channel [open $::env(CLOCK_OFFSET_FILE) w]
    puts $channel [format "%s %s %d %.2f %.2f" $level $corner $count $early $late]
    close $channel
    exit
}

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

proc pin_arrival {name {side max}} {
    get_property [get_pins $name/clk] arrival_${side}_rise
}

# The middle of the partition's earliest early and latest late register clock.
proc register_clock {name} {
    lassign [dict get $::offsets $name] early late
    expr {([pin_arrival $name min] + $early + [pin_arrival $name max] + $late) / 2.0}
}

proc report_partitions {title} {
    puts $title
    set values {}
    set earliest {}
    set latest {}
    foreach name $::partitions {
        lassign [dict get $::offsets $name] early late
        set pin_early [pin_arrival $name min]
        set pin_late [pin_arrival $name max]
        set value [register_clock $name]
        lappend values $value
        lappend earliest [expr {$pin_early + $early}]
        lappend latest [expr {$pin_late + $late}]
        puts [format "  %-8s pin %6.1f to %6.1f ps  offsets %6.1f %6.1f ps  registers %6.1f to %6.1f ps, middle %6.1f ps" \
            $name $pin_early $pin_late $early $late [expr {$pin_early + $early}] [expr {$pin_late + $late}] $value]
    }
    set range [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set pair [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
    puts [format "  range of the register clocks %.1f ps, latest late less earliest early %.1f ps" $range $pair]
    return [list $range $pair]
}

# PARTITIONS AND THEIR OFFSETS
# Each instance is measured with its own pin slew, which sets how soon its tree starts.
proc measure_offsets {} {
    set offsets {}
    foreach name $::partitions {
        set level [[[$::block findInst $name] getMaster] getName]
        set slew [get_property [get_pins $name/clk] slew_max_rise]
        set offset_file $::build_dir/clock_eco_offset_$name.txt
        file delete $offset_file
        set ::env(CLOCK_OFFSET_LEVEL) $level
        set ::env(CLOCK_OFFSET_CORNER) $::slow_corner
        set ::env(CLOCK_OFFSET_SLEW) $slew
        set ::env(CLOCK_OFFSET_FILE) $offset_file
        exec [info nameofexecutable] -threads $::threads -exit $::script >& $::build_dir/clock_eco_offset_$name.log
        foreach key {LEVEL CORNER SLEW FILE} {
            unset ::env(CLOCK_OFFSET_$key)
        }
        set channel [open $offset_file]
        lassign [read $channel] - - count early late
        close $channel
        puts [format "%s (%s, %d registers, pin slew %.1f ps): register offsets %.1f to %.1f ps at %s" \
            $name $level $count $slew $early $late $::slow_corner]
        dict set offsets $name [list $early $late]
    }
    return $offsets
}

set script [info script]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_stack} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 5} {
    error "[llength $partitions] partitions in $design"
}

set offsets [measure_offsets]
lassign [report_partitions "routed top, extracted at SS, before the change"] range_before pair_before

# PLAN
# From the extracted top: each partition's register clock and its balance buffers with their
# delays, the last ahead of the pin first.
set clocks {}
set buffers {}
foreach name $partitions {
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
foreach name $partitions {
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
foreach name $partitions {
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
set offsets [measure_offsets]
lassign [report_partitions "after the change, extracted at SS"] range_after pair_after
set report [open $build_dir/clock_eco.rpt w]
puts $report "taken_out $removed"
puts $report "added $added"
puts $report "nets_rerouted [llength $changed]"
puts $report [format "register_clock_range_before_ps %.1f" $range_before]
puts $report [format "register_clock_range_after_ps %.1f" $range_after]
puts $report [format "register_pair_before_ps %.1f" $pair_before]
puts $report [format "register_pair_after_ps %.1f" $pair_after]
foreach name $partitions {
    puts $report [format "offset_ss_ps %s %.1f %.1f" $name {*}[dict get $offsets $name]]
}
puts $report [format "setup_wns_ss_ps %.1f" [expr {[worst_slack -max] * 1.0}]]
puts $report [format "hold_wns_ss_ps %.1f" [expr {[worst_slack -min] * 1.0}]]
close $report
puts [exec cat $build_dir/clock_eco.rpt]
