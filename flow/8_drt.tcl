source flow/late_common.tcl
open_late_stage 7_grt global_routing

# Global routes short of tracks would leave the router shorts to resolve for hours. An edge over
# the adjusted capacity alone, with free tracks, is only reported.
set channel [open $build_dir/7_grt.rpt]
set text [read $channel]
close $channel
if {![regexp -line {^overflow_gcells (\d+)} $text - overflow] || ![regexp -line {^short_gcells (\d+)} $text - short]} {
    error "no overflow figures in $build_dir/7_grt.rpt"
}
if {$short > 0} {
    error "global route left $short gcell edges short of tracks; see $build_dir/7_grt_congestion.rpt"
}
if {$overflow > 0} {
    puts "WARNING: $overflow gcell edges over the adjusted capacity, with free tracks; see $build_dir/7_grt_congestion.rpt"
}

# DETAILED ROUTE
lassign $routing_layers bottom top
set violations_file $build_dir/8_drt_violations.rpt
detailed_route -output_drc $violations_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# RIP-UP AND REROUTE
# The grade's top can leave a few dozen shorts where wires drop from M7 into the narrow channels
# at a bank's edge, on M6 inside the bank's blockage, and the router's own rounds stall there.
# The nets named in the violations lose their wires and get new global and detailed routes
# around the rest, which stays as routed.
proc violating_nets {file} {
    set names {}
    if {[file exists $file]} {
        set channel [open $file]
        foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
            lappend names $name
        }
        close $channel
    }
    lsort -unique $names
}

set reroute_rounds 3
for {set round 1} {$round <= $reroute_rounds} {incr round} {
    set names [violating_nets $violations_file]
    if {[llength $names] == 0} {
        break
    }
    puts "reroute round $round: [llength $names] nets in violations"
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $violations_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# ANTENNAS
# The router cures the violations that it finds. Any left over stop the flow, since the platform
# has no diode cell to repair them with. ASAP7's technology LEF has no antenna rules.
set antennas [check_antennas -report_file $build_dir/8_drt_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left, see $build_dir/8_drt_antennas.rpt"
}

# The router's patches are dropped by extraction, so the database is written first.
save_stage 8_drt

# REPORTS
set markers 0
if {[file exists $violations_file]} {
    set channel [open $violations_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_drt.spef
read_spef $build_dir/8_drt.spef
read_late_constraints
report_wire_length -summary -detailed_route > $build_dir/8_drt_wires.rpt
report_clocks 8_drt
report_corners 8_drt [list router_violations $markers antenna_violations $antennas]
