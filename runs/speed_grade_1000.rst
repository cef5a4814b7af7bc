Speed grade 1000 MHz (releases 1.3 to 1.3.2)
============================================

Release 1.3 adds the 1000 MHz grade of the block, revision ``m1`` at 1.0 GHz at SS, in the 900 MHz
block's slot. The plan is in the Lunenburg-ISQ design plan, section Speed grade 1000 MHz, and its
review in rows G1 to G5 of the Lunenburg-ISQ design review. The grade's levels are
``isq_bank_1000``, ``isq_steer_1000`` and ``isq_top_1000``.

Path classes come from ``flow/g1000/path_dump.tcl``: the worst setup path at SS of each class,
chosen by its start and end (the bank's loop runs between the entries' state, age and producer
registers; the top's classes end or start at the partitions' pins). Placed figures have ideal
clocks and placement wires; routed figures have propagated clocks and extracted wires.

Trial
-----

The ``m1`` RTL unchanged, with only the grade's constraints (every port budget at its 900 MHz
share of the period), synthesized and laid out at 1.0 ns on the 900 MHz floorplans, with scan
flops, clock gates, OCV and uncertainty (``make G_FLOORPLAN=900
G_PATCHES=eco/g1000/constraints.patch G_DIR=build/g1000_trial``, repair at its default price).
The partitions ran to GDS, since the top is placed on their views, and the top to placement.

=========  ==============  ======  ======  ==============  ======  ======
level      synthesis       placed  placed  placed WNS ps   routed  routed
           um2 (cells)     cells   util %  (SLVT %)        WNS ps  SLVT %
=========  ==============  ======  ======  ==============  ======  ======
isq_bank   2,754 (19,354)  22,447  58.6    -7.3 (23.2)     -20.4   24.9
isq_steer  4,752 (32,838)  37,690  60.9    +34.0 (25.6)    +24.1   19.6
isq_top    448 (3,224)     6,677   75.8    +84.6 (3.3)
=========  ==============  ======  ======  ==============  ======  ======

The trial's worst path of each class:

=========  ======================  ==========  ==========  ======================================
level      class                   placed ps   routed ps   routed worst path
=========  ======================  ==========  ==========  ======================================
isq_bank   loop                    +6.4        +14.2       registered cancel to an entry's
                                                           own-grant shadow flop, 26 cells
isq_bank   load-tag match          -7.3        -20.4       ``ld_tag`` to a ready flop, 10 cells
isq_bank   dispatch bus            -5.2        -19.7       ``alloc_valid`` to a ready flop
isq_bank   cross-bank wakeup in    -2.7        -8.0        ``wake_tag`` to a load-mask flop
isq_bank   grant out               +53.8       +64.9       registered cancel to ``gnt_shadow``
isq_bank   issue staging           +24.5       +2.0        ``free_count`` register to its port
isq_steer  SRAM read, write        +131.1      +77.7       scoreboard tag to the SRAM's write
                                                           enable (write); reads +605.6
isq_steer  scoreboard              +54.6       +42.0       scoreboard to the waiting buffer's
                                                           count
isq_steer  dispatch bus out        +34.0       +24.1       ``alloc_uop`` register to its port
isq_steer  load-tag match          +77.6       +34.5       ``ld_tag`` to the snoop register
isq_steer  cross-bank wakeup in    +122.7      +45.9       ``wake_tag`` to the snoop register
isq_steer  register port           +104.8      +33.2       ``cfg_bank_enable`` to its register
isq_steer  steer pipeline          +51.1       +33.9       stage 2 sources to the port register
isq_top    cross-bank wakeup       +151.5                  bank 3's wakeup register to bank 0's
                                                           ``wake_tag``
isq_top    dispatch bus            +164.2                  ``u_steer/alloc_valid`` to bank 3
isq_top    dispatch in             +84.7                   ``disp_valid`` to the steer
isq_top    issue staging           +190.6                  bank 2's ``iss_uop`` to its staging
                                                           register
isq_top    load-tag match          +125.1                  ``cpl_tag`` to bank 0
isq_top    register port           +251.8                  ``cfg_clk`` address to the core's
                                                           read data
isq_top    credits                 +131.7                  bank 3's ``free_count`` to its credit
                                                           counter
=========  ======================  ==========  ==========  ======================================

