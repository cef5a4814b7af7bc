set design $::env(DESIGN)
set out $::env(BUILD_DIR)/synth
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $design {*}$boxes {*}$::env(SYNTH_FILES)

# REGISTERS
# Constant and equal registers stay, so that every register of the RTL has its flop and the
# sign-off comparison against the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set sdc_file constraints/$design.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, so the clock tree must earn the
# ports no time. A zero latency puts ports and registers on one edge.
set_clock_latency 0 [all_clocks]

# BUILD
# SLVT is held to a quarter of the cells per level. A higher price on the leakiest twin keeps
# synthesis well below that, since repair after placement adds more.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$design.v

# CELL COUNTS
# Buffers and ties are counted apart, as sign-off counts logic cells without them.
set total 0
set buffers 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {^(BUF|HB|TIE)} $master]} {
        incr buffers
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set logic [expr {$total - $buffers}]
set slvt_pct [expr {100.0 * $slvt / $total}]
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells $logic"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_pct %.1f" $slvt_pct]
puts $counts [format "setup_slack_ps %.1f" [worst_slack -max]]
close $counts
puts [format "%s: %d cells, %d logic, SLVT %.1f%%, worst setup slack %.1f ps" \
    $design $total $logic $slvt_pct [worst_slack -max]]

# SLVT SHARE
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    puts "ERROR: SLVT share [format %.1f $slvt_pct]% is over $::env(SLVT_MAX_PCT)%"
    exit 1
}
