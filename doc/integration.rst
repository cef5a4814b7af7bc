Lunenburg-ISQ integration notes
===============================

Lunenburg-ISQ is the instruction scheduler of each core. It is a north-south strip 95.76 um wide
and 481.15 um tall (1:5.0), placed between the load-store unit on the west and the execution
cluster on the east. Dispatch enters on the north edge, and the register port and scan are on the
south edge. The ports and their behaviour cycle by cycle are stated in the Lunenburg-ISQ interface
specification. These notes list what the block needs from its neighbours and what the chip team
receives.

Ports by neighbour
------------------

Budgets are at SS in functional mode and are referred to the mean arrival of the port's clock at
the block's registers, which is the clock pin plus the insertion delay given in the Liberty views.
Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output to load 4 fF.

====================  ============================================  ==================  =======
neighbour             ports                                         edge                budget
====================  ============================================  ==================  =======
rename                ``disp_valid[3:0]``, ``disp_uop[319:0]``      north               500 ps
rename                ``disp_ready``                                north               500 ps
load-store unit       ``ld_valid[1:0]``, ``ld_tag[15:0]``,          west, middle        555 ps
                      ``ld_cancel``
execution pipes       ``cpl_valid[1:0]``, ``cpl_tag[15:0]``         east, middle        445 ps
execution pipes       ``iss_valid[7:0]``, ``iss_uop[639:0]``,       east, beside each   445 ps
                      ``iss_shadow[15:0]``                          bank
register master       ``reg_*``                                     south               4 ns
test controller       ``scan_en``, ``scan_in[4:0]``,                south               4 ns
                      ``scan_out[4:0]``
clocks and resets     ``clk``, ``rst_n``                            west, middle
clocks and resets     ``cfg_clk``, ``cfg_rst_n``                    south
====================  ============================================  ==================  =======

The register port and the scan ports are budgeted at 40% of their 10 ns clock. The load tags have
the tightest budget in the block and should be driven from registers close to the pins.

Rename
------

* A group of up to four micro-ops is presented on ``disp_valid`` and ``disp_uop`` and held until a
  cycle in which ``disp_ready`` is 1. Slot 0 is the oldest, and valid slots may come in any
  pattern. ``disp_ready`` is a register output gated by the block's registered core reset.
* Bit 27 of a micro-op marks a single-cycle producer, whose dependents wake on its grant. Every
  other producer must be woken by a load tag or a completion tag from the environment.
* An issue-port field of 00 is taken as 11 (either port).
* Rename reuses tags under the rules of the interface specification, section Wakeup inputs.

Load-store unit
---------------

* A load tag valid in cycle t makes every source with that tag ready, so a dependent can be granted
  in t+1 and is on its issue port in t+3.
* In the base revision ``ld_cancel`` is unread. It may be tied low or driven as in the final
  revision.
* In the final revision, ``ld_cancel`` in cycle t cancels the wakeups made by the load tags of cycle
  t-2 and everything that followed from them through grants. The block squashes the affected
  micro-ops itself.
* After a cancel, the load-store unit must send again every load tag of cycle t-2 that was valid,
  hits included, in cycle t+1 or later, because one cancel line covers both load tags and does not
  say which one missed. A unit that resends only the miss leaves the dependents of the hit waiting
  forever, and a resend in cycle t itself is cancelled with the rest.

Execution pipes
---------------

* A completion tag must be sent for every producer that is not single-cycle.
* Issue port p belongs to bank p/2, bank port p%2. Each bank's two ports have their pins on the
  east edge at the bank's height, so each pipe sits beside its own bank.
* ``iss_valid[p]`` marks a micro-op for one cycle, exactly as it was dispatched. Every dispatched
  micro-op appears on an issue port exactly once. The ports are driven from the top's staging
  registers.
* ``iss_shadow`` is always 0 in both revisions. A micro-op whose load wakeup is cancelled is
  squashed inside the block before it reaches the issue ports, so the pipes need no squash for the
  scheduler's speculation.

Clocks and resets
-----------------

* ``clk`` is 900 MHz (1.111 ns) and ``cfg_clk`` 100 MHz. The two are asynchronous. In scan shift
  both run at 100 MHz.
* ``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins, and the block
  synchronizes them. Their release needs no relation to either clock.
* ``rst_n`` must stay low for at least 32 ``clk`` cycles and ``cfg_rst_n`` for at least 4
  ``cfg_clk`` cycles. Each clock must run while its reset is low.
