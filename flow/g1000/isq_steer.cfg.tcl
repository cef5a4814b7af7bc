# FLOORPLAN
# The steer keeps its core area at the banks' new width and leaves 8.9 um of height to them.
set die_width 83.808                ;# 1,512 sites of core, on the grid of sites and M4/M5 tracks
set die_height 115.02               ;# 418 rows
set utilization_target 0            ;# no target on the grade's outline
