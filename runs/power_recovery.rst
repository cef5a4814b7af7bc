Power recovery (release 1.1)
============================

Release 1.0.1 was signed off at every level of both revisions. Release 1.1 recovers power and
SLVT margin with the ports, the floorplan and the testbench unchanged: the waiting buffer's SRAM
clocks are gated and a slot reads only a word that its SRAM bank's output does not hold (steer
RTL, both revisions), and a stage after detailed routing moves cells to slower flavours where
their paths can spare it (every level). The plan's reasons are in the Lunenburg-ISQ design plan
(Waiting buffer, SRAM clocks, Cells) and the review rows P1 to P5 in the Lunenburg-ISQ design
review.

Why the RTL changed after freeze
--------------------------------

The steer's power check of release 1.0.1 (run 13, ``build/signoff-runs/isq_steer/report.json``):

.. code-block:: text

   PASS  power        3 of 3 items passed
         total: 51.9 mW on the run test=workload, mode func, corner TT
   power_mw 51.904   internal_power_mw 45.017   switching_power_mw 5.795
   leakage_power_mw 1.092   clock_power_mw 1.580   macro_power_mw 39.790

The eight SRAMs were 39.8 mW of the steer's 51.9 mW and 47% of the block's 84.3 mW. Their
Liberty view charges 1.345 pJ on each rising and falling edge of ``rclk`` and ``wclk`` whatever
the enables are, 2.42 mW a clock pin at 900 MHz, while the activity of that run shows each SRAM
bank reading in 5.25% of the cycles of the workload and writing in 2.63% (``flow/sram_duty.py``
on the run).

Runs
----

The layout runs are rows 14 to 18 of the runs table.

* Run 14, the steer with the gates. The clock-tree step hung each gate on the net that fed the
  driver of the nearest leaf's buffer. Where that driver was the root buffer, the gate took the
  port's net itself, and ICGx1 took 108 to 111 ps to drive the two SRAM buffers across the strip
  (slew 188 to 222 ps). The SRAM clock pins arrived at 295 to 376 ps at SS against flops at about
  150 to 190 ps. Fix: only leaf buffers with nothing but clock pins on their net count, the gate
  hangs two tree buffers above the flops only where that net is driven by a buffer, and the gate
  is sized up to ICGx4.
* Run 15, the steer on the mended tree: SRAM clock pins at 181 to 188 ps among flops at 145 to
  190 ps, the gates' enables at +72 ps or more at SS, setup +22.3 ps and hold +13.2 ps after
  routing. The write enable is used as it is; no earlier enable was needed. A full sign-off of this
  layout passed every check but the record (26.25 mW against the recorded 51.90 mW), with the
  SRAMs' clock edges at 2.63% of the cycles.
* Run 16, the threshold stage at every level with a 10 ps margin in the partitions and 50 ps at the
  top. Its undo missed a few
  endpoints that lost slack through cells it did not find (the bank ended at 9.8 ps with a 10 ps
  margin, and the stage stopped); a batch with such a loss is now tried again in halves. The
  final bank first stayed at 24.8% SLVT, since every batch touched an endpoint below the margin,
  and reached 14.7% with the halving. Sign-off's slack check then failed the base top at -3.2 ps
  (``disp_valid[3]`` to ``u_steer/disp_valid[3]``), which its flow read at +6.3 ps: the steer had
  spent its dispatch inputs down to the margin against its own budget, and the top is timed
  against the steer's view. Flat timing passed at +6.0 ps.
* Run 17, partitions keep 20 ps more on their port paths (budgets tightened by 20 ps in the stage
  only): sign-off's slack check gave the base top +40.5 ps setup and +14.9 ps hold and the final
  top +45.2 and +11.2 ps; flat timing +8.8 ps (base) and +12.7 ps (final) at SS.
