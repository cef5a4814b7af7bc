Metal-only change (release 1.2)
===============================

Release 1.1 was signed off at every level of both revisions, with no spare cell in any level, so
a late change of function would have needed new base layers. Release 1.2 puts spare clusters into
every level of both revisions and then makes the first metal-only change of the final revision,
revision ``m1`` (load speculation off, interface specification section Revision m1), on the final
top. The plan's reasons are in the Lunenburg-ISQ design plan, section Spare cells and a
metal-only change, and review rows M1 to M5 in the Lunenburg-ISQ design review.

The figures below come from the record run of release 1.2 (run 30, ``make -k signoff
SIGNOFF_FLAGS=--record`` in a clean checkout, build ``build/signoff-runs`` and the stage reports
of that build), unless a trial run is named.

Spare cells
-----------

The spare stage (``flow/3_spares.tcl``) placed these clusters of fifteen cells (fourteen spares and
a tie cell). ``flow/spare_table.py`` wrote the tables from the finished DEFs, and ``check-spares``
found every spare in the master and place where the stage put it (``SPARES PASS`` at every level
of both revisions and the m1 top). The farthest core point is sampled on a 1 um grid of the rows
outside the partitions and SRAMs, and lies in a corner at every level.

Base revision:

=========  ========  ======  =====  =======  =========  ========  ======  ===========  ==========
level      clusters  spares  cells  share %  spare um2  cell um2  area %  farthest um  at x, y um
=========  ========  ======  =====  =======  =========  ========  ======  ===========  ==========
isq_bank   9         135     21509  0.63     17.45      3061.09   0.57    18.3         1.1, 1.1
isq_steer  15        225     37302  0.60     29.09      4722.29   0.62    18.3         1.1, 74.1
isq_top    38        570     7742   7.36     73.69      907.11    8.12    20.7         86.1, 1.1
=========  ========  ======  =====  =======  =========  ========  ======  ===========  ==========