The loop of the ``m1`` bank came out better than the plan's estimate of -71 ps (+14.2 ps routed),
while the bank's port paths missed by up to 20 ps on budgets that kept their 900 MHz share. The
top's classes are placed figures against the trial partitions' views, so they hold the banks'
own port paths, and had at least 85 ps to spare.

Producer mask and the bank
--------------------------

The producer mask (``eco/g1000/bank.patch``) takes the grant-to-tag mux and the comparators off
the own-bank wakeup. Its first form, with the broadcast and valid terms taken once for every bit,
took the bank from 19,354 cells and 2,754 um2 to 30,928 cells and 4,211 um2 in synthesis, and
placed on the 900 MHz bank's outline it filled 87.7% of the core and missed by 73.6 ps. Folding
the broadcast into each bit at its load and sharing the row, column and grant terms brought it to
27,867 cells and 3,989 um2 (synthesis slack estimate -1.7 ps against -237.5 ps), with the same
function by the comparison bench and the locked bench. With the final budgets synthesis gives
27,123 cells and 3,856 um2.

Each step below is one run of the grade's bank to detailed route at SS.

==  =====================================  =========  ===========  ===========  ======  ======
#   change                                 outline    placed WNS   routed WNS   SLVT %  util %
                                           um         ps           ps                   routed
==  =====================================  =========  ===========  ===========  ======  ======
1   mask, first form, 900 MHz outline      77.76      -73.6                             87.7
                                           x 75.06                                      placed
2   mask at less area                      83.808     -66.5        -67.7        23.9    75.3
                                           x 83.70
3   repair prices 1% of period at 10%      same       -38.5        -69.3        23.4    78.0
    of area, closes ends within reach
4   port budgets from the placed top,      same       +31.3        +15.4        23.9    74.2
    repair aims 10 ps high
5   banks on their 900 MHz centres         83.808     +34.1        +12.4        24.0    76.8
                                           x 79.92
6   wakeup pins bit by bit                 same       +33.2        +2.3         22.0    77.9
7   7.344 um between the partitions,       85.536     +25.7        +9.3         23.8    78.6
    repair aims 20 ps high                 x 77.76
==  =====================================  =========  ===========  ===========  ======  ======

Step 3's repair bought placement slack with SLVT (36.5% before the cap), which the cap then
took back. Step 4 found the cause. The bank missed on its port paths (load tags -65.0 ps, dispatch
bus -69.3 ps, wakeup -27.7 ps, completion -58.5 ps against budgets at their 900 MHz share),
while the placed top had 108 to 178 ps to spare at the same pins against the routed bank's views.
The budgets moved to what the top delivers plus 80 ps for its tree and routes (table in the bank's
constraints), which left the loop itself (-12.6 ps, registered cancel -6.1 ps) as the bank's
worst, and the 10 ps repair aim closed it. Steps 5 to 7 follow the top's floorplan below.

The final bank's worst path of each class, placed (ideal clocks, step 7) and routed (extracted):

=====================  =========  =========  ==================================================
class                  placed ps  routed ps  routed worst path
=====================  =========  =========  ==================================================
loop                   +63.9      +22.2      an entry's ready to another entry's load mask,
                                             20 cells
loop from the cancel   +52.2      +36.3      registered cancel to a load mask, 21 cells
load-tag match         +25.7      +17.3      ``ld_tag`` to a ready flop, 9 cells
dispatch bus           +30.2      +9.3       ``alloc_valid`` to a load mask, 18 cells
cross-bank wakeup in   +44.1      +17.0      ``wake_tag`` to a ready flop
grant out              +61.2      +48.8      an entry's ready to ``gnt_shadow``
issue staging          +55.7      +38.6      a load mask to the free count
=====================  =========  =========  ==================================================

Against the trial's ``m1`` bank (loop +14.2 ps routed on the smaller outline, load tags -20.4 ps
on their 900 MHz share), the mask leaves the loop 22.2 ps of slack with a larger bank and its
own-bank wakeup free of the tag compare.

The grade's floorplan
---------------------

Each run below is the grade's top to global or detailed route on the partitions of the row
before it.

==  ==============================================  ==============  ===========  ==========
#   floorplan                                       top WNS ps      overflow     flat SS
==  ==============================================  ==============  ===========  ==========
1   banks 83.808 x 83.70 um stacked 5 um apart,     -13.0 (global)  2,111
    steer 115.02 um tall
