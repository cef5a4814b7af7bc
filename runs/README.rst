Runs
====

Each row is one layout run of a level at SS, with the stage that it reached. WNS and TNS are
setup at SS, hold is the worst of SS and FF, overflow counts the gcell edges over capacity at
global route, DRC counts the router's violations after detailed route, and area is the cells'
area at the last stage (SRAMs and partitions aside). The records named in the last column give
the cause and the fix.

== =================================  =========  ==============  ========  ========  =========  ===  ===  ======================================
#  run                                level      stage           WNS (ps)  TNS (ps)  hold (ps)  ovf  DRC  record
== =================================  =========  ==============  ========  ========  =========  ===  ===  ======================================
1  first placement, 86 um strip       isq_bank   placement       -22.3                                    Strip aspect ratio
1                                     isq_steer  placement       -506.3
1                                     isq_top    placement       -225.5
2  partitions widened to 77.76 um     isq_bank   placement       -31.6                                    Strip aspect ratio
2                                     isq_steer  placement       -421.8
2                                     isq_top    placement       -189.7
3  bank on the 68 um floorplan        isq_bank   detailed route  -16.8                          1    0    First full pass
4  first full pass, every level       isq_bank   GDS             +10.1     0         +13.0      2    0    First full pass
4                                     isq_steer  GDS             -313.5    -178,871  -5.4       115  0    Steer timing after layout
4                                     isq_top    GDS             -21.4     -32.3     +15.2      0    0    First full pass
5  steer RTL reworked                 isq_steer  GDS             +6.6      0         +7.5       8    0    Steer timing after layout
6  steer SRAM grid and clock buffers  isq_steer  GDS             +12.4     0         +11.9      5    0    Steer power grid and SRAM clocks
7  top on the new partitions          isq_top    GDS             +54.6     0         +15.2      0    0    First full pass
8  top M9 pairs under the bumps       isq_top    GDS             +61.2     0         +15.7      0    0    First full pass
9  partition pins cut at M5 pitch     isq_top    GDS             +61.2     0         +15.7      0    0    First full pass
10 final bank on the base floorplan   isq_bank   GDS             -12.7     -408.6    +14.3      3    0    Final revision on the frozen floorplan
11 final, load-tag budget 780 ps      isq_bank   GDS             +7.5      0         +12.6      12   0    Final revision on the frozen floorplan
11                                    isq_steer  GDS             +11.2     0         +13.3      3    0
11                                    isq_top    GDS             +41.4     0         +15.6      0    0
12 release run, clean checkout, base  isq_bank   sign-off        +10.4     0         +12.3      2    0    Release 1.0.1
12                                    isq_steer  sign-off        +26.1     0         +11.4      5    0
12                                    isq_top    sign-off        +59.8     0         +14.9      0    0
12 release run, final                 isq_bank   sign-off        +10.3     0         +12.2      12   0
12                                    isq_steer  sign-off        +31.5     0         +13.1      3    0
12                                    isq_top    sign-off        +47.8     0         +14.6      0    0
13 release 1.0.1, base                isq_bank   sign-off        +10.4     0         +12.3      2    0    Release 1.0.1
13                                    isq_steer  sign-off        +26.1     0         +11.4      5    0
13                                    isq_top    sign-off        +59.8     0         +14.9      0    0
13 release 1.0.1, final               isq_bank   sign-off        +10.3     0         +12.2      12   0
13                                    isq_steer  sign-off        +31.5     0         +13.1      3    0
13                                    isq_top    sign-off        +47.8     0         +14.6      0    0
14 steer SRAM gates, first tree hook  isq_steer  GDS             +16.0     0         +13.2           0    Power recovery
15 gates above the leaf, ICGx4        isq_steer  GDS             +22.3     0         +13.2      13   0    Power recovery
16 threshold stage, 10 / 50 ps        isq_bank   threshold       +10.0     0         +13.0      2    0    Power recovery
16                                    isq_steer  threshold       +10.1     0         +13.2      13   0
16                                    isq_top    sign-off slack  -3.2      -3.2      +15.0      0    0
17 port paths keep 20 ps more         isq_top    sign-off slack  +40.5     0         +14.9      0    0    Power recovery
17                                    isq_top f  sign-off slack  +45.2     0         +11.2      0    0
18 release 1.1, base                  isq_bank   sign-off        +10.4     0         +12.3      2    0    Power recovery
18                                    isq_steer  sign-off        +24.2     0         +12.3      13   0
18                                    isq_top    sign-off        +40.5     0         +14.9      0    0
18 release 1.1, final                 isq_bank   sign-off        +10.3     0         +12.2      12   0
18                                    isq_steer  sign-off        +28.3     0         +12.3      19   0
18                                    isq_top    sign-off        +45.2     0         +11.2      0    0
19 spare flops on the tree            isq_top f  detailed route  -1.8      -1.8      +13.9                Metal-only change
20 spare flops on their nearest leaf  isq_steer  detailed route  -5.9      -14.8
20                                    m1 top     ECO             +23.2     0         -7.3
21 change's clusters on the tree      m1 top     ECO             +27.1     0         +13.1                Metal-only change
22 cluster buffers above the leaves   isq_top    detailed route  +6.3      0         -3.1                 Metal-only change
23 buffers at far clusters            isq_top f  threshold       +46.4     0         +14.5                Metal-only change
23                                    m1 top     ECO             +29.9     0         +14.5
24 buffers beside every leaf          isq_top f  detailed route  -14.2               +13.8                Metal-only change
25 buffers beside far leaves          isq_top    threshold       +31.4     0         +12.7                Metal-only change
26 two buffers, 15% slew margin       isq_top f  threshold       +30.5     0         +13.8                Metal-only change
27 top slew margin 30%                isq_top    sign-off slack  -17.2     -17.2                          Metal-only change
28 top repair margin 60 ps            isq_top    sign-off slack  +25.0     0         +12.2                Metal-only change
29 top slew margin 50%                m1 top     sign-off slack  -3.2      -3.2      +13.2                Metal-only change
29 cancel gate after a near buffer    m1 top     sign-off slack  +19.7     0         +13.2
30 release 1.2, base                  isq_bank   sign-off        +13.8     0         +13.4                Metal-only change
30                                    isq_steer  sign-off        +27.1     0         +11.4
30                                    isq_top    sign-off        +36.8     0         +12.2
30 release 1.2, final                 isq_bank   sign-off        +7.3      0         +12.8                Metal-only change
30                                    isq_steer  sign-off        +27.1     0         +12.9
30                                    isq_top    sign-off        +35.6     0         +13.2
30 release 1.2, m1                    m1 top     sign-off        +19.7     0         +13.2                Metal-only change
31 release run of 0a29c3a             all seven  sign-off        as 30                                    Metal-only change
32 grade trial, m1 RTL at 1.0 ns      isq_bank   detailed route  -20.4     -1,303.6                       Speed grade 1000 MHz
32                                    isq_steer  detailed route  +24.1     0
32                                    isq_top    placement       +84.6     0
33 mask, 900 MHz bank outline         isq_bank   placement       -73.6                                    Speed grade 1000 MHz
34 mask at less area, wider bank      isq_bank   detailed route  -67.7     -78,032   +10.5                Speed grade 1000 MHz
35 repair at 10% area a 1% of period  isq_bank   detailed route  -69.3                +7.7                 Speed grade 1000 MHz
36 bank budgets from the placed top   isq_bank   detailed route  +15.4     0         +13.1                Speed grade 1000 MHz
36                                    isq_top    global route    -13.0                +15.8
37 banks on their 900 MHz centres     isq_bank   detailed route  +12.4     0         +11.3                Speed grade 1000 MHz
37                                    isq_top    global route    -8.9                 +15.5
38 wakeup pins bit by bit             isq_bank   detailed route  +2.3      0         +7.9                 Speed grade 1000 MHz
38                                    isq_top    global route    -22.2                +15.1
39 7.344 um between the partitions    isq_bank   threshold       +9.3      0         +12.2                Speed grade 1000 MHz
39                                    isq_steer  threshold       +10.1     0         +13.6
39                                    isq_top    detailed route  +15.7     0         +15.2      0    0
40 banks' clock pins balanced         isq_top    threshold       +17.3     0         +15.6      0    0    Speed grade 1000 MHz
41 release 1.3 record, grade          isq_bank   sign-off        +10.9     0         +10.8                Speed grade 1000 MHz
41                                    isq_steer  sign-off        +17.4     0         +13.2
41                                    isq_top    sign-off        +15.9     0         +14.7
41 release 1.3 record, 900 MHz        all seven  sign-off        as 30                                    Speed grade 1000 MHz
42 release run of fd33bc1, grade      isq_bank   sign-off        +10.9     0         +10.8                Speed grade 1000 MHz
42                                    isq_steer  sign-off        +17.4     0         +13.2
42                                    isq_top    sign-off        +15.9     0         +14.7
42 release run of fd33bc1, 900 MHz    all seven  sign-off        as 30                                    Speed grade 1000 MHz
43 clock ECO of the grade top         isq_top    ECO             +31.9     0                    0    0    Speed grade 1000 MHz
43 release 1.3.1 record, grade top    isq_top    sign-off        +14.4     0         +14.7
44 release run of 08b8790, grade      isq_top    sign-off        +14.4     0         +14.7                Speed grade 1000 MHz
44 release run of 08b8790, others     nine       sign-off        as 42
45 clock ECO on measured offsets      isq_top    ECO             +29.6     0         +38.2           0    Speed grade 1000 MHz
46 grade bank without the mask        isq_bank   threshold       +30.0     0         +11.7      3    0    Speed grade 1000 MHz
47 release 1.3.2 record, grade        isq_bank   sign-off        +10.9     0         +10.8                Speed grade 1000 MHz
47                                    isq_steer  sign-off        +17.4     0         +13.2
47                                    isq_top    sign-off        +10.0     0         +14.7
47 release 1.3.2 record, 900 MHz      all seven  sign-off        as 30                                    Speed grade 1000 MHz
48 release run of 306ff14, grade      isq_bank   sign-off        +10.9     0         +10.8                Speed grade 1000 MHz
48                                    isq_steer  sign-off        +17.4     0         +13.2
48                                    isq_top    sign-off        +10.0     0         +14.7
48 release run of 306ff14, 900 MHz    all seven  sign-off        as 30
49 tops after the register-port mend  isq_top    sign-off slack  +19.7     0         +13.9      0    0    Register port across resets
49                                    isq_top f  sign-off slack  +28.3     0         +12.4      0    0
49                                    m1 top     sign-off slack  +4.6      0         +12.4           0
49                                    grade top  detailed route                                 0    43
49 rip-up round of 29 nets            grade top  sign-off slack  +18.9     0         +12.5      0    0    Register port across resets
50 release 1.3.3 record, tops         isq_top    sign-off        +19.7     0         +13.9                Register port across resets
50                                    isq_top f  sign-off        +28.3     0         +12.4
50                                    m1 top     sign-off        +4.6      0         +12.4
50                                    grade top  sign-off        +18.9     0         +12.5
50 release 1.3.3 record, partitions   six        sign-off        as 30, 47                                Register port across resets
51 release run of b021496            all ten    sign-off        as 50                                    Register port across resets
== =================================  =========  ==============  ========  ========  =========  ===  ===  ======================================

