Register port across resets
===========================

Two faults of the register port showed at the block's pins in release 1.3.2. Both lie in the top,
so the partitions of every revision and of the grade are laid out as before, and the four tops
are laid out again.

Double write across a core reset
--------------------------------

A core reset cleared the core's acknowledge (``access_ack``) at once. When the core had performed
an access just before its logic entered reset, the acknowledge then lasted 2.2 to 7.8 ns, less
than one ``cfg_clk`` period, and the ``cfg_clk`` side's synchronizer sampled it or missed it by
phase. Where it missed it, the request was still held when the core left reset, and the access was
performed a second time. A CTRL write of 0x13 over 0x0F with ``rst_n`` falling 13 ``clk`` cycles
after the request was taken at cycle 11 or 12, again at cycle 52, and acknowledged at cycle 72, so
CTRL read 0x13 where the interface specification allows only 0x0F. Sweeping the reset over the
access gave the double write at 1 to 3 of every 48 ``clk`` offsets, on every revision.

The bench's sweep (``test=resets``) checked CTRL against "the written value or 0x0F", which a
double write also gives. The specification now states when the core performs an access and that
it is performed once (section Access during reset), so the bench can tell the outcomes apart by
time.

Fix: the core reset keeps ``access_ack`` while the synchronized request is 1
(``access_ack <= access_ack & request``). Every performed access is then acknowledged and the
request falls before the core leaves reset.

MODE cleared by a register-port reset alone
-------------------------------------------

The m1 patch cleared ``SPEC_OFF`` in the ``cfg_clk`` side's reset branch. A ``cfg_rst_n`` pulse of
4 to 6 ``cfg_clk`` cycles in mid-traffic, with ``rst_n`` high and the load-store unit in replay
mode, cleared MODE, and two or three ``clk`` edges later the gate passed ``ld_cancel`` again. The
next cancel of the unit's own pipes removed the wakeups of load tags that are never sent again,
and 136 to 151 micro-ops waited for ever. The integration notes had asked the chip to hold
``rst_n`` low across every register-port reset in replay mode, which made the two resets
dependent.

Fix: ``eco/m1/mode_reset.patch`` clears MODE in that branch only while the status synchronizer
shows the core in reset. The metal change builds the same with one gate: ``mode_keep_n`` is an
AO22 spare (``cfg_reset`` and ``core_in_reset``, or ``spec_off_n``) in place of the OR2.

Tests
-----

``test=resets`` now sweeps a core reset over the cycle in which the core performs a CTRL write
(verification plan, section Testbench), and ``test=mode`` of m1 and the grade pulses ``cfg_rst_n``
alone under replay-mode traffic with MODE 1. Both were run on the RTL with each mend taken back
(``check-unmended-handshake``, ``check-unmended-mode``, the simulator):

=====================  ==========================  ============================================
tree                   test                        unmended RTL
=====================  ==========================  ============================================
base, final, m1        ``resets``                  BENCH FAIL, 60 errors at 30 points (offsets
                                                   5 to 10 at each of the five phases)
grade                  ``resets``                  BENCH FAIL, 70 errors at 35 points
m1, grade              ``mode``                    BENCH FAIL, 102 micro-ops never issued, MODE
                                                   read 0 after each pulse (37 and 35 errors)
m1                     ``mode_traffic,mode_reset``  ``mode_reset.vec``: 1,107 mismatches
=====================  ==========================  ============================================

A typical line of the first::

   ERROR 70794.188 ns: core reset 5 clk cycles after the request of a CTRL write, cfg_clk 0.139 ns
   after clk (edges e 63564, perform 63565): performed before the reset but CTRL read 00000013
   after it, expected 0F

On the mended RTL every run passes. The sign-off command's bench check passed at each top, with
simulation totals of 5.9 s (base), 10.7 s (final), 12.5 s (m1) and 19.8 s (grade) against the
40 s bar; the sweep takes ``test=resets`` from about 62,000 to 87,000 ``clk`` cycles.

Trial layout (run 49)
---------------------

The partitions of every revision and of the grade came out as before, and the four tops were laid
out again from the mended RTL in a trial build. Sign-off's ``slack`` check on each top, with the
partitions' views:

