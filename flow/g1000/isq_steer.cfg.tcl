# FLOORPLAN
# The steer takes the height that the banks leave under the top's north channel.
set die_width 85.536                ;# 1,544 sites of core, on the grid of sites and M4/M5 tracks
set die_height 125.28               ;# 456 rows, from the banks to the north channel
set utilization_target 0            ;# no target on the grade's outline
