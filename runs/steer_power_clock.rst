Steer power grid and SRAM clocks
================================

The first sign-off of the steer failed two checks beside its slack.

::

  FAIL  ir      drop/VDD: 2.2177 % (at most 1), 15.5 mV at u_wbuf.g_ram[0].u_ram.u_high (73.64, 112.56)
                drop/VSS: 2.9776 % (at most 1), 20.8 mV at u_wbuf.g_ram[3].u_ram.u_high (73.64, 10.848)
  FAIL  clocks  slew/func/TT: 85.393 ps (at most 60), snoop_tag_q[75]$_SDFF_PP0_/CLK; 403 of 3065 pins over

IR drop. Each SRAM is charged with the 1.5 mW of the specification on top of
the power that its Liberty states (4.97 mW in the workload), 6.5 mW in all.
Its current enters through the twelve M4 supply pins of each rail. With M5
straps at 5.4 um pitch, one strap of each rail crossed each 6.08 um wide SRAM,
and the sign-off current file showed 13 M4-M5 vias and four M5-M6 vias
carrying an SRAM's whole current, up to 3.1 mA each. A macro grid now runs M5
at 1.08 um pitch over the SRAMs, with M4-M5 and M5-M6 connections. The core
grid is unchanged elsewhere.

Clock slew. The SRAMs' clock pins leave the net before the tree is built and
were joined to the nearest leaf afterwards. Each SRAM has two clock pins of
25 fF, so the leaf that took them carried 81 fF and 46 sinks, and its edge
reached 120 ps at SS. Each SRAM now gets a clock buffer of its own, fed from
the net above the nearest leaf buffer, so it is clocked at the leaves' level.

=========================  ===========================  ==========================
check                      before                       after
=========================  ===========================  ==========================
ir, worst rail              2.98% (VSS)                  0.83% (5.84 mV)
clocks, slew at TT         88.2 ps, 456 pins over 60    pass
setup SS, detailed route   +6.6 ps                      +12.4 ps
hold FF, detailed route    +7.5 ps                      +11.9 ps
=========================  ===========================  ==========================

The "before" figures of ir come from the first full sign-off of the steer, and
those of clocks from ``signoff run signoff/isq_steer.toml --only
ir,clocks,slack,routing``, which already had the new grid (0.71% drop there).
The "after" figures come from the steer's full sign-off on the new grid and
tree (Sign-off of every level). Both
fixes are in the steer's flow settings and stage scripts, and the bank, which
has no SRAMs, is unaffected.

Note that the 1.5 mW is added to what Liberty states, so an SRAM counts at
about four times the specification's figure. The grid is sized for that.