==================  =============  =============  ===========================================
top                 setup ps, SS   hold ps        worst setup path
==================  =============  =============  ===========================================
base                +19.7 (+36.8)  +13.9 (+12.2)  ``disp_valid[1]`` to the steer
final               +28.3 (+35.6)  +12.4 (+13.2)  ``disp_valid[1]`` to the steer
m1                  +4.6 (+19.7)   +12.4 (+13.2)  ``ld_cancel`` through the cancel gate to the
                                                  steer
grade               +18.9 (+10.0)  +12.5 (+14.7)  ``disp_valid[1]`` to the steer
==================  =============  =============  ===========================================

Figures in parentheses are release 1.3.2's. The tops' placement moved with the new gate, and the
input paths into the steer moved with it by up to 17 ps. The m1 top's cancel path is the final
top's with the spare AND2 and its wire added, as in every release since 1.2. Flat timing passed on
every strip: setup +7.3 ps (base), +11.1 ps (final and m1) and +10.2 ps (grade) at SS, register
pair skew 77.3, 76.4, 76.4 and 88.7 ps at SS.

The metal change took 21 gates and 3 flops, the AO22 for ``mode_keep_n`` 3.1 um from the
register-port cluster, and rerouted 38 nets with no router violation. Equivalence, ``rtl``,
``structure``, ``crossings`` and ``frozen`` passed on the m1 top against the resynthesized m1 RTL.

The grade top's detailed route stalled at 43 violations (1,265 after the first pass, 43 after five
rounds), all where top wires drop from M7 at the banks' edges::

   Short                    M6 16.6290 96.2560 net:net5717 inst:u_bank2
   Cut Spacing              V6 16.6720 96.2560 net:net5717
   Short                    M5 4.3200 134.3890 net:net2259 inst:u_bank2

Bank 2's south edge lies at y = 95.52 um and its north edge at 173.28 um. Wires crossing the bank
on M7 came down to M6 inside its blockage instead of in the 7.344 um channels, and into the
4.272 um west channel, and extraction stopped on 16 faults. The same shorts at bank 2 had stopped
two forms of the clock balance in the grade's floorplan runs. The detailed-route stage now rips up
the nets named in the violations (29 here), routes them again globally and in detail around the
rest, and repeats up to three times. One round left 0 violations. A level that routes clean is
unchanged by it.

Sign-off (run 50)
-----------------

Run 50 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``cfd59ce`` and an
empty build (7,823 s). Every level gave SIGNOFF PASS and every own check passed. The partitions'
figures came out as release 1.3.2's, to the last digit, and the tops' as run 49's. From the
sign-off summaries::

   SIGNOFF PASS isq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS isq_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS isq_top_final_m1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS isq_top_1000: 30 passed; not applicable: antenna, rebuilt, faults, record

and from the own checks (flat timing of the grade's strip, then the benches on unmended RTL)::

   PASS SS setup_wns_ps 10.2 (>= 0)
   PASS SS skew_pair_register_ps 88.7 (<= 100)
   BENCH FAIL after 7 s, 70 errors printed, 70 of them expected
   BENCH_UNMENDED PASS

==================  ========  ========  ========  ========  =============  =========
top                 setup ps  hold ps   power mW  IR drop   placed cells   flat pair
==================  ========  ========  ========  ========  =============  =========
base                +19.7     +13.9     59.57     1.19%     7,825          77.3 ps
final               +28.3     +12.4     62.11     1.21%     8,138          76.4 ps
m1                  +4.6      +12.4     62.11     1.21%     8,138          76.4 ps
grade               +18.9     +12.5     81.66     1.49%     7,724          88.7 ps
==================  ========  ========  ========  ========  =============  =========

Release 1.3.2's figures were +36.8, +35.6, +19.7 and +10.0 ps of setup, 59.49, 62.10, 62.10 and
81.29 mW, and pair skews of 75.3, 81.1, 81.1 and 84.6 ps. Line and branch coverage match release
1.3.2's to a tenth of a point, and every level catches as many mutants as then (the tops 30 of 30
and 20 of 20, the final top 30 and 19).

Run 51 is the release run on ``b021496``, the commit that records run 50's figures, in the same
checkout and build (6,679 s, no layout rebuilt): all ten levels at SIGNOFF PASS under the release
bars, every record check passed, and every own check passed.

Not checked: the grade top's clock ECO buffers were not tried in SLVT on this layout, and no
layout of the tops before the mend was timed beside it in the same build.
