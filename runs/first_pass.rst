First full pass
===============

Every level of the base revision was taken from synthesis to GDS with ``make flow`` and judged by
a full ``signoff run`` (``make signoff``, folders ``build/signoff-runs/LEVEL``). The partitions
were laid out first, and the top read their abstracts and per-corner timing views, each view
written in a session with one corner loaded and from constraints without the driving cells.

Bank
----

An earlier layout of the bank on the plan's 68 um floorplan had reached detailed route at
-16.8 ps with one overflowing gcell edge and no router violations. On the 77.76 um floorplan
with buffered ports and the input budgets taken from a routed top, the bank closes at every
stage. Its full sign-off passed every check but the mutants (24 of 30 in its own draw), which
the bench's directed fills and age-pair rounds then mended (29 of 30, the one left is a reset
value that no output can see).

==============================  ==========
figure                          bank
==============================  ==========
placement WNS                   +20.9 ps
global route WNS / overflow     +6.9 ps / 2
detailed route WNS / hold FF    +10.1 / +13.0 ps
sign-off setup / hold           +10.4 / +12.3 ps
cells synthesized / placed      17,607 / 21,196
utilization, floorplan / final  49.48% / 55.34%
SLVT                            23.7%
static IR drop                  0.26%
power, workload at TT           6.24 mW
clock skew / slew               11.0 ps / 35.7 ps
==============================  ==========

Steer
-----

The steer missed by over 300 ps, and its sign-off also failed IR drop (3.0%) and clock slew
(88 ps). The causes and fixes are in Steer timing after layout and Steer power grid and SRAM
clocks. After them its sign-off passed every check but the mutants of its own draw (25 of 30).

Top
---

The first top, on the old steer's views, missed by 21.4 ps on the credit inputs into the steer
(T2 of the review table). On the new steer's views it met by 54.6 ps. Its first sign-off then
failed four checks:

::

  FAIL  structure  unread_input: 27 unread inputs not listed: reg_wdata[10], ...
                   drivers: 4 nets with drivers that can fight: scan_out[0], ..., scan_out[3]
  FAIL  crossings  16 crossings with no [[crossing]] entry: u_bank0.gnt_shadow[3] (asynchronous)
                   to u_wake0.wake_shadow[3] (clk), ...
  FAIL  ir         drop/VDD: 8.5451 % (at most 2), 59.8 mV at u_steer (44.88, 413.169)
                   drop/VSS: 8.9301 % (at most 2), 62.5 mV at u_steer (44.88, 413.169)
  FAIL  levels     the partitions' runs say FAIL

* The write-data bits that no register stores (``reg_wdata[31:5]``) are listed as unread.
* The scan stitch kept the name ``scan_out[k]`` on the partitions' end of each core chain after
  the port had moved to the top's own last flop, which read as a second driver on the port. The
  net is now renamed.
* The banks' shadow grants are tied low at base, so their timing views give them no clock. They
  are listed as a static crossing, with the reason.
* The bumps had been given as single points on the M7 straps. The top's M9 straps now run in
  VSS-VDD pairs under the plan's two bump columns, and each bump feeds its strap at nine points
  across its 16 um pad. A run of ``--only ir,structure,crossings,slack`` then read 0.78% and
  passed the other three, but without the power check the partitions' currents were not
  counted. With ``--only power,ir`` the drop was still 6.2% (VDD) and 6.0% (VSS), at the
  steer's centre.
* The top's analysis draws a hardened block's current at the middle of each of its supply pin
  shapes, and each partition's M6 straps were one pin shape across the whole block. The steer's
  current therefore entered the top's grid along one line at x = 44.88 um, and a bank alone, at
  6.9 mW, read 1.4% there. The current really reaches those straps through the partition's M5
  straps every 5.4 um, so the abstracts now declare one pin shape for each M5 pitch, and the
  finished databases keep their straps whole. A trial with pins cut this way read 1.97% on the
  same grid, and so did the final sign-off. The margin is 0.035 points.

The steer's power (63.9 mW in the workload) is mostly its SRAMs': each counts the 4.97 mW that
its Liberty view states in the workload plus the specification's 1.5 mW, about four times the
specification's figure. The drop is therefore an estimate on the high side.

Flat timing
-----------

``make check-flat`` times the three levels' final netlists with each level's parasitics as one
design. On the final layouts setup is met by 12.4 ps at SS (inside the steer) and hold by 13.0 ps
at FF, and the registers' clock arrivals spread by 41.0 ps at SS. The skew that the timer reports
between launch and capture pairs is 109.9 ps, from a steer register (256 ps with the late
derate) to the clock pin of a bank's clock gate (130 ps with the early derate). A clock gate sits
above its registers in the tree by design. The figure stands in the pending list against the
specification's 100 ps. The paths across partition boundaries keep 61.1 ps of setup at SS (into the
steer) and 17.1 ps of hold at FF.

Sign-off of every level
-----------------------

The final run of ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every level from its
synthesis, gave, from each run's summary:

::

  SIGNOFF PASS isq_bank: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS isq_steer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS isq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============  ==============
figure                      isq_bank        isq_steer       isq_top
==========================  ==============  ==============  ==============
setup / hold slack          +10.4 / +12.3   +26.1 / +11.4   +59.8 / +14.9
                            ps              ps              ps
synthesis / placed cells    17,607 /        30,673 /        3,210 / 6,137
                            21,196          36,607
utilization                 55.34%          58.82%          75.72%
static IR drop              0.31%           0.84%           1.97%
power (workload, TT)        6.87 mW         63.9 mW         96.3 mW, all
                                                            levels
clock skew / latency        11.0 / 166 ps   17.4 / 145 ps   12.1 / 245 ps
mutants caught, all /       29 of 30 /      27 of 30 /      30 of 30 /
control                     20 of 20        18 of 20        19 of 20
==========================  ==============  ==============  ==============

Coverage is 99.3% of lines and 99.0% of branches, and the workload gives 4.000 micro-ops a
cycle. The top's skew and latency count only its own registers, as the command measures them.
The own checks on the same layouts: ``check-slvt`` passes (19.3% in the strip, 24,644 of 127,528
cells), every ``check-floorplan``, ``check-reset`` and ``check-scan`` passes (four chains of
613 and 614 flops in a bank, 795 and 796 in the steer, 3,472 and 3,478 through the strip and 49
on ``cfg_clk``), and ``check-flat`` fails on the pair skew above.

Not run
-------

* The final revision, which is not built.
* A flat timing run in the shift mode and at TT.