Rows 45 to 48 are release 1.3.2's (runs record Speed grade 1000 MHz, section Release 1.3.2). Run 45
is the clock ECO in a scratch copy of run 43's routed top, with LVT buffers (its hold is at SS
alone), run 46 the trial of the grade's bank without the producer mask in a build folder of its
own, and run 47 the record run of release 1.3.2, every level rebuilt from a clean checkout and an
empty build. Run 48 is its release run on ``306ff14`` in the same checkout and build.

Rows 32 to 41 are release 1.3's (runs record Speed grade 1000 MHz), runs 32 to 40 the grade's
levels to the stage named in the working build, and run 41 the record run of release 1.3. Its
build is that of a first record run of ``1412887``, which rebuilt every level from synthesis and
was stopped in the grade bank's sign-off; ``21950d8`` changed no input of a layout, so the layouts
stood. Run 32 is the trial with the ``m1`` RTL on the 900 MHz floorplans.
The tops of runs 36 to 38 stopped at global route with 2,111, 1,117 and 1,158 gcell edges short
of tracks.

Rows 19 to 30 are release 1.2's (runs record Metal-only change), where ``isq_top f`` is the final
top and ``m1 top`` the top of revision m1. Runs 19 to 26 were judged at the stage named, or by
sign-off's timing and electrical checks alone for the slew and clock-slew misses that the record
gives, run 30 is the record run of release 1.2, every level rebuilt from a clean checkout, and run 31
the ``--release`` run on the release commit in the same build, with figures equal to run 30's.