* Run 18, the release 1.1 record run: a clean checkout, ``make -k signoff SIGNOFF_FLAGS=--record``,
  which rebuilt both revisions from synthesis (the DEFs equal run 17's byte for byte) and signed
  off every level.

Before and after
----------------

Written by ``flow/power_table.py`` from the sign-off reports of release 1.0.1 (run 13) and of the
``--release`` run of release 1.1 on run 18's build, whose figures equal its record, with the SLVT
shares from ``flow/check_slvt.py`` and the strip's flat timing and skew from ``check-flat`` and
``check-flat-final`` on the same builds. "Liberty only" takes off the 12 mW that the steer's limits
add in release 1.1 (the steer and the top count it); "SRAMs" is the SRAMs' share of that figure.
Power is in the sustained workload at TT; setup at SS, hold the worst of SS and FF.

Base revision:

=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
level      release  power mW  Liberty only mW  SRAMs %  leakage mW  SLVT %  setup ps  hold ps  IR %  cells
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
isq_bank   1.0.1    6.87      6.87             -        0.0696      23.7    +10.4     +12.3    0.31  21,196
isq_bank   1.1      6.72      6.72             -        0.0501      15.2    +10.4     +12.3    0.30  21,196
isq_steer  1.0.1    51.90     51.90            76.7     1.0916      11.4    +26.1     +11.4    0.84  36,607
isq_steer  1.1      26.15     14.15            14.6     1.0935      10.8    +24.2     +12.3    0.53  36,770
isq_top    1.0.1    84.32     84.32            47.2     0.0086      6.0     +59.8     +14.9    1.62  6,137
isq_top    1.1      57.86     45.86            4.5      0.0011      0.2     +40.5     +14.9    0.97  6,155
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======

* 1.0.1: strip SLVT 19.3%, flat setup +12.4 ps (SS), hold +13.0 ps (FF), skew spread 41.0 ps and pair 77.4 ps (SS)
* 1.1: strip SLVT 13.2%, flat setup +8.8 ps (SS), hold +13.0 ps (FF), skew spread 30.3 ps and pair 68.6 ps (SS)

Final revision:

=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
level      release  power mW  Liberty only mW  SRAMs %  leakage mW  SLVT %  setup ps  hold ps  IR %  cells
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======
isq_bank   1.0.1    7.60      7.60             -        0.0824      24.9    +10.3     +12.2    0.36  22,878
isq_bank   1.1      7.51      7.51             -        0.0723      21.3    +10.3     +12.2    0.35  22,878
isq_steer  1.0.1    52.74     52.74            75.4     1.1107      16.4    +31.5     +13.1    0.74  38,763
isq_steer  1.1      27.21     15.21            13.6     1.0832      8.3     +28.3     +12.3    0.48  38,965
isq_top    1.0.1    87.84     87.84            45.3     0.0011      0.4     +47.8     +14.6    1.62  6,123
isq_top    1.1      62.22     50.22            4.1      0.0012      0.3     +45.2     +11.2    1.07  6,237
=========  =======  ========  ===============  =======  ==========  ======  ========  =======  ====  ======

* 1.0.1: strip SLVT 21.4%, flat setup +38.7 ps (SS), hold +12.6 ps (FF), skew spread 39.6 ps and pair 77.1 ps (SS)
* 1.1: strip SLVT 16.6%, flat setup +12.7 ps (SS), hold +10.5 ps (FF), skew spread 43.7 ps and pair 80.0 ps (SS)

Power report after
------------------

The steer's power check of release 1.1 (run 18, ``build/signoff-runs/isq_steer/report.json``):

.. code-block:: text

   PASS  power        3 of 3 items passed
         total: 26.15 mW on the run test=workload, mode func, corner TT
   power_mw 26.154   internal_power_mw 7.420   switching_power_mw 5.641
   leakage_power_mw 1.094   macro_power_mw 14.065

Of the 14.07 mW of the SRAMs, 12.0 mW is the specification's 1.5 mW a SRAM that the steer's limits
add, and 2.07 mW their Liberty view's own power. The steer's figure at the Liberty view alone is
14.15 mW, against 51.90 mW in release 1.0.1.

SRAM duty in the workload
-------------------------

``flow/sram_duty.py`` on the steer's sign-off runs gives each SRAM bank's share of cycles with its
read and its write enable high, and its clocks' rising edges over the clock's. Both halves of a
bank have the same figures, and the four banks the same to the last digit, since the workload
sends its buffered micro-ops through the four banks in turn.

==============  =========  ==========  ================  ================
run             read duty  write duty  read clock edges  write clock edges
==============  =========  ==========  ================  ================
1.0.1 (run 13)  5.25%      2.63%       100.0%            100.0%
1.1 (run 18)    2.63%      2.63%       2.63%             2.63%
==============  =========  ==========  ================  ================

What each change gave
---------------------

* The gating took the SRAMs' clocks from every cycle to the cycles with an access. With the
  Liberty view's 1.345 pJ an edge, 2.42 mW a clock pin at full rate, the eight SRAMs' clock power
  falls from 38.7 mW to 8 x 2.42 x (5.25% + 2.63%) = 1.53 mW with release 1.0.1's read duty: the
  gating alone gives about 37.2 mW of the 37.7 mW that the steer's SRAM figure lost (39.79 to
  2.07 mW at the Liberty view).
