# FLOORPLAN
# The producer masks take the bank from 2,754 to 3,989 um2 of cells in synthesis, and their first
# form stood at 87.7% of the 900 MHz core once placed. The bank grows inside the frozen top into
# its east and between channels, which the 900 MHz top filled to 10% and 8%.
set die_width 83.808                ;# 1,512 sites of core, on the grid of sites and M4/M5 tracks
set die_height 79.92                ;# 288 rows, the 900 MHz pitch of the banks less 5.184 um
set utilization_target 0            ;# no target on the grade's outline

# REPAIR
set setup_margin 10                 ;# ps: the loop ended 12.6 ps short of the period with none
