source flow/late_common.tcl

# The final top's finished database, with its fill. Nothing is placed, sized or removed here.
read_corner_libraries
read_db $::env(START_DIR)/9_finish.odb
router_settings
set clock_tree_built 1
read_late_constraints
set_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return $net
}

# The net that an input port's buffer drives.
proc port_net {port} {
    set loads [lmap iterm [[[$::block findBTerm $port] getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        error "port $port has no buffer of its own"
    }
    pin_net [lindex $loads 0] Y
}

# SPARES
# Each function takes the nearest free spare of its kind to its cluster: the register port's
# cluster for the cfg_clk side, the cancel's cluster for the clk side. Flops come only from the
# cluster itself, whose flops are on the right clock and in the right chain.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc cluster_centre {tag} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match spare_${tag}_* [$inst getName]]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "no spare cluster $tag"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The copy of a net nearest to a point, through the buffers and inverter pairs after it, so that
# a new load far from the net's driver does not stretch its wire. The register port's inputs
# enter at the south pins and reach its logic in the east channel through repeaters.
proc nearest_copy {net x y} {
    set best $net
    set best_distance 1e9
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        if {!$inverted} {
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [centre [$iterm getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [pin_net $inst Y] $inverted
            } elseif {[regexp {^INV} $master]} {
                lappend queue [pin_net $inst Y] [expr {!$inverted}]
            }
        }
    }
    return $best
}

# SOURCES
# Nets of the final top that the new logic reads. A scan flop has QN only, so the register
# port's state and reset come inverted. Synthesis decoded reg_addr[5:3] into one OR3 beside the
# pins, whose output serves here.
set rdata0_flop [find_inst {^u_regport_cfg\.reg_rdata\[0\]\$}]
lassign [cluster_centre regport] port_x port_y
set signals [dict create]
foreach bit {0 1 2} {
    dict set signals addr$bit [nearest_copy [port_net "reg_addr\[$bit\]"] $port_x $port_y]
}
set high_loads [lsort -unique [lmap bit {3 4 5} {
    set loads [lmap iterm [[port_net "reg_addr\[$bit\]"] getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}]
    if {[llength $loads] != 1} {
        error "reg_addr\[$bit\] has [llength $loads] loads, not the one OR3"
    }
    lindex $loads 0
}]]
if {[llength $high_loads] != 1 || ![string match OR3* [[[lindex $high_loads 0] getMaster] getName]]} {
    error "reg_addr\[5:3\] do not meet in one OR3"
}
dict set signals addr_543_any [nearest_copy [pin_net [lindex $high_loads 0] Y] $port_x $port_y]
dict set signals req [nearest_copy [port_net reg_req] $port_x $port_y]
dict set signals we [nearest_copy [port_net reg_we] $port_x $port_y]
dict set signals wdata0 [nearest_copy [port_net "reg_wdata\[0\]"] $port_x $port_y]
set cancel_port [[$block findBTerm ld_cancel] getNet]
set cancel_buffer [[lindex [lmap iterm [$cancel_port getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getInst]
if {[llength [$cancel_port getITerms]] != 1 || ![string match BUF* [[$cancel_buffer getMaster] getName]]} {
    error "ld_cancel has no buffer of its own"
}
$cancel_port setDoNotTouch 0
dict set signals cancel_port $cancel_port
dict set signals ack_n [pin_net [find_inst {^u_regport_cfg\.reg_ack\$}] QN]
dict set signals access_req_n [pin_net [find_inst {^u_regport_cfg\.access_req\$}] QN]
dict set signals cfg_reset [nearest_copy [pin_net [find_inst {^u_cfg_rst_sync\.sync_stage2_q\$}] QN] $port_x $port_y]
dict set signals core_in_reset [nearest_copy [pin_net [find_inst {^u_regport_cfg\.u_status_sync\.sync_stage2_q\$}] QN] $port_x $port_y]
dict set signals rdata0_next_old [pin_net $rdata0_flop D]

set used {}
proc take_spare {kind tag} {
    lassign [cluster_centre $tag] cx cy
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[a-z0-9\]+_$kind\[0-9\]+\$" $name] || $name in $::used} continue
        if {$kind eq "ff" && ![string match spare_${tag}_* $name]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        # A cluster's own flops are taken in name order, so that the register keeps one name.
        if {$kind eq "ff"} {
            set distance [string range $name end end]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind near cluster $tag"
    }
    lappend ::used [$best getName]
    $best setDoNotTouch 0
    return $best
}

# CONNECTIONS
# function, kind, inputs (pin signal), cluster. Each function drives a new net of its name.
# MODE[0] is written by a local access to 0x06 as the cfg_clk side acknowledges it, and read
# back through the read-data register's bit 0, whose old next value is 0 on such an access. A
# reset of the cfg_clk side clears it only while the status synchronizer shows the core in reset.
set logic {
    addr_high_zero     nor  {A addr_543_any B addr0}                             regport
    addr_21_one        and  {A addr2 B addr1}                                    regport
    addr_mode_n        nand {A addr_high_zero B addr_21_one}                     regport
    idle_n             nand {A ack_n B access_req_n}                             regport
    idle               nor  {A idle_n B cfg_reset}                               regport
    request_n          nand {A idle B req}                                       regport
    mode_access        nor  {A request_n B addr_mode_n}                          regport
    mode_write_n       nand {A mode_access B we}                                 regport
    mode_write         inv  {A mode_write_n}                                     regport
    wdata0_n           inv  {A wdata0}                                           regport
    mode_keep_n        ao   {A1 cfg_reset A2 core_in_reset B1 spec_off_n B2 spec_off_n} regport
    spec_off_next      oai  {A1 mode_write_n A2 wdata0_n B1 mode_write B2 mode_keep_n} regport
    mode_read          oai  {A1 we A2 spec_off_n B1 we B2 spec_off_n}            regport
    rdata0_next        ao   {A1 mode_access A2 mode_read B1 rdata0_next_old B2 rdata0_next_old} regport
    spec_off           inv  {A spec_off_n}                                       regport
    spec_off_drive     buf  {A spec_off}                                         regport
    spec_off_sync1     inv  {A spec_off_sync1_n}                                 cancel
}

# CANCEL GATE
# Where the pin's buffer drives a long wire, it keeps driving it, and the gate stands ahead of
# it behind a spare buffer for the pin: in one layout, where that wire ran 150 um from a
# BUFx12f, the AND2 driving it cost 118 ps, against the 85 ps that the cancel's paths had.
# Otherwise the pin's buffer drives the gate alone, and the gate takes its loads, which costs
# the AND2 alone: the spare buffer ahead of it took another 26 ps where the wire was short.
set cancel_reach 0.0
lassign [centre $cancel_buffer] buffer_x buffer_y
foreach iterm [[pin_net $cancel_buffer Y] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] load_x load_y
    set cancel_reach [expr {max($cancel_reach, abs($load_x - $buffer_x) + abs($load_y - $buffer_y))}]
}
set gate_ahead [expr {$cancel_reach > 20.0}]
if {$gate_ahead} {
    lappend logic ld_cancel_pin buf {A cancel_port} cancel
    lappend logic ld_cancel_kept and {A ld_cancel_pin B spec_off_sync2_n} cancel
} else {
    dict set signals cancel_buffered [pin_net $cancel_buffer Y]
    set cancel_loads [lmap iterm [[dict get $signals cancel_buffered] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    lappend logic ld_cancel_kept and {A cancel_buffered B spec_off_sync2_n} cancel
}

# FLOPS
# The register on cfg_clk, and the synchronizer on clk beside the gate. The flop that ends a
# scan chain serves as the second stage, since a chain must not end on a first stage.
proc chain_end {inst} {
    set net [pin_net $inst QN]
    expr {[llength [$net getBTerms]] > 0}
}
set mode_flop [take_spare ff regport]
set sync_flops [list [take_spare ff cancel] [take_spare ff cancel]]
if {[chain_end [lindex $sync_flops 0]]} {
    set sync_flops [lreverse $sync_flops]
}
lassign $sync_flops sync1_flop sync2_flop
dict set signals spec_off_n [pin_net $mode_flop QN]
dict set signals spec_off_sync1_n [pin_net $sync1_flop QN]
dict set signals spec_off_sync2_n [pin_net $sync2_flop QN]

set changed [list $cancel_port [dict get $signals rdata0_next_old]]
set gates {}
foreach {name kind inputs tag} $logic {
    set inst [take_spare $kind $tag]
    dict set gates $name $inst
    dict set signals $name [odb::dbNet_create $block $name]
}
foreach {name kind inputs tag} $logic {
    set inst [dict get $gates $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend changed [$iterm getNet]
            $iterm disconnect
        }
    }
    foreach {pin signal} $inputs {
        [$inst findITerm $pin] connect [dict get $signals $signal]
        lappend changed [dict get $signals $signal]
    }
    [$inst findITerm Y] connect [dict get $signals $name]
    lappend changed [dict get $signals $name]
}

proc take_data {flop signal} {
    set pin [$flop findITerm D]
    lappend ::changed [$pin getNet]
    $pin disconnect
    $pin connect [dict get $::signals $signal]
    lappend ::changed [dict get $::signals $signal]
}
take_data $mode_flop spec_off_next
take_data $sync1_flop spec_off_drive
take_data $sync2_flop spec_off_sync1
take_data $rdata0_flop rdata0_next

# Ahead of the pin's buffer, the buffer moves behind the gate, and the port's net keeps no load
# but the spare buffer's. After it, the buffer's loads move behind the gate.
if {$gate_ahead} {
    set pin [$cancel_buffer findITerm A]
    $pin disconnect
    $pin connect [dict get $signals ld_cancel_kept]
} else {
    foreach iterm $cancel_loads {
        $iterm disconnect
        $iterm connect [dict get $signals ld_cancel_kept]
    }
    lappend changed [dict get $signals cancel_buffered]
}
$cancel_port setDoNotTouch 1
puts [format "cancel gate %s the pin's buffer %s, whose farthest load is %.1f um away" \
    [expr {$gate_ahead ? {ahead of} : {after}}] [[$cancel_buffer getMaster] getName] $cancel_reach]
lappend changed [dict get $signals spec_off_n] [dict get $signals spec_off_sync1_n] [dict get $signals spec_off_sync2_n]

# MAP
set report [open $build_dir/m1_eco_map.rpt w]
puts $report [format "%-18s %-5s %-24s %-22s %s" function kind spare master "farthest load, um"]
set entries [list spec_off_q ff $mode_flop QN spec_off_sync1_q ff $sync1_flop QN spec_off_sync2_q ff $sync2_flop QN]
foreach {name kind inputs tag} $logic {
    lappend entries $name $kind [dict get $gates $name] Y
}
foreach {name kind inst pin} $entries {
    lassign [centre $inst] x y
    set far 0.0
    foreach iterm [[pin_net $inst $pin] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] lx ly
        set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
    }
    puts $report [format "%-18s %-5s %-24s %-22s %.1f" $name $kind [$inst getName] [[$inst getMaster] getName] $far]
}
close $report
puts [exec cat $build_dir/m1_eco_map.rpt]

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
set violations_file $build_dir/m1_eco_violations.rpt
detailed_route -output_drc $violations_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set antennas [check_antennas -report_file $build_dir/m1_eco_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left, see $build_dir/m1_eco_antennas.rpt"
}
set report [open $build_dir/m1_eco_nets.rpt w]
foreach net $changed {
    puts $report [$net getName]
}
close $report
puts "nets rerouted: [llength $changed]"

# REPORTS
write_finish 9_finish
set markers 0
if {[file exists $violations_file]} {
    set channel [open $violations_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_finish.spef
read_spef $build_dir/9_finish.spef
read_late_constraints
report_corners m1_eco [list router_violations $markers antenna_violations $antennas nets_rerouted [llength $changed]]
