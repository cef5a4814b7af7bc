# FLOORPLAN
# The producer masks take the bank from 2,754 to 3,989 um2 of cells in synthesis, and their first
# form stood at 87.7% of the 900 MHz core once placed. The bank grows inside the frozen top into
# its west, east and between channels, which the 900 MHz top filled to 2%, 10% and 8%.
set die_width 85.536                ;# 1,544 sites of core, on the grid of sites and M4/M5 tracks
set die_height 77.76                ;# 280 rows, the 900 MHz pitch of the banks less 7.344 um
set utilization_target 0            ;# no target on the grade's outline

# REPAIR
set setup_margin 20                 ;# ps: the loop ended 12.6 ps short of the period with none, and 10 left 2.3 ps routed

# PINS
# Each bank sees the other banks' grants in other wakeup slots, so a wakeup net enters the four
# banks at other pins. With the slots side by side, those jogs ran up to 24 um along the 5.184 um
# channels between the banks and overflowed 961 gcell edges there at global route. The wakeup
# pins are ordered bit by bit across the eight slots, so that a jog is at most seven pins long.
set wake_pins {}
foreach {bus width} {wake_valid 1 wake_tag 8 wake_shadow 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
        for {set slot 0} {$slot < 8} {incr slot} {
            lappend wake_pins "$bus\[[expr {$slot * $width + $bit}]\]"
        }
    }
}
set pin_groups [lmap group $pin_groups {
    if {[string match *wake_valid* [lindex $group 5]]} {
        lreplace $group 5 5 $wake_pins
    } else {
        set group
    }
}]
