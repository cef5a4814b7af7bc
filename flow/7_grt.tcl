source flow/late_common.tcl
open_late_stage 6_cts placement

# GLOBAL ROUTE
# The platform's capacity adjustment on every routing layer of the level.
lassign $routing_layers bottom top
set_global_routing_layer_adjustment $bottom-$top 0.25
pin_access
set congestion_file $build_dir/7_grt_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion

estimate_parasitics -global_routing
read_late_constraints
report_corners 7_grt_routed

# TIMING REPAIR
# Design rules are repaired with the level's margin, since detailed routing can add to the slew
# that global routing foretells.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin 10
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion_file
set route_log $build_dir/7_grt_route.log
log_begin $route_log
global_route -end_incremental
log_end
check_placement

# REPORTS
# Overflow counts the gcell edges of the congestion report, which are over the capacity less its
# adjustment. Those short of real tracks are counted apart: all of them, unless the router says
# that every such edge still has free tracks.
set overflow 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set channel [open $route_log]
set route_text [read $channel]
close $channel
# A route without congestion writes no markers of its own, and the report then still holds
# those of the first global route.
if {[regexp {stored no congestion markers} $route_text]} {
    set overflow 0
}
set short [expr {[regexp {all have free tracks} $route_text] ? 0 : $overflow}]
estimate_parasitics -global_routing
read_late_constraints
report_wire_length -summary -global_route > $build_dir/7_grt_wires.rpt
report_clocks 7_grt
report_corners 7_grt [list overflow_gcells $overflow short_gcells $short]

save_stage 7_grt
write_guides $build_dir/7_grt.guide