* The read rule halved the read duty in the workload (5.25% to 2.63%): a buffered entry is read
  once, where release 1.0.1 read it as an empty slot's entry and again as a loaded slot's
  look-ahead. With the gating in place that is 8 x 2.42 x 2.62% = 0.51 mW. In the random traffic of
  ``check-wbuf``, which keeps the buffer full far more, it saves 88.6% to 92.3% of the reads.
* These two figures are computed from the duties that the sign-off runs measured and the Liberty
  energy; they were not measured apart. A sign-off power run of the run 17 steer with the read
  rule taken out of the RTL gave the same duties (2.63%) and 26.15 mW, because the sign-off command
  takes its activity from a simulation of the layout's netlist, not of the RTL, so a layout of
  each variant would be needed.
* The threshold stage cut the partitions' leakage at TT (bank 0.070 to 0.050 mW, final bank 0.082
  to 0.072 mW) and the SLVT shares below; the steer's leakage is mostly its SRAMs'.

SLVT after the threshold stage
------------------------------

Every level but the final bank ends at or below the aim of 20%: bank 15.2%, steer 10.8%, top
0.2%, strip 13.2%; final steer 8.3%, final top 0.3%, final strip 16.6% (``check-slvt`` and
``check-slvt-final`` on run 18). The final bank's best figure is 21.3% (4,862 of 22,878 cells),
from 24.9%. Its SLVT cells sit on the port paths, which keep 30 ps in the stage, and on the paths
below the margin (the worst path through each SLVT cell of the finished database, at SS against
the final constraints):

=====================================  =====  =====================================
worst path through the SLVT cell       cells  setup slack of that path at SS
=====================================  =====  =====================================
``alloc_*`` inputs to registers        2,246  23 under 10 ps, 1,394 at 10-30 ps
``ld_*`` inputs to registers           1,262  57 under 10 ps, 929 at 10-30 ps
``cpl_*`` inputs to registers          616    200 at 10-30 ps
``wake_*`` inputs to registers         421    17 at 10-30 ps
register to register                   315    all at 30 ps or more
``free_count`` outputs                 2      at 10-30 ps
=====================================  =====  =====================================

The cells whose worst path keeps 30 ps or more were left by the stage's undo: their swap took that
path, or one through a neighbour, under its margin. The load-tag budget of 780 ps, which the final
revision's constraints took from the base's 810 ps, holds the ``ld_*`` cone, and the allocation
inputs hold the largest share. Without the port guard (run 16) the final bank reached 14.7%, but
the partitions then spend slack that the top reads against their views.