Final revision (the m1 top holds the final top's spares, 24 of them now in use):

=========  ========  ======  =====  =======  =========  ========  ======  ===========  ==========
level      clusters  spares  cells  share %  spare um2  cell um2  area %  farthest um  at x, y um
=========  ========  ======  =====  =======  =========  ========  ======  ===========  ==========
isq_bank   9         135     22846  0.59     17.45      3230.68   0.54    18.2         1.1, 1.1
isq_steer  15        225     39197  0.57     29.09      4847.50   0.60    18.2         1.1, 74.1
isq_top    38        570     7995   7.13     73.69      932.78    7.90    20.7         86.1, 1.1
=========  ========  ======  =====  =======  =========  ========  ======  ===========  ==========

Every cluster holds two inverters, two NAND2, two NOR2, an AND2, an OR2, an AO22, an OAI22, an
XOR2, a BUFx4 and two scan flops, all LVT, and a TIELO. At the top the clusters are a large share,
because the top's own logic is small: 570 of its 7,742 cells. The cancel cluster's centre stands
1.9 um from the first cell after the ``ld_cancel`` pin (its buffer, ``input3190``), and the
register-port cluster beside that port's ``cfg_clk`` logic in the east channel. Spare flops on
the partitions' leaves lie at most 20.2 um from their leaf's driver. At the top 21 clusters (20
in the final top) lie farther, up to 175.5 um, and take two buffers of their own. Hold repair on
the scan paths between spare flops on different clocks added about 155 hold buffers at the top
(177 and 184 against 22 and 24 in release 1.1).

The spares against release 1.1, from the sign-off reports of both records (release 1.1's run 18,
and run 30). Power is in the workload at TT and holds the 12 mW that the steer's limits add to its
SRAMs in both releases; SLVT is ``check-slvt`` on the finished DEFs; the strip line gives the flat
timing of ``check-flat``, whose skew leaves out the spare flops whose data is still tied
(``flow/power_table.py``).

Base revision:

=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
level      release  power mW  Liberty only mW  SRAMs %  leakage mW  SLVT %  setup ps  hold ps  IR %  cells
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
isq_bank   1.1      6.72      6.72             -        0.0501      15.2    +10.4     +12.3    0.30  21,196
isq_bank   1.2      6.83      6.83             -        0.0521      15.7    +13.8     +13.4    0.34  21,509
isq_steer  1.1      26.15     14.15            14.6     1.0935      10.8    +24.2     +12.3    0.53  36,770
isq_steer  1.2      26.35     14.35            14.4     1.0726      5.6     +27.1     +11.4    0.48  37,302
isq_top    1.1      57.86     45.86            4.5      0.0011      0.2     +40.5     +14.9    0.97  6,155
isq_top    1.2      59.49     47.49            4.3      0.0028      0.7     +36.8     +12.2    1.14  7,742
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======

* 1.1: strip SLVT 13.2%, flat setup +8.8 ps (SS), hold +13.0 ps (FF), skew spread 30.3 ps and pair 68.6 ps (SS)
* 1.2: strip SLVT 11.9%, flat setup +11.7 ps (SS), hold +12.9 ps (FF), skew spread 37.4 ps and pair 75.3 ps (SS)

Final revision:

=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
level      release  power mW  Liberty only mW  SRAMs %  leakage mW  SLVT %  setup ps  hold ps  IR %  cells
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
isq_bank   1.1      7.51      7.51             -        0.0723      21.3    +10.3     +12.2    0.35  22,878
isq_bank   1.2      7.26      7.26             -        0.0660      21.0    +7.3      +12.8    0.27  22,846
isq_steer  1.1      27.21     15.21            13.6     1.0832      8.3     +28.3     +12.3    0.48  38,965
isq_steer  1.2      26.86     14.86            13.9     1.0756      6.7     +27.1     +12.9    0.42  39,197
isq_top    1.1      62.22     50.22            4.1      0.0012      0.3     +45.2     +11.2    1.07  6,237
isq_top    1.2      62.10     50.10            4.1      0.0025      0.6     +35.6     +13.2    1.21  7,995
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======

* 1.1: strip SLVT 16.6%, flat setup +12.7 ps (SS), hold +10.5 ps (FF), skew spread 43.7 ps and pair 80.0 ps (SS)
* 1.2: strip SLVT 15.8%, flat setup +11.1 ps (SS), hold +12.5 ps (FF), skew spread 40.4 ps and pair 81.1 ps (SS)

The spares cost 0.11 mW in a bank, 0.20 mW in the steer and 1.63 mW in the base block, mostly in
the top's clock buffers and flops. The final block came out 0.12 mW below release 1.1, within the
spread of a new layout. The spare flops whose data is still tied arrive from 106 to 376 ps at SS
in the final strip (176 of them, 174 in the m1 strip), against 37.4 to 40.4 ps of spread among the
other registers, and are not held to the 100 ps skew target (late 94 to 347 ps in the base strip).

Trials
------

The layout runs are rows 19 to 29 of the runs table. Each rebuilt the levels that its change
touched, and the m1 top on the final top of the same build. Runs 21 to 29 were judged by
``signoff run --only timing`` (or ``logic,timing``) of the levels in question, not by whole runs.

* Run 19, spare flops as sinks of the tree. The final top's tree grew from 2,027 to 3,539 um of
  wire and its register latency from 82-245 ps to 129-345 ps at SS, and the dispatch inputs into
  the steer, whose budgets count from the top's mean clock arrival, fell to -1.8 ps after routing.
  Fix: spare flops leave the tree while it is built and are clocked from their nearest leaf
  afterwards.
* Run 20, spare flops on their nearest leaf net. The final steer's port paths lost 11.8 ps
  between global and detailed routing (+5.9 to -5.9 ps on ``alloc_uop``), so the steer's repair
  now aims 10 ps above zero. The first trial of the change closed setup, but the synchronizer's
  second stage, on a leaf beside the clock pin at 57 ps, missed hold by 7.3 ps at FF into the
  wakeup registers at 189 ps. Fix in the base layers: the flops of the cancel and register-port
  clusters stay sinks of the tree.
* Run 21. The change's hold closed (+97.6 ps at FF), but sign-off found 15 spare gate inputs over
  the 320 ps slew limit (0.48 ns at worst), where the change had tapped the register port's input
  nets beside the south pins, and 12 spare flop clock pins over the 60 ps clock slew limit at TT
  (89 ps), on leaves stretched out to far clusters. Fix in the change: it takes each input's copy
  nearest the register port's logic, and the OR3 that synthesis made of ``reg_addr[5:3]``.
* Run 22, a buffer for each cluster fed from the net above its leaf. Clusters near the clock pin
  came 200 ps before the mean arrival (84 against 283 ps at SS), and the base top's dispatch
  inputs missed hold by 3.1 ps at FF.
* Run 23, spare flops on the leaf within 20 um of its driver, and a buffer at the cluster
  otherwise. That buffer's wire stretched its leaf, and 7 register clock pins of the final top were
  over the limit at TT (65.7 ps). The change, with the gate after the pin's BUFx12f, had to drive
  150 um of fan-out wire from an AND2 and read -33.2 ps at SS (-9.8 ps with a spare BUFx4 after
  the gate). Fix in the change: the gate stands ahead of a pin buffer that drives a long wire,
  behind a spare buffer for the pin (+29.9 ps).
* Run 24, a buffer beside the nearest leaf's driver for every cluster. In the partitions the
  added buffers moved the clock tree paths of their views, the final top's tree moved with them
  (registers at 127 to 337 ps), and its dispatch inputs fell to -14.2 ps.
* Run 25, spare flops on their leaf within 20 um, and through a buffer beside the leaf's driver
  beyond. The far clusters' flops of the base top came to 71 ps of clock slew at TT, and a net of
  the steer-to-bank bus to 0.3686 ns against 0.3196 ns at the final top. The change, with the gate
  ahead of a BUFx2 pin buffer, read +1.6 ps on the cancel's paths, and +44.9 ps with the gate after
  a pin buffer no stronger than the AND2.
* Run 26, spare flops on their leaf within 20 um, through two buffers of their own beyond, one
  beside the leaf's driver and one at the cluster, and design rules repaired with 15% of slew and
  10% of capacitance kept back at global route. Every level closed setup and hold in the flow,
  but one net of the steer-to-bank bus came to 0.3242 ns against 0.3194 ns at the final top.
* Run 27, 30% of slew kept back at the top. The base top read -17.2 ps at sign-off on
  ``scan_in[0]`` into the steer, a 400 um wire that its flow read at +34.6 ps.
* Run 28, top repair aiming 60 ps above zero: the scan input closed (+25.0 ps for the base top),
  and a bus net to bank 2 came to 0.3398 ns.
* Run 29, 50% of slew kept back at the top: base and final tops passed timing at sign-off. The
  change, with the gate ahead of a pin buffer (BUFx4) that drove 0.3 um of wire, read -3.2 ps on
  the cancel's paths. Fix in the change: the gate stands ahead of the pin's buffer only where that
  buffer drives more than 20 um, and after it otherwise, which gave +19.7 ps at sign-off.

The change in metal
-------------------

``flow/eco/m1_eco.tcl`` started from the final top's finished database of the same build and
wrote the m1 top. Each function names its spare kind and its inputs, takes the nearest free spare
of that kind to the register-port or the cancel cluster, and drives a new net of its name. The
register port's inputs come from their copies nearest its logic, and ``reg_addr[5:3]`` from the
OR3 that synthesis made of them. The cancel's pin buffer (``input3190``, a BUFx4) drove 0.3 um of
wire, so the gate stands after it and takes its loads. The farthest load is measured from the
spare to each load of its output:

.. code-block:: text

   function           kind  spare                    master                 farthest load, um
   spec_off_q         ff    spare_regport_ff0        SDFHx1_ASAP7_75t_L     11.7
   spec_off_sync1_q   ff    spare_cancel_ff0         SDFHx1_ASAP7_75t_L     2.2
   spec_off_sync2_q   ff    spare_cancel_ff1         SDFHx1_ASAP7_75t_L     2.3
   addr_high_zero     nor   spare_regport_nor0       NOR2x1_ASAP7_75t_L     0.3
   addr_21_one        and   spare_regport_and0       AND2x2_ASAP7_75t_L     1.2
   addr_mode_n        nand  spare_regport_nand1      NAND2x1_ASAP7_75t_L    13.9
   idle_n             nand  spare_regport_nand0      NAND2x1_ASAP7_75t_L    1.3
   idle               nor   spare_regport_nor1       NOR2x1_ASAP7_75t_L     12.6
   request_n          nand  spare_e04_nand0          NAND2x1_ASAP7_75t_L    0.6
   mode_access        nor   spare_e04_nor0           NOR2x1_ASAP7_75t_L     11.7
   mode_write_n       nand  spare_e04_nand1          NAND2x1_ASAP7_75t_L    14.7
   mode_write         inv   spare_regport_inv1       INVx1_ASAP7_75t_L      0.8
   wdata0_n           inv   spare_regport_inv0       INVx1_ASAP7_75t_L      0.8
   mode_keep_n        or    spare_regport_or0        OR2x2_ASAP7_75t_L      2.9
   spec_off_next      oai   spare_regport_oai0       OAI22x1_ASAP7_75t_L    2.2
   mode_read          oai   spare_e04_oai0           OAI22x1_ASAP7_75t_L    10.4
   rdata0_next        ao    spare_regport_ao0        AO22x1_ASAP7_75t_L     11.4
   spec_off           inv   spare_e04_inv0           INVx1_ASAP7_75t_L      13.1
   spec_off_drive     buf   spare_regport_buf0       BUFx4_ASAP7_75t_L      135.3
   spec_off_sync1     inv   spare_cancel_inv1        INVx1_ASAP7_75t_L      0.8
   ld_cancel_kept     and   spare_cancel_and0        AND2x2_ASAP7_75t_L     3.0

The 37 nets whose pins changed lost their wires and were routed again, with no router violation
and no antenna fault: the 18 new function nets, the three flops' scan nets that now also feed the
logic, the three clusters' tie nets, the cancel's port net and the inputs that gained a load:

.. code-block:: text

   ld_cancel _00941_ _00942_ _02658_ _02693_ _02706_ net2336 net2337 spare_e04_tielo0_l 
   spare_cancel_tielo0_l spare_regport_tielo0_l spare_cancel_ff1_scan spare_cancel_ff0_scan 
   spare_regport_ff0_scan net3190 net4373 net4374 net4872 net5198 addr_high_zero addr_21_one 
   addr_mode_n idle_n idle request_n mode_access mode_write_n mode_write wdata0_n mode_keep_n 
   spec_off_next mode_read rdata0_next spec_off spec_off_drive spec_off_sync1 ld_cancel_kept 

The sign-off of ``isq_top_final_m1`` against the resynthesized m1 netlist (``equiv`` and ``rtl``
passed) found the base layers, pins, pin order and outline of the final top unchanged:

==============  =====
frozen figure   value
==============  =====
cells added     0
cells removed   0
cells resized   0
cells moved     0
nets rerouted   39
==============  =====

The sign-off counts 39 nets with other wiring, two more than the ECO destroyed, where the router
moved neighbouring wires. ``flow/mask_diff.py`` compared the two tops' GDS (flat XOR in 25 um
tiles, 137 s): twelve layers differ, and M1, the vias under it, every base layer, M8, M9 and their
vias are the same.

