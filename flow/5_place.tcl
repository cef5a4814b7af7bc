source flow/common.tcl
open_stage 4_scan_stitch

set block [ord::get_db_block]

# PORT BUFFERS
if {$buffer_ports} {
    buffer_ports -inputs -outputs

    # Repair would rebuffer a port's net and leave the port on logic, so the nets between the
    # ports and their buffers stay as they are. Clock nets are left to the tree.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        $net setDoNotTouch 1
    }
}

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
lassign [utilization] cell_area core_area percent
set report [open $build_dir/5_place.rpt w]
puts $report [format "utilization_pct %.2f" $percent]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report [format "wns_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
close $report
puts [exec cat $build_dir/5_place.rpt]
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/5_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap input_pins fanout} > $build_dir/5_place_paths.rpt
report_cell_usage > $build_dir/5_place_cells.rpt

save_stage 5_place
