source flow/common.tcl
open_stage 3_spares

set block [ord::get_db_block]

# CLOCK ROOTS
# A flop's clock is the port found by tracing its clock pin back through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# The partition that drives a net, through any buffers that placement put in.
proc source_block {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A net whose loads are gone takes its buffer or tie driver with it.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_net $input
    }
}

# FLOPS BY CHAIN
set flops {}
foreach inst [instances_of SDFH*] {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $root]} {
        error "scan flop [$inst getName] is on clock '$root', which has no chain"
    }
    dict lappend flops $root $inst
}

# Flops of one clock are split by x into equal columns, one chain to a column, and each
# chain runs from north to south.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
dict for {clock indices} $scan_chains {
    set members {}
    if {[dict exists $flops $clock]} {
        set members [dict get $flops $clock]
    }
    set by_x [lsort -integer -index 1 [lmap inst $members {list $inst {*}[centre $inst]}]]
    set count [llength $indices]
    foreach index $indices position [lsearch -all $indices *] {
        set first [expr {$position * [llength $by_x] / $count}]
        set last [expr {($position + 1) * [llength $by_x] / $count - 1}]
        set column [lsort -integer -decreasing -index 2 [lrange $by_x $first $last]]
        dict set chains $index [lmap entry $column {lindex $entry 0}]
    }
}

# A chain never ends on the first stage of a synchronizer, whose output may be metastable.
dict for {index members} $chains {
    if {[llength $members] < 2 || ![string match *sync_stage1* [[lindex $members end] getName]]} continue
    for {set at [expr {[llength $members] - 2}]} {$at >= 0} {incr at -1} {
        if {![string match *sync_stage1* [[lindex $members $at] getName]]} break
    }
    if {$at < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    set moved [lindex $members $at]
    set members [linsert [lreplace $members $at $at] end $moved]
    dict set chains $index $members
}

# STITCH
# A chain that already passes through the partitions starts from their last scan output, and
# the top's own flops follow it.
set report [open $build_dir/4_scan_chains.rpt w]
dict for {index members} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tail [$scan_out getNet]
    set head [$scan_in getNet]
    set through_partitions [expr {[source_block $tail] ne ""}]
    if {$through_partitions} {
        # The partitions' end of the chain leaves the port below, so its net loses the port's
        # name, which a reader of the layout would take for the port's own net.
        set head $tail
        $head rename "scan_partitions_$index"
    }
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $head
    }
    if {![llength $members]} {
        puts $report "chain $index: no flops of its own"
        continue
    }

    set previous $head
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    $scan_out disconnect
    if {$tail ne $head} {
        remove_dead_net $tail
    }
    $scan_out connect $previous

    set clock [lindex [dict keys [dict filter $scan_chains script {clock indices} {expr {$index in $indices}}]] 0]
    puts $report [format "chain %d: clock %s, %d flops%s, from %s to %s" $index $clock [llength $members] \
        [expr {$through_partitions ? " after the partitions" : ""}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $build_dir/4_scan_chains.rpt]

foreach inst [instances_of SDFH*] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
}
check_endpoints 4_scan_stitch {spare_*/D}

save_stage 4_scan_stitch
