set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set threads 4
if {[info exists ::env(NUM_THREADS)]} {
    set threads $::env(NUM_THREADS)
}
set_thread_count $threads

set sdc_file constraints/$design.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}

# LIBRARIES
# Every threshold flavour is read at the slow corner, so that repair may swap between them.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set lib_files {}
foreach flavour {LVT RVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}

# DFFHQx4 has no scan twin, and the fractional sizes are too weak for this clock.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

set macro_lef_files {}
set macro_lib_files {}
set macro_straps {}
set strap_spacing {}
set signal_wire_layers {}
set spare_balanced {}
set frozen_def ""
set partition_places {}
set balanced_partitions {}
source flow/$design.cfg.tcl

# A speed grade's own settings follow the level's.
if {[info exists ::env(GRADE_CFG)]} {
    source $::env(GRADE_CFG)
}

proc read_libraries {} {
    foreach lef [concat $::lef_files $::macro_lef_files] {
        read_lef $lef
    }
    foreach lib [concat $::lib_files $::macro_lib_files] {
        read_liberty $lib
    }
}

# A constraint that matches nothing stops the stage, since it leaves paths untimed.
proc read_constraints {} {
    set log $::build_dir/[file rootname [file tail [info script]]]_sdc.log
    log_begin $log
    read_sdc $::sdc_file
    log_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    set misses [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
    if {[llength $misses]} {
        puts [join $misses \n]
        error "constraints in $::sdc_file match nothing"
    }

    source $::platform_dir/setRC.tcl
    # Clock wires are estimated on M5, where the tree will run, not at the platform's average.
    set_wire_rc -clock -layer M5
    if {[llength $::signal_wire_layers]} {
        set_wire_rc -signal -layers $::signal_wire_layers
    }
    set_dont_use $::dont_use_cells
}

proc set_layers {} {
    lassign $::routing_layers bottom top
    set_routing_layers -signal $bottom-$top -clock M4-$top
}

# Settings of the router's own, which the make include gives and each database keeps.
proc router_settings {} {
    if {[info exists ::env(PNR_DESIGN_TCL)]} {
        eval $::env(PNR_DESIGN_TCL)
    }
}

proc open_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    router_settings
    read_constraints
    set_layers
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc sorted_by_name {insts} {
    set names [lsort -dictionary [lmap inst $insts {$inst getName}]]
    lmap name $names {[ord::get_db_block] findInst $name}
}

# Cell area with taps and macros, over the core area, in um2 and percent.
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    list [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {100.0 * $area / $core_area}]
}

# Unconstrained endpoints other than those that match one of the patterns stop the stage.
# Endpoints that only a path delay times, such as the first stages of the reset
# synchronizers, count as constrained.
proc check_endpoints {stage {allowed {}}} {
    set path $::build_dir/${stage}_unconstrained.rpt
    check_setup -unconstrained_endpoints -verbose > $path
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set missed {}
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line - pin]} continue
        if {[llength [lmap pattern $allowed {if {[string match $pattern $pin]} {set pattern} else continue}]]} continue
        if {abs([get_property [get_pins $pin] slack_max]) < 1e20} continue
        lappend missed $pin
    }
    if {[llength $missed]} {
        puts [join [lrange $missed 0 19] \n]
        error "[llength $missed] unconstrained endpoints, see $path"
    }
}
