source flow/common.tcl

read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
router_settings
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# A level that takes another layout's slot (frozen_def) keeps its outline and signal pins.
# Otherwise a top takes its height from the stack of partitions and channels.
set partitions {}
foreach master $partition_stack {
    lappend partitions {*}[sorted_by_name [instances_of $master]]
}
if {$frozen_def ne ""} {
    puts [exec python3 flow/g1000/frozen_pins.py $frozen_def $build_dir/1_floorplan_frozen.tcl]
    source $build_dir/1_floorplan_frozen.tcl
} elseif {[llength $partition_stack]} {
    set stack_height [expr {$channel_north + $channel_south + $channel_between * ([llength $partitions] - 1)}]
    foreach inst $partitions {
        set stack_height [expr {$stack_height + double([[$inst getMaster] getHeight]) / $dbu}]
    }
    set die_height [expr {round($stack_height / $block_grid) * $block_grid}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# PARTITIONS
# Partitions are stacked from the north in the order of the list, each on the grid of the
# M4 and M5 tracks, so that their pins meet the top's tracks, unless their places are given.
if {[llength $partition_places]} {
    foreach inst $partitions {
        lassign [dict get $partition_places [$inst getName]] x y
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }
} elseif {[llength $partition_stack]} {
    set y [expr {$die_height - $channel_north}]
    foreach inst $partitions {
        set y [expr {$y - double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {floor($y / $block_grid) * $block_grid}]
        place_macro -macro_name [$inst getName] -location [list $channel_west $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y - $channel_between}]
    }
    set south [expr {$y + $channel_between}]
    if {$south < 0 || $south > $channel_max} {
        error [format "the south channel is %.3f um, outside 0 to %.1f um" $south $channel_max]
    }
    puts [format "south channel %.3f um" $south]
}

# SRAMS
# Two columns along the west and east edges of the core, their pins facing the logic between
# them. The pins of the macro are on its west edge, so the west column is mirrored. The
# columns hold the SRAM banks from north to south in pairs, with a gap at mid-height for the
# west and east pins. Each bank's two halves sit at the same height.
if {$sram_master ne ""} {
    set srams [sorted_by_name [instances_of $sram_master]]
    set master [[lindex $srams 0] getMaster]
    set sram_width [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    set rows [expr {[llength $srams] / [llength $sram_columns]}]
    foreach inst $srams index [lsearch -all $srams *] {
        set row [expr {$index / [llength $sram_columns]}]
        set column [lindex $sram_columns [expr {$index % [llength $sram_columns]}]]
        if {$row < $rows / 2} {
            set y [expr {$core_uy - $sram_edge_gap - ($row + 1) * $sram_height}]
        } else {
            set y [expr {$core_ly + $sram_edge_gap + ($rows - 1 - $row) * $sram_height}]
        }
        set y [expr {floor($y / $block_grid) * $block_grid}]
        if {$column eq "west"} {
            place_macro -macro_name [$inst getName] -location [list $core_lx $y] -orientation MY -exact
        } else {
            place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $sram_width}] $y] -orientation R0 -exact
        }
        $inst setPlacementStatus FIRM
    }
}

# PINS
# Each group is spread evenly over a span of its edge, measured from the centre of an anchor
# (the die or an instance), in the order of its ports, one port to a track.
proc expand_ports {items} {
    set ports {}
    foreach item $items {
        if {[lindex $item 0] eq "slots"} {
            lassign $item - first count
            for {set slot $first} {$slot < $first + $count} {incr slot} {
                foreach field [lrange $item 3 end] {
                    lassign $field bus width stride
                    if {$stride eq ""} {
                        set base [expr {$slot * $width}]
                        set stride 1
                    } else {
                        set base $slot
                    }
                    for {set bit 0} {$bit < $width} {incr bit} {
                        lappend ports "$bus\[[expr {$base + $bit * $stride}]\]"
                    }
                }
            }
        } elseif {[llength $item] == 2} {
            lassign $item bus width
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $item
        }
    }
    return $ports
}

proc place_pin_group {edge layer anchor from to items} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$anchor eq "die"} {
        set box [$block getDieArea]
    } else {
        set box [[$block findInst $anchor] getBBox]
    }
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin - pitch
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
        lassign [$grid getGridPatternY 0] origin - pitch
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set ports [expand_ports $items]
    set step [expr {($to - $from) * $dbu / [llength $ports]}]
    set start [expr {$centre + $from * $dbu}]
    set last -1
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "no port $port for the $edge edge"
        }
        set track [expr {max($last + 1, round(($start + $step / 2 - $origin) / $pitch))}]
        set along [expr {double($origin + $track * $pitch) / $dbu}]
        switch $edge {
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
            south {set location [list $along 0]}
            west {set location [list 0 $along]}
            east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set last $track
        set start [expr {$start + $step}]
    }
}

if {$frozen_def ne ""} {
    foreach pin $frozen_pins {
        lassign $pin port layer location size
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    }
} else {
    foreach group $pin_groups {
        place_pin_group {*}$group
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin group"
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width pitch offset} $straps {
    set spacing {}
    if {[dict exists $strap_spacing $layer]} {
        set spacing [list -spacing [dict get $strap_spacing $layer]]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$spacing
}
foreach {lower upper cut_pitch} $strap_connects {
    if {$cut_pitch eq "-"} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

set macro_grids {}
foreach {grid cells lower upper cut_pitch} $macro_connects {
    if {$grid ni $macro_grids} {
        lappend macro_grids $grid
        define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo $macro_halo
        foreach {strap_grid layer width pitch offset} $macro_straps {
            if {$strap_grid eq $grid} {
                add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
            }
        }
    }
    if {$cut_pitch eq "-"} {
        add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}
pdngen

# KEEP-OUTS
# Partial blockages beside the SRAM pins keep room for the hold buffers of the macro inputs.
# They leave out the columns of taps and end caps, which the placement check would find
# inside them.
if {$sram_master ne ""} {
    set taps [instances_of $tap_cell]
    foreach inst [instances_of $sram_master] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set lx [expr {[$box xMax] + round($macro_halo * $dbu)}]
            set ux [expr {$lx + round($hold_room_width * $dbu)}]
        } else {
            set ux [expr {[$box xMin] - round($macro_halo * $dbu)}]
            set lx [expr {$ux - round($hold_room_width * $dbu)}]
        }
        set free [list [list $lx $ux]]
        foreach tap $taps {
            set tap_box [$tap getBBox]
            if {[$tap_box xMax] <= $lx || [$tap_box xMin] >= $ux ||
                [$tap_box yMax] <= [$box yMin] || [$tap_box yMin] >= [$box yMax]} continue
            set pieces {}
            foreach piece $free {
                lassign $piece from to
                if {[$tap_box xMin] > $from} {
                    lappend pieces [list $from [expr {min($to, [$tap_box xMin])}]]
                }
                if {[$tap_box xMax] < $to} {
                    lappend pieces [list [expr {max($from, [$tap_box xMax])}] $to]
                }
            }
            set free $pieces
        }
        foreach piece $free {
            lassign $piece from to
            if {$to <= $from} continue
            create_blockage -max_density $hold_room_density -region [list \
                [expr {double($from) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double($to) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 1_floorplan
