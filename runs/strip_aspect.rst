Strip aspect ratio
==================

The first placement used the plan's 86 um strip (68 um partitions). With the
synthesized areas at the specification's utilization (bank 49%, steer 53%) the
partitions came out at 68 x 85.6 um and 68 x 139 um, and the strip at
86 x 538 um, about 1:6.3. The requirements ask for about 1:5.

The plan's channels were kept (west 6, east 12, north 5, four of 10, south 12 um)
and the partitions widened. The five partitions need 31,150 um2 of core, and an
exact 1:5 needs 77.9 um partitions. The partitions take 77.76 um, which is 1,400 sites and on
the 48 nm track grid.

=========  ===================  =======================  ===================
level      outline before (um)  outline after (um)       placed WNS
=========  ===================  =======================  ===================
isq_bank   68 x 85.59           77.76 x 75.06            -22.3 to -31.6 ps
isq_steer  68 x 139.05          77.76 x 123.93           -506.3 to -421.8 ps
isq_top    86 x 538.42 (1:6.3)  95.76 x 481.15 (1:5.02)  -225.5 to -189.7 ps
=========  ===================  =======================  ===================

Utilization at the floorplan was 48.82% (bank) and 52.90% (steer), placed
51.91% and 55.90%. The steer's and the top's misses came from the steer's
steering logic and from its timing view, not from the floorplan.

In the same run ``scan_en`` got a flow-only multicycle path of nine cycles (the
10 ns shift period). Without it, repair timed the static enable at the
functional clock with a 444 ps input delay, and the top read -161 ps into the
steer's ``scan_en`` pin.