2   banks 83.808 x 79.92 um centred on their        -8.9 (global)   1,117
    900 MHz places (pitch 85.104 um, 5.184 um
    between)
3   as 2, the bank's wakeup pins bit by bit         -22.2 (global)  1,158
4   banks 85.536 x 77.76 um, 7.344 um between,      +15.7 (route)   0            +10.2
    west channel 4.272 um
5   as 4, banks' clock pins balanced                +17.3 (route)   0            +8.5
6   as 5, finished by the clock ECO                 +31.9 (ECO)     0            +9.9
==  ==============================================  ==============  ===========  ==========

Run 1's congestion lay in the east channel (610 gcell edges, vertical) and the channels between
the banks (1,100, horizontal). Its banks' issue pins stood 1 to 10 um from the top's frozen issue
pins, which the 900 MHz banks' places set, and the worst overflow followed the offset bank by
bank, so the banks went back to their 900 MHz centres. Run 2 cleared most of the east channel
(121 left), while the channels between banks 0, 1 and 2 kept about 960. The nets there were
first taken for the wakeup buses, which enter the four banks at other slots; ordering the wakeup
pins bit by bit (run 3) left the count as it was, and the congestion map then named the dispatch
bus and its repeaters (``alloc_uop``, ``load_slew``, ``rebuffer``) in those channels. Run 4 gave
them 7.344 um, as the 900 MHz top had filled its 10 um channels to 8%, and took the banks' lost
height from the west channel. The pin order of run 3 stayed, since it shortens the wakeup jogs.

Flat timing of run 4 passed setup (+10.2 ps at SS) and hold (+30.1 ps at SS, +5.5 ps at FF), with
a clock spread of 75.6 ps, but the register pair figure (latest late arrival less earliest early
arrival) was 114.2 ps at SS against the 100 ps target. The top's tree had put the banks' clock
pins 45 ps apart, the bank beside the clock port the earliest. Run 5 buffers each bank's clock
pin that is more than 5 ps earlier than the latest: bank 0 took one buffer, bank 1 two and bank 2
one, 10 to 30 ps each, which brought the pair figure to 110.8 ps and the spread to 64.9 ps. The
steer's registers (235.7 ps earliest) against bank 2's latest (346.5 ps) now set it. Two other
forms (a buffer taken back when it overshot, and no buffer for a gap under 10 ps) would have
left about 95 ps by an estimate from run 5's flat arrivals less the buffers' placed delays, but
both gave detailed routes with 16 shorts at bank 2's wakeup pins, which extraction stopped on, so
neither was timed flat.

Run 6 is the clock ECO of the next section, which finishes the top of run 5.

The top's worst path of each class in run 5, routed and extracted, against the partitions' views:

======================  ========  ====================================================
class                   slack ps  worst path
======================  ========  ====================================================
cross-bank wakeup       +50.7     bank 3's wakeup register to bank 0's ``wake_tag``
dispatch bus            +50.3     ``u_steer/alloc_uop`` to bank 3
dispatch in             +17.3     ``disp_valid`` to the steer
load-tag match          +39.0     ``ld_tag`` to bank 3
grant in                +55.9     bank 2's ``gnt_valid`` to its wakeup register
issue staging           +155.5    bank 2's ``iss_uop`` to its staging register
register port           +51.9     ``cfg_clk`` address to the core's read data
credits                 +59.0     bank 2's ``free_count`` to its credit counter
======================  ========  ====================================================

The cross-bank wakeup and dispatch buses, which the review expected at about -75 and -39 ps,
closed with 50 ps to spare on the top's own wire class and repeaters, so the decoded registered
tags of the plan were not needed.

Sign-off
--------

The grade was signed off in the record run of release 1.3 (run 41): ``make -k -j2 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of ``21950d8``, build ``build/signoff-runs``, with
the ten levels judged one at a time, in the build of a first record run that had rebuilt every
level from synthesis and was stopped in the grade bank's sign-off (121 minutes). ``isq_steer_1000`` is at SIGNOFF PASS. ``isq_bank_1000`` is
OPEN on its mutants alone (25 of 30 caught, the bar is 85%; verification plan, section Speed grade
1000 MHz), and ``isq_top_1000`` is OPEN on its levels check alone, which reads the bank's verdict.
Both rows are in ``signoff/pending``. Every other check of the three levels passed, the top's
frozen check found 0 changes of pins, pin order and outline against the 900 MHz final top, and
the top's mutants were 29 of 30 and 20 of 20.