* Either reset may be applied alone, and the other domain keeps running. A core reset drops the
  micro-ops in flight, and ``disp_ready`` rises on the fourth ``clk`` edge after the block's first
  synchronizer stage samples ``rst_n`` high.
* Core-clock skew inside the block is within 100 ps across its hierarchy. The clock pins'
  insertion delays come with the Liberty views.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``cfg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, holds them until ``reg_ack``
rises, lowers ``reg_req`` and starts no new request until ``reg_ack`` has fallen. The registers are
listed in the interface specification (section Registers).

* While the core is in reset, a core-side access (CTRL and the counters) waits with ``reg_ack`` at
  0 until the core has left reset, and is then performed and acknowledged. No write is acknowledged
  without taking effect.
* STATUS (address 0x01) and unlisted addresses are answered by the ``cfg_clk`` side alone, so
  STATUS bit 0 shows a core reset at any time. Software that must not wait reads STATUS first.
* While ``cfg_rst_n`` is low, ``reg_ack`` is 0 and no request is accepted.

Scan
----

* There are five chains on ``scan_in[4:0]`` and ``scan_out[4:0]``, all on the south edge. Chains 0
  to 3 are clocked by ``clk`` and chain 4 by ``cfg_clk``.
* ``scan_en`` is 1 in shift and 0 in functional mode. It also enables every clock gate in shift.
* Shift runs at 100 MHz on both clocks, with every scan port budgeted at 40% of the clock.
* The eight waiting-buffer SRAMs are not on the chains.

Power
-----

* The supplies are ``VDD`` and ``VSS``, at 0.63 V for the SS corner.
* The core's grid feeds the block at bump sites in two columns over the whole strip, each rail on
  a 50 um grid. Each bump lands on a 16 um pad over the block's M9 straps, which run in VSS-VDD
  pairs under the columns. The sites are given in the Lunenburg-ISQ design plan (section Power
  grid).
* Static IR drop inside the block is within 3% per rail, measured from those sites as ideal
  sources. The drop of the core's grid up to the sites is outside this figure.
* From release 1.1 each SRAM bank's read and write clocks are gated by its enables, so an SRAM
  draws clock power only in the cycles in which it is read or written (2.63% of the cycles each
  in the sustained workload). The power and IR figures add the specification's 1.5 mW to each
  SRAM's Liberty power, 12 mW in all, as the steer's limits say; the runs record Power recovery
  gives each figure with and without it. The top counts each partition with the power of its own
  sign-off run, so its drop holds the whole block's current.
* The SRAM gates' test enable is ``scan_en``, so the SRAMs are clocked in shift; their contents
  are not kept across shift.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout into ``build/handoff/``, one folder
for each revision and level (``base/isq_top``, ``final/isq_bank`` and so on). The paths below are
inside a revision's folder. The top's timing views hold its own
paths and treat the partitions as their views give them. Revision ``m1`` has only ``m1/isq_top``:
its partitions are the final revision's, and its top differs from the final top in metal and
vias alone (runs record Metal-only change).

=========  ========================================  ==============================================
view       path                                      contents
=========  ========================================  ==============================================
GDS        ``LEVEL/LEVEL.gds``                       the level's layout; the top's has the
                                                     partitions merged, and the SRAMs, which the
                                                     kit has no layout for, stay empty cells
DEF        ``LEVEL/LEVEL.def``                       placement, routing and pins
LEF        ``LEVEL/LEVEL.lef``                       outline, pins and blockages; supply pins cut
                                                     at the pitch of the straps below
Liberty    ``LEVEL/LEVEL_SS.lib``, ``_TT``, ``_FF``  one timing view a corner, each written with
                                                     that corner alone
netlist    ``LEVEL/LEVEL.v``, ``LEVEL_pg.v``         the level's netlist, without and with supplies
SPEF       ``LEVEL/LEVEL_SS.spef``, ``_TT``,         the level's own parasitics
           ``_FF``
SDC        ``LEVEL/LEVEL.sdc``, ``LEVEL_shift.sdc``  functional mode and scan shift
=========  ========================================  ==============================================

Two revisions
-------------

The block is delivered twice, as the base revision and as the final revision with speculative
load-hit wakeup. Their outlines, pins and pin order, partition places, SRAM places and power grid
are identical, so one chip floorplan, one bump plan and one set of routes to the pins serve both.
They differ in timing views and in the load-store unit's duty after a cancel.

* At the pins nothing changes. The base revision leaves ``ld_cancel`` unread; the final revision
  reads it. ``iss_shadow`` is 0 in both.
