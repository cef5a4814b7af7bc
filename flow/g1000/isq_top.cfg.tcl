# FLOORPLAN
# The grade takes the 900 MHz block's slot: its outline and pins are those of the 900 MHz top,
# which the final top keeps. Each bank is centred where its 900 MHz bank was, so that its issue
# pins meet the top's frozen ones: with the banks stacked at 5 um, they stood 1 to 10 um away,
# and the jogs overflowed the east channel (610 gcell edges) and the channels between the banks
# (1,100). The bank pitch of 85.104 um leaves 5.184 um between the partitions, 9.312 um at the
# south and 5.064 um at the north; the east channel is 5.952 um.
set frozen_def build/isq_top/1_floorplan.def
set partition_places {
    u_steer {6.0 349.728}
    u_bank0 {6.0 264.624}
    u_bank1 {6.0 179.520}
    u_bank2 {6.0 94.416}
    u_bank3 {6.0 9.312}
}