The grade beside the 900 MHz final revision of release 1.2 (run 30; run 41 gave the same figures
for the 900 MHz levels). Power is in the workload at TT and holds the 12 mW that the steer's
limits add to its SRAMs; the top's power is the block's.

==============================  ==============  ==============  ==============  ==============  ==============  ==============
figure                          bank 900        bank 1000       steer 900       steer 1000      top 900         top 1000
==============================  ==============  ==============  ==============  ==============  ==============  ==============
period                          1.111 ns        1.000 ns        1.111 ns        1.000 ns        1.111 ns        1.000 ns
setup at SS                     +7.3 ps         +10.9 ps        +27.1 ps        +17.4 ps        +35.6 ps        +15.9 ps
setup at FF                     +120.2 ps       +155.4 ps       +122.5 ps       +94.5 ps        +239.4 ps       +187.0 ps
hold at SS                      +32.6 ps        +37.1 ps        +33.7 ps        +32.4 ps        +42.9 ps        +36.9 ps
hold at FF                      +12.8 ps        +10.8 ps        +12.9 ps        +13.2 ps        +13.2 ps        +14.7 ps
synthesis cells                 18,713          27,123          32,723          32,830          3,210           3,219
placed cells                    22,846          34,544          39,197          40,878          7,995           7,701
cell area                       3,230.7 um2     4,923.8 um2     4,847.5 um2     5,050.9 um2     932.8 um2       918.3 um2
outline                         5,836.7 um2     6,651.3 um2     9,636.8 um2     10,716.0 um2    46,075.1 um2    46,075.1 um2
utilization                     59.1%           78.6%           62.0%           57.6%           76.1%           85.8%
power                           7.26 mW         11.29 mW        26.86 mW        29.70 mW        62.10 mW        81.29 mW
static IR drop                  0.27%           0.33%           0.42%           0.61%           1.21%           1.48%
==============================  ==============  ==============  ==============  ==============  ==============  ==============

The own checks of the same build: ``check-slvt-1000`` found SLVT on 22.6% of the bank's cells,
19.3% of the steer's and 1.9% of the top's, 21.0% of the strip's 186,755 (900 MHz final: 21.0%,
6.7%, 0.6% and 15.8%). ``check-flat-1000`` gave setup +8.5 ps at SS, hold +32.9 ps at SS and
+12.2 ps at FF, a clock spread of 64.9 ps at SS and 45.6 ps at FF, and a register pair figure of
110.8 ps at SS, over the 100 ps target, and 71.3 ps at FF (900 MHz final: +11.1 ps, spread
40.4 ps, pair 81.1 ps). The floorplan checks held the top's outline and 1,116 pins equal to the
900 MHz final top's and its channels at most 10.42 um; the spare checks, reset and scan checks
of every grade level, the Vt checks and the bank comparison passed. The spare clusters are 9, 15
and 38 as at 900 MHz, with the farthest core point 19.8, 19.4 and 21.7 um from a cluster.

.. image:: isq_top_1000.png
   :width: 120px
   :alt: the grade's routed top, steer at the north, banks 0 to 3 below on their 900 MHz centres

