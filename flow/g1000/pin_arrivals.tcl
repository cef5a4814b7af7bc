source flow/late_common.tcl

# Latest arrival at each group of partition inputs, and earliest required time at each group of
# partition outputs, in one placed stage of the top (PATHS_STAGE) with ideal clocks. They give the
# partitions' port budgets: an input budget is the arrival, an output budget the period less the
# required time.
set stage $::env(PATHS_STAGE)
set ::env(SIGNOFF_MODE) func
read_libraries
read_db $build_dir/$stage.odb
router_settings
read_constraints
set_layers
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set groups {
    isq_bank  in  {alloc_uop alloc_valid alloc_port alloc_ready alloc_shadow wake_valid wake_tag wake_shadow ld_valid ld_tag ld_cancel cpl_valid cpl_tag rst_n}
    isq_bank  out {gnt_valid gnt_tag gnt_shadow iss_valid iss_uop iss_shadow free_count}
    isq_steer in  {disp_valid disp_uop wake_valid wake_tag ld_valid ld_tag ld_cancel cpl_valid cpl_tag credit cfg_bank_enable cfg_steer_mode rst_n}
    isq_steer out {disp_ready alloc_valid alloc_port alloc_ready alloc_shadow alloc_uop cfg_wbuf_count cfg_release_count}
}
set out [open $build_dir/pin_arrivals_$stage.rpt w]
puts $out [format "%-10s %-4s %-18s %9s %9s %9s  %s" level dir port arrival budget slack worst_pin]
foreach {master direction ports} $groups {
    set insts [lmap inst [get_cells *] {
        if {[get_property $inst ref_name] ne $master} continue
        set inst
    }]
    foreach port $ports {
        set worst ""
        set worst_value [expr {$direction eq "in" ? -1e30 : 1e30}]
        set slack 1e30
        foreach inst $insts {
            foreach pin [get_pins -quiet [get_full_name $inst]/$port*] {
                if {![regexp "/$port\(\\\[\\d+\\\]\)?\$" [get_full_name $pin]]} continue
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && abs($pin_slack) < 1e20 && $pin_slack < $slack} {
                    set slack $pin_slack
                }
                if {$direction eq "in"} {
                    set value [get_property $pin arrival_max]
                    if {$value ne "" && abs($value) < 1e20 && $value > $worst_value} {
                        set worst_value $value
                        set worst [get_full_name $pin]
                    }
                } else {
                    set value [get_property $pin required_max]
                    if {$value ne "" && abs($value) < 1e20 && $value < $worst_value} {
                        set worst_value $value
                        set worst [get_full_name $pin]
                    }
                }
            }
        }
        if {$worst eq ""} {
            puts $out [format "%-10s %-4s %-18s %9s" $master $direction $port none]
        } elseif {$direction eq "in"} {
            puts $out [format "%-10s %-4s %-18s %9.1f %9.1f %9.1f  %s" $master $direction $port $worst_value $worst_value $slack $worst]
        } else {
            puts $out [format "%-10s %-4s %-18s %9.1f %9.1f %9.1f  %s" $master $direction $port $worst_value [expr {$period - $worst_value}] $slack $worst]
        }
    }
}
close $out
puts [exec cat $build_dir/pin_arrivals_$stage.rpt]