======  =========  =========
layer   XOR um2    polygons
======  =========  =========
M2      2.6640     141
V1      0.0480     148
V2      0.0638     197
M3      10.2602    156
V3      0.0557     129
M4      9.1700     96
V4      0.0363     63
M5      6.1072     62
V5      0.0476     62
M6      7.3212     48
V6      0.0348     34
M7      11.0561    17
======  =========  =========

The change needs the masks of M2 to M7 and V1 to V6.

Changed paths
~~~~~~~~~~~~~

``flow/eco/m1_paths.tcl`` timed the paths that the change alters on both tops, with extracted
wires and the sign-off constraints of each mode, worst slack in ps. "none" marks a path that does
not exist on that top: before the change the spare flops' data inputs are tied.

================================  =====  ======  ============  ===========  ===========  ==========
path                              mode   corner  setup before  setup after  hold before  hold after
================================  =====  ======  ============  ===========  ===========  ==========
ld_cancel to its loads            func   SS      59.3          30.9         78.6         102.7
ld_cancel to its loads            func   FF      292.6         277.1        30.2         43.4
register port to read data bit 0  func   SS      844.2         781.0        151.8        101.4
register port to read data bit 0  func   FF      986.1         954.9        65.8         47.3
MODE register                     func   SS      none          5378.4       none         106.5
MODE register                     func   FF      none          5662.7       none         48.1
MODE to synchronizer              func   SS      none          834.0        none         none
MODE to synchronizer              func   FF      none          954.2        none         none
synchronizer stages               func   SS      none          969.9        none         45.4
synchronizer stages               func   FF      none          1022.6       none         15.6
synchronizer through the gate     func   SS      960.6         581.7        56.3         60.9
synchronizer through the gate     func   FF      1016.6        824.1        21.0         23.4
ld_cancel to its loads            shift  SS      5503.3        5474.9       78.6         102.7
ld_cancel to its loads            shift  FF      5736.6        5721.1       30.2         43.4
register port to read data bit 0  shift  SS      844.2         781.0        151.8        101.4
register port to read data bit 0  shift  FF      986.1         954.9        65.8         47.3
MODE register                     shift  SS      none          5378.4       none         106.5
MODE register                     shift  FF      none          5662.7       none         48.1
MODE to synchronizer              shift  SS      none          834.0        none         none
MODE to synchronizer              shift  FF      none          954.2        none         none
synchronizer stages               shift  SS      none          9858.9       none         45.4
synchronizer stages               shift  FF      none          9911.6       none         15.6
synchronizer through the gate     shift  SS      9853.9        9470.7       56.3         60.9
synchronizer through the gate     shift  FF      9905.6        9713.1       21.0         23.4
================================  =====  ======  ============  ===========  ===========  ==========