The picture is ``flow/picture.tcl`` on run 47's grade top, after the clock ECO of release 1.3.2
(run 41's top differs from it in three clock buffers).

Every grade level meets the grade's 1.000 ns at sign-off. No shorter period was run; by its
setup slack at SS alone a level would close at about 0.989 ns (bank), 0.983 ns (steer) and
0.984 ns (top), an estimate that leaves out what repair and the tree would do at another period.

Release run
-----------

Run 42 is ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` on ``fd33bc1`` in the checkout and
build of run 41 (87 minutes), which rebuilt no layout. The release bars allow no open item, so
the two pending rows fail there: ``isq_bank_1000`` is at SIGNOFF FAIL on its mutants alone (25 of
30, 83.3%), and make then left out ``isq_top_1000``, whose sign-off follows the partitions'. That
level's ``--release`` run was started by hand in the same checkout and build (17 minutes): SIGNOFF
FAIL on its levels check alone, which reads the bank's verdict. The nine other levels' checks all
passed, with their record checks: the seven levels of release 1.2 and ``isq_steer_1000`` are at
SIGNOFF PASS under the release bars, and every figure equals run 41's (bank +10.9/+10.8 ps,
steer +17.4/+13.2 ps, top +15.9/+14.7 ps, IR 0.33%, 0.61% and 1.48%, block power 81.29 mW,
mutants 25 of 30, 27 of 30 and 29 of 30). The own checks of the same run repeated run 41's:
all passed but ``check-flat-1000`` (register pair 110.8 ps at SS against 100 ps).

Excerpts of run 42's log (the grade top's line from its run by hand):

.. code-block:: text

   SIGNOFF PASS isq_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL isq_bank_1000 (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS isq_steer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_steer_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS isq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS isq_bank_final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_steer_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_top_final: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS isq_top_final_m1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL isq_top_1000 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

   isq_bank_1000 mutants: fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   isq_top_1000 levels: fail isq_bank: build/signoff-runs/isq_bank_1000/report.json says FAIL

   PASS SS setup_wns_ps 8.5 (>= 0)
   PASS SS hold_wns_ps 32.9 (>= 0)
   PASS SS skew_spread_ps 64.9 (<= 100)
   FAIL SS skew_pair_register_ps 110.8 (<= 100)
   PASS FF hold_wns_ps 12.2 (>= 0)
   PASS FF skew_spread_ps 45.6 (<= 100)
   PASS FF skew_pair_register_ps 71.3 (<= 100)
   flat timing FAIL

Clock ECO of the top (release 1.3.1)
------------------------------------

Run 5's flat arrivals named the cause of the 110.8 ps register pair figure. The tree's balance
works on placement estimates of the partitions' clock pins, which after routing stood up to
15 ps away: the estimate had given bank 2 a balance buffer, and routed, bank 2's pin came 16.4 ps
after the latest other bank's. And the partitions differ inside: flat register arrivals less the
routed pin arrival were 144.6 to 193.3 ps in a bank and 126.2 to 181.4 ps in the steer, whose
registers therefore stand about 15 ps nearer its pin. The steer's earliest registers (235.7 ps)
and bank 2's latest (346.5 ps) set the figure.

``flow/g1000/clock_eco.tcl`` now finishes the grade's top in place of ``flow/9_finish.tcl``. On
the routed top (8_vt), extracted at SS, it takes each partition's register clock as its pin
arrival plus that offset (0 for a bank, -15 ps for the steer), takes a balance buffer out where
that brings its partition nearer the median of the others, and gives a partition more than 5 ps
earlier than the latest the buffer whose delay, tried in place, comes nearest to the gap. Only
the changed clock nets are routed again (4 nets, no router violation), and the top is filled and
written as before. Run 43 is its build in the release checkout, from c49629b:

=================  ==========  ==========  =================================================
partition          pin before  pin after   change
=================  ==========  ==========  =================================================
u_steer            129.8 ps    152.5 ps    BUFx3_ASAP7_75t_SL ahead of the pin (30.3 ps
                                           against a gap of 22.0 ps)
u_bank0            129.5 ps    129.5 ps    none: the nearest buffer adds 18.2 ps to a gap of
                                           7.3 ps
u_bank1            136.3 ps    136.3 ps    none
u_bank2            153.2 ps    142.4 ps    balance buffer out (30.0 ps), BUFx3_ASAP7_75t_SL
                                           in (19.0 ps against 13.6 ps)
u_bank3            136.8 ps    136.8 ps    none
=================  ==========  ==========  =================================================

The register clocks came from 38.3 to 12.9 ps apart. Flat timing of the strip on the same build
(``make check-flat-1000``) passed: setup +9.9 ps at SS (+8.5 before), hold +32.9 ps at SS and
+12.2 ps at FF (unchanged), clock spread 37.8 ps at SS and 39.0 ps at FF (64.9 and 45.6 before),
register pair 85.4 ps at SS and 61.8 ps at FF (110.8 and 71.3 before). The flat register
arrivals at SS:

===========  ======  ================  ================
level        pins    early, earliest   late, latest
===========  ======  ================  ================
top          908     257.8 ps          318.5 ps
u_bank0      3,787   255.0 ps          322.8 ps
u_bank1      3,787   262.4 ps          329.7 ps
u_bank2      3,787   265.1 ps          334.9 ps
u_bank3      3,787   261.5 ps          330.9 ps
u_steer      3,330   249.5 ps          327.1 ps
===========  ======  ================  ================

The two new buffers are SLVT, the top's other clock buffers LVT; the top's SLVT share went from
1.9% to 2.0% and the strip's stays 21.0%. The same build's own checks of the top (floorplan,
spares, scan, Vt) and the strip's SLVT check passed. The grade top's sign-off with ``--record``
on that build (run 43): SIGNOFF OPEN on its pending levels row alone, every other check passed,
setup +14.4 ps at SS (+15.9 before; its worst path now runs from the steer, whose clock comes
later, into bank 3), hold +14.7 ps, block power 81.29 mW; ``runs/signoff.csv`` holds its figures
from commit ``08b8790``. The picture above is ``make picture-isq_top-1000`` on that build.

Run 44 is the release run of release 1.3.1 on ``08b8790``, in the checkout and build of runs 41
to 43: ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` (89 minutes) and, since make leaves the
grade's top out once its bank fails, ``signoff run signoff/isq_top_1000.toml --release`` by hand
(10 minutes). The nine levels whose inputs the ECO leaves alone gave run 42's verdicts and
figures; the grade's top is at SIGNOFF FAIL on its levels check alone, with 30 checks passed,
its record check among them. Every own check passed:

.. code-block:: text

   SIGNOFF FAIL isq_bank_1000 (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS isq_steer_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL isq_top_1000 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

   PASS SS setup_wns_ps 9.9 (>= 0)
   PASS SS hold_wns_ps 32.9 (>= 0)
   PASS SS skew_spread_ps 37.8 (<= 100)
   PASS SS skew_pair_register_ps 85.4 (<= 100)
   PASS FF hold_wns_ps 12.2 (>= 0)
   PASS FF skew_spread_ps 39.0 (<= 100)
   PASS FF skew_pair_register_ps 61.8 (<= 100)
   flat timing PASS

Release 1.3.2
-------------

Release 1.3.2 closes the grade's two open rows at their cause, takes the clock ECO's offsets from
the build itself, and records a trial of the grade's bank without the producer mask.

The added test
~~~~~~~~~~~~~~

The bank's three producer-mask survivors of release 1.3 sat in cases that the locked bench rarely
drives. The grade's levels now add the vector case ``mask`` (verification plan, section Speed
grade 1000 MHz), written by the locked generator with ``eco/g1000/bench.patch``, which only adds
to it, and replayed after ``banks`` and ``disable`` in one of the bench's twelve runs. Entry
numbers follow the model's lowest-free-entry rule, and each round checks the entries it planned.
The first fixed layouts of the column rounds missed the younger-slot survivor, a single bit
(consumer entry 5, source 1, producer in entry 1), so a planner now runs rounds until every
reachable pair of entries, source and slot has been met in every bank. The run with ``mask``
takes 5.0 s of simulation (1.4 s before) and the bench 16.7 s against the 40 s limit.

On the release 1.3.1 design and draw, ``signoff run --only design,bench,coverage,mutants`` in a
working build gave:

==================  ============================  ============================
level               release 1.3 (locked bench)    with ``mask``
==================  ============================  ============================
``isq_bank_1000``   25 of 30, 20 of 20            28 of 30, 20 of 20
``isq_top_1000``    29 of 30, 20 of 20            30 of 30, 20 of 20
==================  ============================  ============================

The three mask survivors are caught in the ``banks,disable,mask`` run: bit 6 of entry 19's c-2
term, entry 9's source-0 column load from the younger slot, and entry 5's source-1 one. The two
left are in an entry's reset, and the interface specification leaves both values unseen at every
port (verification plan, section Speed grade 1000 MHz). Coverage at the top stays at 99.35% of
lines and 99.17% of branches. The naive bank fails the case at cycle 12,338 (``VECTOR MISMATCH
cycle 12338 iss_valid[0] expected 1 got 0``, ``make check-bench-naive-1000``).

Clock ECO on measured offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of release 1.3.1 took the steer's register offset as -15 ps from run 41's flat timing.
It now measures each partition instance's offsets at run time, in a laypnr session of its own
started from the ECO, from the partition's finished netlist and SS parasitics of the same build:
the earliest early and the latest late register clock after the clock port, with the pin's routed
slew at the port and without the constraints' driving cell. The driving cell would add the drive
of a BUFx2 into the partition's clock net (9 ps in the steer). A partition's register clock is the
middle of its earliest and latest register clock in the top. Run 45 is the ECO in a scratch copy
of run 43's routed top (8_vt), once with LVT buffers, as the top's other clock buffers, and once
with the SLVT set of release 1.3.1:

===========  =========  ===========  =====================  =====================
partition    pin slew   offsets      LVT form               SLVT form
===========  =========  ===========  =====================  =====================
u_steer      65.1 ps    126.9 to     BUFx4f LVT ahead       BUFx3 SLVT ahead
                        181.5 ps     (34.6 ps, gap 22.6)    (30.3 ps, gap 22.6)
u_bank0      16.0 ps    145.0 to     none                   none
                        193.4 ps
u_bank1      16.4 ps    145.1 to     none                   none
                        193.5 ps
u_bank2      16.1 ps    145.0 to     balance buffer out,    balance buffer out,
                        193.4 ps     BUFx4f LVT in          BUFx3 SLVT in
                                     (21.5 ps, gap 15.2)    (19.0 ps, gap 15.2)
u_bank3      18.6 ps    145.7 to     none                   none
                        194.1 ps
===========  =========  ===========  =====================  =====================

The measured offsets agree with run 41's flat figures (144.6 to 193.3 ps in a bank, 126.2 to
181.4 ps in the steer) to within 1 ps. The ECO's own pair figure, latest late less earliest early
register clock of the partitions, was 110.2 ps before and 83.8 ps after with LVT buffers and
84.5 ps with SLVT ones (flat: 110.8, 84.6 and 85.4 ps).
Flat timing of the strip, on run 43's partitions:

