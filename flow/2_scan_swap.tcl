source flow/common.tcl
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# UNSCANNABLE FLOPS
# Every flop must have a scan twin, since the design has full scan.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
}

# SCAN FLOPS
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold flavour. The masters differ in
# their pins, so each flop is made anew under its old name. SE goes to scan_en, and SI waits
# for stitching after global placement.
set swapped 0
foreach inst [instances_of DFFHQNx*] {
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] - size flavour
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# A clock gate whose test enable the RTL ties low, such as the SRAM gates of the waiting
# buffer, takes scan_en here as well, so that the SRAMs are clocked in shift.
set gates 0
foreach inst [instances_of ICG*] {
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_enable} continue
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $se disconnect
    $se connect $scan_enable
    incr gates
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}
global_connect
puts "scan flops: $swapped, clock gates joined to scan_en: $gates"

lassign [utilization] cell_area core_area percent
puts [format "utilization: %.1f um2 of cells, taps and macros over %.1f um2 of core, %.2f%%" $cell_area $core_area $percent]

# OUTLINE FOR THE TARGET
# The rows that bring a partition to its target, with the taps that those rows take, for the
# die height in its settings.
if {$utilization_target > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set rows [expr {round(double([[$block getCoreArea] dy]) / $dbu / $row_height)}]
    set taps 0.0
    foreach tap [instances_of $tap_cell] {
        set master [$tap getMaster]
        set taps [expr {$taps + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set row_area [expr {$core_area / $rows}]
    set needed [expr {int(ceil(($cell_area - $taps) / ($row_area * $utilization_target / 100.0 - $taps / $rows)))}]
    puts [format "target: %d%% takes %d rows, a die height of %.2f um (%.1f um2 of cells and macros, %.1f um2 of taps now)" \
        $utilization_target $needed [expr {$needed * $row_height + 2 * $core_margin}] [expr {$cell_area - $taps}] $taps]
}

save_stage 2_scan_swap