The cancel's paths kept 30.9 ps of their 59.3 ps at SS in the flow's extraction, and sign-off
read the m1 top at +19.7 ps of setup (on those paths) and +13.2 ps of hold. The MODE register's
wire to the synchronizer runs 135 um from a spare BUFx4 and keeps 834 ps of its 1,111 ps bound.
The synchronizer's second stage drives the gate over 2.3 um with a full cycle.

Pictures
--------

.. image:: isq_top_spares.png
   :width: 120px
   :alt: the final top with its 38 spare clusters marked

The final top of release 1.2 with its spare clusters framed in red (``make picture-spares``, from
the GDS and DEF of run 30): one every 40 um along the west and east channels, two in each channel
between the partitions and in the north and south channels, the cancel cluster at the west pins
and the register-port cluster in the east channel.

Not checked
-----------

* The spare flops whose data is still tied are left out of the flat skew figures, and their
  arrivals spread over 270 ps. A later change that takes one of them must check its skew to the
  registers that it will feed, as the trial of this change did.
* The ECO routes only the changed nets, but the router also moved neighbouring wires (39 nets in
  all by the sign-off count); the frozen check keeps base layers, pins and outline, not other
  wires.
* The scan flush ran on the m1 top with the final partitions (``check-scan-isq_top-m1``); no ATPG
  was run on the changed logic.