Rows 14 to 18 are release 1.1's (runs record Power recovery). Row 14's overflow was not kept, and
row 17's ``isq_top f`` is the final revision's top. Run 16's top was judged only by the sign-off
command's slack check, which failed it; run 17 changed only the threshold stage, and run 18
rebuilt every level from a clean checkout with the same DEFs as run 17.

Areas at the last stage of runs 4 to 8: bank 3,049.7 um2, steer 5,393.5 um2 (run 4) and
5,414.6 um2 (run 6), top 33,940.7 um2 with the partitions' outlines counted as cells (run 8).
Runs 1 to 3 were made before these records kept area.

Run 13 rebuilt the same layouts as run 12 from synthesis, with byte-identical DEFs and the same
figures. Its steer counts
its SRAMs at their Liberty view's power, which the locked limits of run 12 had refused (0.0 mW
added, a value that the sign-off command stopped on at run time), so the steer's power and IR and
the top's IR with the steer's current come from run 13 alone: steer 51.9 mW and 0.84%, top 84.3 mW
and 1.62% (final 52.7 mW and 0.74%, 87.8 mW and 1.62%). Every level of both revisions is SIGNOFF
PASS in run 13.

The sign-off command's own figures, one row a level and figure, are kept in ``signoff.csv``,
which ``signoff run --record`` writes.

Placed slack and cell counts
----------------------------

The current layouts after placement and repair (stage 5, ideal clocks, SS, ``make flow``), with
the cell counts of their synthesis:

=========  ===============  ==============  ============  ===========  =====
level      synthesis cells  placed cells    placed WNS    utilization  SLVT
=========  ===============  ==============  ============  ===========  =====
isq_bank   17,607           20,582          +20.9 ps      53.84%       17.9%
isq_steer  30,681           35,158          +49.6 ps      57.81%       21.2%
isq_top    3,215            5,921           +94.9 ps      75.62%       1.6%
=========  ===============  ==============  ============  ===========  =====

All levels together hold 3,215 + 4 x 17,607 + 30,681 = 104,324 cells at synthesis, against the
specification's estimate of about 116,000. The bank is 17,607 cells at ``ENTRIES`` = 24, the
largest size that the architecture allows, against its estimate of 22,000, and the steer is
30,681 against 18,000 (run record First synthesis and the bank size). The top's utilization
counts the partitions' outlines.
