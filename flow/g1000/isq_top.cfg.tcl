# FLOORPLAN
# The grade takes the 900 MHz block's slot: its outline and pins are those of the 900 MHz top,
# which the final top keeps. Each bank is centred where its 900 MHz bank was, so that its issue
# pins meet the top's frozen ones: with the banks stacked at 5 um, they stood 1 to 10 um away,
# and the jogs overflowed the east channel (610 gcell edges). The bank pitch stays 85.104 um.
# With 5.184 um between the banks, the dispatch bus's repeaters and their jogs overflowed 1,158
# gcell edges of those channels, so they are 7.344 um, as the 900 MHz top filled them to 8% at
# 10 um. The west channel is 4.272 um, the east 5.952 um, the south 10.416 um and the north
# 5.04 um.
set frozen_def build/isq_top/1_floorplan.def
set channel_west 4.272
set partition_places {
    u_steer {4.272 350.832}
    u_bank0 {4.272 265.728}
    u_bank1 {4.272 180.624}
    u_bank2 {4.272 95.520}
    u_bank3 {4.272 10.416}
}

# CLOCK TREE
set balanced_partitions {u_bank0 u_bank1 u_bank2 u_bank3}
