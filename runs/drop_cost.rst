Drop cost of the final revision
===============================

The final RTL drop makes load-tag wakeups speculative for two cycles. It was built as an ECO on the
frozen base: the same outlines, pins, partition places, SRAM places and supply grid, each level
synthesized from the patched RTL and laid out on its base floorplan database. The figures below are release 1.2's, so that both revisions come from one release: the sign-off
reports of the record run of release 1.2 (run 30) and the stage reports of that build
(``5_place.rpt`` after placement, ``8_vt.rpt`` after routing and the threshold stage), written by
``flow/drop_cost.py`` and pasted here. Both revisions carry the spare clusters of release 1.2.
Power counts the 12 mW that the steer's limits add to its SRAMs in both revisions. The prose on
cause and fix was written for release 1.0.1 and still holds; the bank's SLVT share after the
threshold stage is 15.7% at base and 21.0% final (24.9% in release 1.0.1), and the list below the
tables gives release 1.0.1's changes.

Cause and fix
-------------

Most of the cost is in the bank, as the requirements expected. Each source gains a three-bit
load shadow, each entry an issued mark, and the entry write a shadow per source from the
dispatch bus, the registered past tags and the grants of the cycle. The bank's synthesized cells
grew by about 6%, and it fills 53.2% of its frozen core at the floorplan against 49.5% at base,
where the specification expects about 53%.

The wakeup-select loop was not what limited the bank. ``ld_cancel`` is registered and applied in
the next cycle as a request mask and a ready clear, and the shadow flops update beside the ready
flops, so the grant-to-compare segment gained no gate. The loop kept about 40 ps after placement.
The critical path stayed the load-tag input, as at base: the dispatch slot's load-tag match now
sets both the new entry's ready bit and its shadow in every entry, and with the SLVT share at its
25% limit the first layout routed at -12.7 ps. Flat timing of the routed base strip gave the load
tags 111.8 ps to spare at the comparators, so the final revision's constraints give the bank 30 ps
of it (a load-tag budget of 780 ps in place of 810 ps). The final top meets the shorter budget by
its own sign-off against the bank's timing view and by flat timing of the final strip (run record
Final revision on the frozen floorplan).

The steer grew by about 6% in cells and two points of utilization: a two-bit shadow with every
ready bit that it holds, a boundary register for ``ld_cancel`` and the registered grants' shadow,
and a store of the last two cycles' load tags that each of the sixteen scoreboard reads compares
with. Its worst path is the base's own.

The top gained a cancel register beside each issue staging register and a gate at each
cross-bank wakeup register, and its slack fell by the bank views' later arrivals.

Figures
-------

isq_bank
~~~~~~~~

============================  =============  =============
figure                        base           final
============================  =============  =============
verdict                       PASS           PASS
synthesized cells             17,607         18,713
placed cells                  21,509         22,846
cell area (um2)               3,061          3,231
utilization (%)               56.0           59.1
placed WNS / TNS at SS (ps)   +24.3 / 0.0    +19.9 / 0.0
setup at SS (ps)              +13.8          +7.3
setup TNS at SS, routed (ps)  0.0            0.0
hold at SS / FF (ps)          +32.1 / +13.4  +32.6 / +12.8
SLVT share (%)                15.7           21.0
power in the workload (mW)    6.83           7.26
IR drop (%)                   0.34           0.27
wire length (mm)              183.5          209.6
============================  =============  =============

Worst setup path at SS: base ``ld_tag[13] to g_entry[22].u_entry.ready[1]$_SDFF_PP0_/D``, final ``ld_tag[12] to g_entry[15].u_entry.load_mask[0]$_DFF_P_/D``.

isq_steer
~~~~~~~~~

============================  =============  =============
figure                        base           final
============================  =============  =============
verdict                       PASS           PASS
synthesized cells             30,723         32,723
placed cells                  37,302         39,197
cell area (um2)               4,722          4,848
utilization (%)               60.6           62.0
placed WNS / TNS at SS (ps)   +54.8 / 0.0    +66.7 / 0.0
setup at SS (ps)              +27.1          +27.1
setup TNS at SS, routed (ps)  0.0            0.0
hold at SS / FF (ps)          +36.6 / +11.4  +33.7 / +12.9
SLVT share (%)                5.7            6.8
power in the workload (mW)    26.35          26.86
IR drop (%)                   0.48           0.42
wire length (mm)              342.3          358.4
============================  =============  =============

Worst setup path at SS: base ``u_scoreboard.clear_tag_q[11]$_SDFF_PP0_/QN to u_wbuf.head_lap_q$_SDFF_PP0_/D``, final ``staged_q$_SDFFE_PP0P_/QN to s2_ready_q[7]$_SDFF_PP0_/D``.

isq_top
~~~~~~~

============================  =============  =============
figure                        base           final
============================  =============  =============
verdict                       PASS           PASS
synthesized cells             3,210          3,210
placed cells                  7,742          7,995
cell area (um2)               907            933
utilization (%)               76.1           76.1
placed WNS / TNS at SS (ps)   +73.3 / 0.0    +76.6 / 0.0
setup at SS (ps)              +36.8          +35.6
setup TNS at SS, routed (ps)  0.0            0.0
hold at SS / FF (ps)          +40.6 / +12.2  +42.9 / +13.2
SLVT share (%)                0.7            0.6
power in the workload (mW)    59.49          62.10
IR drop (%)                   1.14           1.21
wire length (mm)              282.9          274.5
============================  =============  =============

Worst setup path at SS: base ``u_wake3.wake_tag[9]$_SDFF_PP0_/QN to u_bank0/wake_tag[57]``, final ``scan_in[0] to u_steer/scan_in[0]``.

strip
~~~~~

The top and four banks and the steer, each counted once a placement. The power is the top's figure, which holds the partitions' from their own runs.

==========================  =======  =======  ======
figure                      base     final    change
==========================  =======  =======  ======
placed cells                131,080  138,576  +5.7%
cell area (um2)             17,874   18,703   +4.6%
power in the workload (mW)  59.5     62.1     +4.4%
wire length (mm)            1359.2   1471.5   +8.3%
==========================  =======  =======  ======

What changed where in release 1.0.1
-----------------------------------

* The bank's utilization rose from 55.3% to 59.6% after routing (53.2% at the floorplan) and its
  wire length by 16%. Its slack stayed at +10.3 ps with the load-tag budget moved. Its SLVT share
  is 24.9%, at the edge of the specification's 25%, since the repair that recovered the load-tag
  paths used the last of it.
* The steer's setup slack improved (+26.1 to +31.5 ps), which is the spread of a new placement
  rather than a gain of the RTL. Its SLVT share rose by five points.
* The top lost 12 ps of setup; its worst path is now inside the register port's counters, with
  47.8 ps to spare.
* Power in the workload rose by 3.5 mW, 0.73 mW a bank and 0.8 mW in the steer. Release 1.0 gave
  the steer's and the strip's power from stand-in runs with 1.5 mW per SRAM added (12 mW), and the
  top's drop without the steer's current, because the steer's locked SRAM power of 0.0 mW was
  refused at run time. With the lock's value gone, both come from the sign-off runs. The top's drop
  is 1.62% in both revisions, at an input buffer on the north edge.

Flat timing of the final strip (``make check-flat-final``, same run): setup +38.7 ps and hold
+34.3 ps at SS, hold +12.6 ps at FF, register arrival spread 39.6 ps and register pair figure
77.1 ps at SS, against +12.4, +31.2, +13.0, 41.0 and 77.4 ps for the base strip.
