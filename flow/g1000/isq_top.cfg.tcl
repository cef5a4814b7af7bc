# FLOORPLAN
# The grade takes the 900 MHz block's slot: its outline and pins are those of the 900 MHz top,
# which the final top keeps. The wider partitions leave 5.95 um of east channel, and the
# channels between them shrink from 10 to 5 um, which leaves 6.3 um at the south.
set frozen_def build/isq_top/1_floorplan.def
set channel_between 5.0