======================  ==========  ==========  ==========
figure                  before      LVT form    SLVT form
======================  ==========  ==========  ==========
setup at SS             +8.5 ps     +9.9 ps     +9.9 ps
hold at SS              +32.9 ps    +32.9 ps    +32.9 ps
hold at FF              +12.2 ps    +12.2 ps    +12.2 ps
spread at SS            64.9 ps     37.4 ps     37.8 ps
spread at FF            45.6 ps     39.0 ps     39.0 ps
register pair at SS     110.8 ps    84.6 ps     85.4 ps
register pair at FF     71.3 ps     61.8 ps     61.8 ps
======================  ==========  ==========  ==========

The LVT form is as good at FF and 0.8 ps better at SS, so the ECO takes LVT buffers. The ECO
balances at SS only, so no FF offset is used; the FF figures come from flat timing. The offsets
follow a partition's tree: the 900 MHz final bank measures 139.8 to 179.8 ps at a 16 ps pin slew,
against the grade bank's 145.0 to 193.4 ps, and the middle moves by 9.4 ps. The tree stage was not
tried as the balance itself: it balances on placement estimates, which routing moved by up to
15 ps, and it is shared by the nine released levels, whose layouts stay as released.

Trial: the grade's bank without the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 46 is the ``m1`` bank without the producer mask on the grade's bank outline, pins, budgets and
repair settings (``make G_PATCHES=eco/g1000/constraints.patch G_DIR=build/g1000_nomask
G_DROP_FILES=%/isq_bank_producer.sv flow-isq_bank-1000``, with ``FLOW_TRIAL`` set so that a miss
would not stop it), once, through detailed route, the threshold stage and the views. Its power
comes from ``signoff run --only power`` with its own ``--out``, on a configuration that names the
trial's files. Beside it, the grade's bank of run 41 (flow figures from the threshold stage of the
same build, power from its sign-off):