* In the final revision a micro-op woken by a load tag can be granted at once, as in the base, and
  is squashed inside the block when the load is cancelled. It is issued once, after the load tag
  is sent again, so the pipes see each micro-op exactly once in both revisions.
* The load-store unit's resend duty (section Load-store unit) holds in the final revision only.
* Inside the block, the final bank's load-tag budget is 780 ps against the base's 810 ps. The top
  meets both.
* ``make handoff`` writes the base revision's views into ``build/handoff/base/LEVEL`` and the
  final revision's into ``build/handoff/final/LEVEL``, with the file names of the table above.
  The final revision's constraints are the base's with the bank's load-tag budget changed.

Revision m1
-----------

Revision m1 is the final revision with the register MODE (address 0x06) added. Its bit 0,
``SPEC_OFF``, lets the chip run the block with or without speculative load wakeup, to match the
load-store unit. Pins, pin order, outline and the port budgets are those of the final revision.
MODE lives on the ``cfg_clk`` side. A core reset alone keeps it, and so does a register-port reset
alone. Only a reset of both domains clears it.

Load-store unit mode
~~~~~~~~~~~~~~~~~~~~

========  ===============================================================================
SPEC_OFF  load-store unit
========  ===============================================================================
0         speculative wakeup with replay, as in the final revision. ``ld_cancel`` acts, and
          the unit keeps the resend duty of section Load-store unit.
1         the replay mode that the base revision assumes. The unit sends each load tag once
          and never again after a cancel. It may still drive ``ld_cancel`` for its own pipes,
          because the block ignores it.
========  ===============================================================================

The bit and the unit's mode must always agree. With ``SPEC_OFF`` at 0 and the unit in replay mode,
a cancel clears a load tag that is never sent again, and its dependents wait forever. With
``SPEC_OFF`` at 1 and the unit speculating, the dependents of a missed load issue on stale data.

Reset sequence
~~~~~~~~~~~~~~

We set the mode while the core is held in reset:

1. With ``cfg_clk`` and ``clk`` running, hold ``rst_n`` and ``cfg_rst_n`` low for at least their
   minimum times.
2. Release ``cfg_rst_n`` and keep ``rst_n`` low.
3. Write MODE with the value for the unit's mode. The ``cfg_clk`` side acknowledges the write
   while the core is in reset.
4. Read MODE back and check bit 0.
5. Put the load-store unit into the matching mode, then release ``rst_n``.

The synchronized bit reaches the cancel gate within three ``clk`` edges of the write's acknowledge,
long before the core leaves reset. A reset of either domain alone later needs no new MODE write,
and the core runs on in its mode. CTRL returns to its reset value after a core reset, as in the
final revision. Steps 1 and 2 clear MODE before step 3 writes it, since ``rst_n`` is low while the
register port leaves reset (interface specification, section Revision m1, Resets). The mode is changed the same way,
with the core in reset.

Speed grade 1000 MHz
--------------------

The 1000 MHz grade is revision ``m1`` at 1.0 GHz for the same slot: its outline, pins and pin order
are the 900 MHz block's, and its ports behave as those of revision ``m1``, cycle for cycle, with
the register MODE and the reset sequence above. Only the functional port budgets change, each
keeping its share of the period.

==================================  =========  ========  ========
port                                direction  900 MHz   1000 MHz
==================================  =========  ========  ========
``disp_valid``, ``disp_uop``        in         500 ps    450 ps
``disp_ready``                      out        500 ps    450 ps
``ld_valid``, ``ld_tag``,           in         555 ps    500 ps
``ld_cancel``
``cpl_valid``, ``cpl_tag``          in         445 ps    400 ps
``iss_valid``, ``iss_uop``,         out        445 ps    400 ps
``iss_shadow``
``reg_*``, scan in ``shift``        in, out    4,000 ps  4,000 ps
==================================  =========  ========  ========

The grade's partitions have new outlines and budgets of their own inside the top, so their views
serve the grade's top alone. ``make handoff`` writes the grade's views into ``g1000/isq_bank``,
``g1000/isq_steer`` and ``g1000/isq_top``, in the same form as the other revisions'. From
release 1.3.1 the grade's top is finished by a clock ECO that evens out the partitions' register
clocks (runs record Speed grade 1000 MHz, section Clock ECO of the top), and its views and
netlists hold the ECO's clock buffers. From release 1.3.2 the ECO measures each partition's
register offsets in the same build, so a rebuilt partition needs no new numbers, and its buffers
are LVT, as the top's other clock buffers (runs record Speed grade 1000 MHz, section Release 1.3.2).
