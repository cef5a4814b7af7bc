source flow/late_common.tcl

read_corner_libraries
read_db $build_dir/5_place.odb
router_settings
read_late_constraints
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCKS
# Each SRAM bank's read and write clocks come from clock gates of the waiting buffer. The tree
# builder would take each gate as a sink at the flops' level and hang the SRAMs a gate and a
# buffer below them, so the gates leave the tree here and join it higher up afterwards.
set sram_gates [dict create]
if {$sram_master ne ""} {
    foreach inst [instances_of $sram_master] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} continue
            set gate ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                    set gate [$other getInst]
                }
            }
            if {$gate eq ""} {
                error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
            }
            set name [$gate getName]
            if {![dict exists $sram_gates $name]} {
                set clock_pin [$gate findITerm CLK]
                dict set sram_gates $name [$clock_pin getNet]
                $clock_pin disconnect
            }
        }
    }
}

# SPARE FLOPS
# Spread over the whole core, the spare flops would draw the tree out to every corner: at the
# top they lengthened its wire from 2,000 to 3,500 um and its latency by 100 ps. They leave the
# tree here and take the clock from the nearest leaf buffer once it is built. Flops of the
# clusters in spare_balanced stay sinks of the tree, balanced with the registers that the planned
# change makes them feed.
set spare_flops [dict create]
foreach inst [instances_of SDFH*] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] - tag] || $tag in $spare_balanced} continue
    set clock_pin [$inst findITerm CLK]
    dict set spare_flops [$inst getName] [$clock_pin getNet]
    $clock_pin disconnect
}

# USEFUL SKEW
# The tree charges each port path with its on-chip variation, which counts from the mean clock
# arrival, and the registers that capture late inputs are where a partition misses. These are
# clocked useful_skew later, within 30 ps of the mean, if their own paths to other registers and
# outputs keep 10 ps after it. The tree builds the latency asked for as skew and then drops it.
set useful_skew 25
estimate_parasitics -placement
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} {
        dict set register_clocks [get_full_name $cell] $pin
    }
}
set late_clocks {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -corner $slow_corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set register [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $register_clocks $register]} {
        dict set late_clocks $register [dict get $register_clocks $register]
    }
}
if {[dict size $late_clocks]} {
    set others [all_outputs]
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {![dict exists $late_clocks [get_full_name [get_cells -of_objects $pin]]]} {
            lappend others $pin
        }
    }
    set launch [lindex [find_timing_paths -from [dict values $late_clocks] -to $others -path_delay max -corner $slow_corner] 0]
    set launch_slack [expr {$launch eq "" ? $useful_skew + 10 : [get_property $launch slack]}]
    set useful_skew [expr {max(0, min($useful_skew, floor($launch_slack - 10)))}]
    puts [format "useful skew: %.0f ps on %d registers that capture late inputs, whose own paths have %.1f ps" \
        $useful_skew [dict size $late_clocks] $launch_slack]
    if {$useful_skew > 0} {
        set_clock_latency $useful_skew [dict values $late_clocks]
    }
}

# CLOCK TREE
# LVT is the first flavour read, so the tree takes LVT buffers. Clock wires are estimated on
# M5, where the tree is routed.
set clock_buffer BUFx12f_ASAP7_75t_L
set max_skew 30                     ;# ps, within the port registers' window of 30 ps about the mean
set max_clock_slew 60               ;# ps at the register pins, the sign-off limit at TT
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -max_skew $max_skew -max_slew $max_clock_slew -latency_as_skew

# SMALL CLOCKS
# A clock of a few registers can be left on its port's net with no tree: give it a root buffer.
foreach port [clock_ports] {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name ${port}_root -net_name ${port}_root
        puts "clock $port had no tree: root buffer inserted"
    }
}

# SRAM CLOCKS
# A gate's enable must settle before its clock edge, and its SRAMs should be clocked at the
# leaves' level beside the flops around them. A gate and a buffer stand where the tree has two
# buffers, so each gate takes the clock from the net that feeds the buffer above the leaf buffer
# nearest to the middle of its SRAM pins, and each SRAM gets a buffer of its own at its pins
# below the gate, since the two halves of an SRAM bank sit in opposite columns.
proc leaf_drivers {root} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set sinks 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isClocked]} {
                incr sinks
            } else {
                incr others
            }
        }
        if {$driver eq "" || !$sinks || $others || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[tree_root $net] eq $root} {
            lappend drivers $driver
        }
    }
    return $drivers
}

proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A cluster's flops are clocked from the leaf net nearest to it: on the leaf itself within
# spare_leaf_reach of its driver, and otherwise through two buffers of their own, one beside that
# driver and one at the cluster. At the top the channels' clusters lie up to 180 um from a leaf.
# Hung on the leaf there, the spares stretched it and broke the 60 ps clock slew limit at TT on
# the leaf's registers, one buffer beside the leaf left 71 ps at the far clusters' flops, and a
# buffer fed from above the leaf put the clusters near the clock pin 200 ps before the mean
# arrival that the port budgets count from. In a partition a buffer on every cluster moved the
# clock tree paths of its views, and the top's tree with them, by up to 90 ps.
set spare_leaf_reach 20.0
set leaves [dict create]
set clusters [dict create]
set cluster_roots [dict create]
dict for {name root} $spare_flops {
    regexp {^spare_([^_]+)_} $name - tag
    dict lappend clusters $tag $name
    dict set cluster_roots $tag $root
}
set far 0
set buffered 0
dict for {tag names} $clusters {
    set root [dict get $cluster_roots $tag]
    if {![dict exists $leaves $root]} {
        dict set leaves $root [leaf_drivers $root]
    }
    set xs {}
    set ys {}
    foreach name $names {
        lassign [[[$block findInst $name] findITerm CLK] getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set nearest ""
    foreach driver [dict get $leaves $root] {
        lassign [$driver getAvgXY] - driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the tree of [$root getName] for the spares of $tag"
    }
    set net [$nearest getNet]
    if {$best > $spare_leaf_reach * $dbu} {
        lassign [[$nearest getInst] getLocation] leaf_x leaf_y
        foreach stage {0 1} place [list [list $leaf_x $leaf_y] [list $x $y]] {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_spare_${tag}_$stage]
            set stage_net [odb::dbNet_create $block clknet_spare_${tag}_$stage]
            $stage_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $stage_net
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            set net $stage_net
        }
        incr buffered
    }
    foreach name $names {
        [[$block findInst $name] findITerm CLK] connect $net
    }
    set far [expr {max($far, $best)}]
}
if {[dict size $spare_flops]} {
    puts [format "%d spare flops of %d clusters on their nearest leaves, %d of them through a buffer, the farthest %.1f um away" \
        [dict size $spare_flops] [dict size $clusters] $buffered [expr {double($far) / $dbu}]]
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
dict for {name root} $sram_gates {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set macros [dict create]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        dict lappend macros [[$iterm getInst] getName] $iterm
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set nearest ""
    foreach driver [leaf_drivers $root] {
        lassign [$driver getAvgXY] - driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the tree of [$root getName] for $name"
    }
    set feed [[[$nearest getInst] findITerm A] getNet]
    set upper [driver_of $feed]
    if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set upper_feed [[[$upper getInst] findITerm A] getNet]
        set top [driver_of $upper_feed]
        if {$top ne "" && [string match BUF* [[[$top getInst] getMaster] getName]]} {
            set feed $upper_feed
        }
    }
    # The gate drives two buffers across the die, which the kit's smallest gate does too slowly.
    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set gate_label [regsub -all {\W+} $name _]
    dict for {macro pins} $macros {
        set label [regsub -all {\W+} $macro _]_[lindex [split $name .] end-1]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$label]
        set net [odb::dbNet_create $block clknet_sram_$label]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "%s clocked from %s, %.1f um from the nearest leaf buffer, for %d SRAMs" \
        $name [$feed getName] [expr {double($best) / $dbu}] [dict size $macros]]
}
global_connect
detailed_placement

# PARTITION CLOCKS
# The tree takes the partitions' clock pins as sinks with their own insertion delay, but left
# the grade's banks 45 ps apart at their registers, the one beside the clock port the earliest,
# which broke the 100 ps register pair skew of the flat strip. Each bank of balanced_partitions
# that is earlier than the latest by more than 5 ps gets clock buffers ahead of its pin, one at
# a time. A buffer adds 10 to 30 ps there. Taking back a buffer that overshot, or leaving gaps
# under 10 ps, gave detailed routes with 16 shorts at bank 2's wakeup pins.
if {[llength $balanced_partitions]} {
    set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_late_constraints
    set latest 0.0
    foreach name $balanced_partitions {
        set latest [expr {max($latest, [get_property [get_pins $name/clk] arrival_max_rise])}]
    }
    foreach name $balanced_partitions {
        set clock_pin [[$block findInst $name] findITerm clk]
        set added 0
        set short [expr {$latest - [get_property [get_pins $name/clk] arrival_max_rise]}]
        while {$short > 5.0 && $added < 8} {
            set net [$clock_pin getNet]
            set label [regsub -all {\W+} $name _]_$added
            set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$label]
            set balance_net [odb::dbNet_create $block clknet_balance_$label]
            $balance_net setSigType CLOCK
            $clock_pin disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $balance_net
            $clock_pin connect $balance_net
            lassign [$clock_pin getAvgXY] - pin_x pin_y
            $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
            $buffer setPlacementStatus PLACED
            detailed_placement
            estimate_parasitics -placement
            set short [expr {$latest - [get_property [get_pins $name/clk] arrival_max_rise]}]
            incr added
        }
        puts [format "%s clock pin %.1f ps, the latest %.1f ps, after %d buffers" $name \
            [get_property [get_pins $name/clk] arrival_max_rise] $latest $added]
    }
}

# CONSTRAINTS
# Port budgets follow the tree, so the constraints are read again with propagated clocks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_late_constraints
report_clocks 6_cts_built
report_corners 6_cts_built

# TIMING REPAIR
# Rows keep over a third of the core free after placement, so setup repair may buy a per cent of
# the period for more area than the usual price. The setting stays in the database.
set area_per_period 15
set_opt_config -area_per_period $area_per_period
repair_setup
# The SRAM inputs need 50 ps of hold, so each gets a buffer here.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_late_constraints
report_clocks 6_cts
report_corners 6_cts
report_cts -out_file $build_dir/6_cts_tree.rpt

save_stage 6_cts