=====================  ====================  ====================
figure                 grade bank, mask      trial, no mask
=====================  ====================  ====================
setup at SS, routed    +9.3 ps               +30.0 ps (+32.5
                                             before the threshold
                                             stage)
setup at FF            +151.0 ps             +140.1 ps
hold at SS             +38.8 ps              +30.2 ps
hold at FF             +12.2 ps              +11.7 ps
synthesis cells        27,123                18,768
placed cells           34,535                23,646
cell area              4,952.4 um2           3,305.5 um2
utilization            78.6%                 52.4%
SLVT                   22.6%                 9.8%
power, workload, TT    11.29 mW              8.00 mW
router violations      0                     0
=====================  ====================  ====================

The worst path of each class, routed and extracted at SS (``flow/g1000/path_dump.tcl`` on the
threshold stage of each):

======================  ==========  ==========  =======================================
class                   mask        no mask     trial's worst path
======================  ==========  ==========  =======================================
loop                    +22.2 ps    +45.8 ps    a load mask to another entry's load
                                                mask, 19 cells
loop from the cancel    +36.3 ps    +47.7 ps    registered cancel to a load mask
load-tag match          +17.3 ps    +30.0 ps    ``cpl_tag`` to a ready flop, 12 cells
dispatch bus            +9.3 ps     +30.0 ps    ``alloc_valid`` to a load mask, 21 cells
cross-bank wakeup in    +17.0 ps    +30.1 ps    ``wake_tag`` to a ready flop
grant out               +48.8 ps    +57.4 ps    a load mask to ``gnt_shadow``
issue staging           +38.6 ps    +36.8 ps    ``free_count`` register to its port
======================  ==========  ==========  =======================================

