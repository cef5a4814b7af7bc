source flow/common.tcl
open_stage 3_gplace

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER
# kind, master, count. Every spare is LVT and named spare_TAG_KINDN, where TAG names its cluster.
set spare_cells {
    inv  INVx1_ASAP7_75t_L   2
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L  2
    and  AND2x2_ASAP7_75t_L  1
    or   OR2x2_ASAP7_75t_L   1
    ao   AO22x1_ASAP7_75t_L  1
    oai  OAI22x1_ASAP7_75t_L 1
    xor  XOR2x1_ASAP7_75t_L  1
    buf  BUFx4_ASAP7_75t_L   1
    ff   SDFHx1_ASAP7_75t_L  2
}
set tie_master TIELOx1_ASAP7_75t_L

proc um {value} {
    expr {double($value) / $::dbu}
}

# FREE AREA
# Spares go where rows are free of macros, partitions, their halos and hard blockages.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set clearance [expr {$macro_halo * 0.27 + 1.0}]
set obstacles {}
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[um [$box xMin]] - $clearance}] [expr {[um [$box yMin]] - $clearance}] \
        [expr {[um [$box xMax]] + $clearance}] [expr {[um [$box yMax]] + $clearance}]]
    if {[[$inst getMaster] getName] in $partition_stack} {
        lappend partitions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + 1.0 || $x > $x1 - 3.0 || $y < $y0 + 0.5 || $y > $y1 - 1.5} {
        return 0
    }
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}

# The free point nearest to the target within a search box, on a grid of half a micrometre.
proc nearest_free {x y box} {
    lassign $box x0 y0 x1 y1
    set best ""
    set best_distance 1e9
    for {set px $x0} {$px <= $x1} {set px [expr {$px + 0.5}]} {
        for {set py $y0} {$py <= $y1} {set py [expr {$py + 0.5}]} {
            if {![is_free $px $py]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no free place for a spare cluster near [format {(%.1f, %.1f)} $x $y]"
    }
    return $best
}

# TARGETS
# tag, x, y, clock port. A partition takes a cluster in every square of about spare_square um.
# The top takes one every spare_pitch um along each channel, one at the cancel's pin and one
# beside the register port's cfg_clk logic.
set targets {}
lassign $core_box cx0 cy0 cx1 cy1
if {![llength $partition_stack]} {
    set columns [expr {max(1, round(($cx1 - $cx0) / $spare_square))}]
    set rows [expr {max(1, round(($cy1 - $cy0) / $spare_square))}]
    set width [expr {($cx1 - $cx0) / $columns}]
    set height [expr {($cy1 - $cy0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set square [list [expr {$cx0 + $column * $width}] [expr {$cy0 + $row * $height}] \
                [expr {$cx0 + ($column + 1) * $width}] [expr {$cy0 + ($row + 1) * $height}]]
            set x [expr {$cx0 + ($column + 0.5) * $width}]
            set y [expr {$cy0 + ($row + 0.5) * $height}]
            lappend targets [list r${row}c${column} {*}[nearest_free $x $y $square] clk]
        }
    }
} else {
    set px0 [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]]
    set px1 [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]]
    set stack [lsort -real -index 1 $partitions]

    # CHANNELS
    # name, box, long axis
    set channels [list \
        [list w [list $cx0 $cy0 $px0 $cy1] y] \
        [list e [list $px1 $cy0 $cx1 $cy1] y] \
        [list s [list $px0 $cy0 $px1 [lindex $stack 0 1]] x] \
        [list n [list $px0 [lindex $stack end 3] $px1 $cy1] x]]
    for {set gap 0} {$gap < [llength $stack] - 1} {incr gap} {
        lappend channels [list b${gap}x [list $px0 [lindex $stack $gap 3] $px1 [lindex $stack [expr {$gap + 1}] 1]] x]
    }
    foreach channel $channels {
        lassign $channel name box axis
        lassign $box x0 y0 x1 y1
        if {$axis eq "y"} {
            set length [expr {$y1 - $y0}]
        } else {
            set length [expr {$x1 - $x0}]
        }
        set count [expr {max(1, round($length / $spare_pitch))}]
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {($index + 0.5) * $length / $count}]
            if {$axis eq "y"} {
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {$y0 + $along}]
            } else {
                set x [expr {$x0 + $along}]
                set y [expr {($y0 + $y1) / 2}]
            }
            lappend targets [list [format %s%02d $name $index] {*}[nearest_free $x $y $box] clk]
        }
    }

    # CANCEL
    # The cluster stands between the cancel's pin and its fan-out, where the pin's buffer will be.
    set pin_box [[lindex [[$block findBTerm ld_cancel] getBPins] 0] getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    lappend targets [list cancel {*}[nearest_free $x $y [list $cx0 [expr {$y - 10}] $px0 [expr {$y + 10}]]] clk]

    # REGISTER PORT
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_regport_cfg.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $xs]} {
        error "no cell of the register port's cfg_clk side"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend targets [list regport {*}[nearest_free $x $y [list $cx0 [expr {$y - 20}] $cx1 [expr {$y + 20}]]] cfg_clk]
}

# CELLS
# Each cluster is laid out in rows of about three micrometres from its target, and legalization
# then puts it on free sites nearby. Gate inputs and flop data inputs are tied low, gate outputs
# stay open, and the flops take their clock's port net and scan_en, so that the tree and the
# scan chains take them like any other flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set spares {}
set report [open $build_dir/3_spares.rpt w]
foreach target $targets {
    lassign $target tag x y clock
    set clock_net [[$block findBTerm $clock] getNet]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${tag}_tielo0]
    set tie_net [odb::dbNet_create $block spare_${tag}_tielo0_l]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${tag}_$kind$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK {$iterm connect $clock_net}
                    SE {$iterm connect $scan_enable}
                    SI {}
                    default {$iterm connect $tie_net}
                }
            }
            lappend cells $inst
        }
    }
    set offset 0.0
    set row 0
    foreach inst $cells {
        set width [um [[$inst getMaster] getWidth]]
        if {$offset + $width > 3.0 && $offset > 0} {
            set offset 0.0
            incr row
        }
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
    }
    lappend spares {*}$cells
    puts $report [format "%s: target (%.2f, %.2f), %d cells, flops on %s" $tag $x $y [llength $cells] $clock]
}
global_connect

# LEGALIZATION
# The spares are then fixed in place, and gates and ties are dont_touch. The flops are not,
# since stitching, hold repair on their scan inputs and the tree builder all refuse one.
detailed_placement
set displaced 0.0
foreach target $targets {
    lassign $target tag x y
    foreach inst $spares {
        if {![string match spare_${tag}_* [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        set displaced [expr {max($displaced, abs([um $ix] - $x) + abs([um $iy] - $y))}]
    }
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts $report [format "clusters %d, spare cells %d, largest distance from a target %.2f um" \
    [llength $targets] [llength $spares] $displaced]
close $report
puts [exec cat $build_dir/3_spares.rpt]
if {$displaced > 8.0} {
    error "a spare landed [format %.1f $displaced] um from its target"
}

check_endpoints 3_spares {*/SI spare_*/D}
save_stage 3_spares