The port classes stop at +30 ps because the threshold stage gives SLVT back down to its 10 ps
margin and 20 ps port guard. On the budgets that step 4 moved, the ``m1`` bank meets 1.0 ns with
more slack than the mask's bank in every class but issue staging, at two thirds of its cell area
and 71% of its power. The trial was not signed off (no bench, mutants, DRC or IR were run on it),
and its views were not tried in the grade's top, whose pins and budgets it keeps. It needs nothing
to close; a next plan could drop the mask, which release 1.3 added on the trial of the 900 MHz
budgets (load tags -20.4 ps there), and would then want the top's flat timing with this bank and
the bank comparison's cases kept as the bench's. The release keeps the mask.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

Run 47 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``167f3f2`` and an
empty build (115 minutes): every level rebuilt from synthesis, the ten levels at SIGNOFF PASS and
every own check passed. The nine levels other than the grade's top repeat their release 1.3
figures exactly. The grade top's clock ECO measured the offsets of run 45 and made the same
change (bank 2's balance buffer out, BUFx4f LVT ahead of the steer and bank 2, register clocks
37.4 to 13.7 ps apart). Its sign-off gives setup +10.0 ps at SS, from the steer's ``alloc_uop``
to bank 3's, whose launch the LVT buffer ahead of the steer makes 4.3 ps later than the SLVT one
did (+14.4 ps in release 1.3.1), hold +14.7 ps at FF and 81.29 mW. The top's SLVT share is 1.9%
(2.0% with the SLVT buffers), the strip's 21.0% of 186,756 cells.

.. code-block:: text

   SIGNOFF PASS isq_bank_1000: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS isq_steer_1000: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS isq_top_1000: 30 passed; not applicable: antenna, rebuilt, faults, record
   isq_bank_1000 mutants: all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   isq_bank_1000 mutants: control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   isq_top_1000 mutants: all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   isq_top_1000 setup/func/SS 0.010003 ns (at least 0), u_steer/alloc_uop[321] to u_bank3/alloc_uop[321]

   PASS SS setup_wns_ps 9.9 (>= 0)
   PASS SS hold_wns_ps 32.9 (>= 0)
   PASS SS skew_spread_ps 37.4 (<= 100)
   PASS SS skew_pair_register_ps 84.6 (<= 100)
   PASS FF hold_wns_ps 12.2 (>= 0)
   PASS FF skew_spread_ps 39.0 (<= 100)
   PASS FF skew_pair_register_ps 61.8 (<= 100)
   flat timing PASS

The grade's picture in section Sign-off is from run 47's build. Commit ``306ff14`` adds
the recorded figures (``runs/signoff.csv``) and is release 1.3.2.

Run 48 is the release run on ``306ff14``, ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` in the
checkout and build of run 47 (102 minutes, no layout rebuilt). Every level is at SIGNOFF PASS
under the release bars with run 47's figures, the record check included, and every own check of
both revisions, of m1 and of the grade passed:

.. code-block:: text

   SIGNOFF PASS isq_bank_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS isq_steer_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS isq_top_1000: 31 passed; not applicable: antenna, rebuilt, faults
   bench patch PASS: 1 files, additions only
   BENCH FAIL after 2 s, 20 mismatches printed
   PASS SS skew_pair_register_ps 84.6 (<= 100)
   PASS FF skew_pair_register_ps 61.8 (<= 100)

The ``BENCH FAIL`` line is ``check-bench-naive-1000``'s naive bank, which must fail. ``make
handoff`` wrote every level's views from that build, the grade top's after its clock ECO with
the LVT buffers.
