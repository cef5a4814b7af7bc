Lunenburg-ISQ design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, the design's own hazards), recomputed its budgets and reported only faults that they could
show with a failing case. The plan was then fixed. Rows R1 to R11 come from that review, rows S1
to S5 from a second review of the plan made by reading it against the requirements, rows T1 to
T12 from a third review of the changed plan, made by reading it and the RTL against the
requirements, and rows F1 to F5 from a review of the final revision's rules and budgets, made
after the base revision was signed off by working cases through them cycle by cycle.

The reviewers also worked through the following and found them sound: wakeup coverage of a
micro-op in flight and in the waiting buffer, the scoreboard's clear against the next group's read,
the reserved entry against deadlock (also with banks disabled), arrival to issue in six cycles, the
bank and strip areas, pin counts against edge tracks, M7 capacity before power straps, the SRAM fit
in two columns of four, and the split of the IR drop.

Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The producer-bank table is read in stage 1 and written at steering, one cycle later. A chain
       with one link in each of two back-to-back groups reads a stale bank, about three links in
       four land in another bank, and the chain issues about once in 1.75 cycles instead of once a
       cycle.
     - serious
     - Steering forwards the banks that it chose in the previous cycle, and those of older
       micro-ops of the same group, ahead of the table's output.
     - ``test=chains`` (one link a group and two links in a group, each granted the cycle after
       its producer)
   * - R2
     - Releases from the waiting buffer shared steering's four slots with new dispatch, and
       ``disp_ready`` covers the whole group, so every buffered micro-op stalled a group. With one
       buffered micro-op in every two groups the block sustains about 2.7 micro-ops a cycle.
     - serious
     - The buffer has two release lanes of its own into steering, and the dispatch bus has six
       slots. Each bank still takes two micro-ops a cycle.
     - ``test=workload``, which mixes in buffered micro-ops and prints the figure
       ``uops_per_cycle`` (goal 4.0)
   * - R3
     - A spare top-level register on the dispatch bus would leave one cycle in which no stage
       compares tags. A completion tag or registered grant in that cycle is lost, the entry never
       wakes and the core hangs.
     - serious
     - No spare register. The bus closes in one cycle by estimate, and any stage added between the
       scoreboard read and the entry write must compare every tag of its cycle.
     - ``test=inflight`` (a producer's tag of each kind lands in each cycle from the scoreboard
       read to the entry write)
   * - R4
     - Pins freeze at base, but the dispatch bus could not say that a source became ready under a
       load shadow. A micro-op that catches an early load tag in steering reaches its bank ready
       without a shadow, escapes ``ld_cancel`` and issues on stale data.
     - serious
     - ``alloc_shadow`` (two bits a source, four a slot) is on the bus at base and driven 0 there.
       The base netlist checks list it as constant.
     - ``test=inflight`` at base. In the final revision, the ``cancel_flight`` and
       ``cancel_steer`` cases of ``test=cancel`` (a dependent cancelled on the dispatch bus, in the
       cross-bank register, in each steer stage and in the head window).
   * - R5
     - Two sources on one unready tag were counted as two, so ``p9 = p7 + p7`` went through the
       waiting buffer and issued three cycles late.
     - moderate
     - Two valid sources with equal tags count as one unready source.
     - ``test=inflight``
   * - R6
     - A bank takes two micro-ops a cycle, so a chain of three or more links inside one group is
       split across banks and loses a cycle.
     - moderate
     - None. A third bank write port would widen every entry write for a rare pattern, so the
       limit is kept and the specification states the latency.
     - ``test=chains`` (three links in a group, latency as specified)
   * - R7
     - A core reset alone during a register read could clear the read-data hold register while the
       ``cfg_clk`` side captured it, tearing the value. An access while the core was held in reset
       never got ``reg_ack``.
     - moderate
     - The hold register has no reset. A synchronized core-in-reset status reaches the ``cfg_clk``
       side and shows in STATUS. A core-side access during a core reset waits and is performed
       after it (see S5).
     - ``test=resets`` and ``test=regport``
   * - R8
     - The steer's estimate of 18,000 cells looks a third low for sixteen scoreboard read ports and
       eight producer-table read ports. About 24,000 cells would fill the planned core to 65% or
       more instead of 53%.
     - moderate
     - The steer's outline follows its first synthesis at 53%, and the strip keeps room for it
       (86 x 442 um, 1:5.1).
     - first synthesis cell count and floorplan utilization in the runs record
   * - R9
     - The SRAM has a typical view only. Its 50 ps hold fails by 6 to 16 ps at FF when driven from
       a flop, and its 218 ps read is about 300 to 316 ps at SS by the kit's SS to TT ratio, more
       than the 10% derate allows for.
     - moderate
     - A hold buffer on every SRAM input, ``wmask_in`` tied high, SRAM paths budgeted at 1.45 times
       the typical view and reported as estimates.
     - placed and routed timing of the steer at SS and FF, with the SRAM margin stated. Routed
       timing is not run yet.
   * - R10
     - ``free_count[1:0]`` could not report the final revision's frees, where four entries under
       one shadow free together.
     - moderate
     - ``free_count[2:0]`` at base.
     - ``cancel_frees`` in the final revision's ``test=cancel``, which frees six shadowed entries
       of every bank in one cycle and reads the credits in OCCUPANCY
   * - R11
     - The cross-bank distance is up to about 255 um, 60% of the strip, not half of it.
     - minor
     - Figure corrected, about 570 of 981 ps by estimate.
     - flat timing of the registered-grant paths at SS, not run yet
   * - S1
     - Final revision. A micro-op's shadow on the issue ports reaches the pipes after its cancel
       (load tag in cycle 10, dependent granted in 11 and on the pins in 13, cancel in 12), so a
       pipe cannot squash it correctly.
     - serious
     - Rule added to the specification. A cancelled micro-op is squashed inside the block before
       the issue staging register, and ``iss_shadow`` is always 0.
     - ``cancel_squash`` in the final revision's ``test=cancel`` (dependents granted one and two
       cycles after the load, in the same bank and in another, squashed before staging)
   * - S2
     - Final revision. One cancel line covers two load tags. A load-store unit that sends again
       only the load that missed leaves the dependents of the load that hit waiting forever.
     - serious
     - The specification now requires the load-store unit to send again, after a cancel, every
       load tag of cycle t-2 that was valid, hits included.
     - ``cancel_pair`` in the final revision's ``test=cancel``: a hit and a miss in one cycle,
       both sent again together or apart
   * - S3
     - Final revision. A cancelled load leaves its tag ready in the scoreboard (tag 40 set in
       cycle 10, cancel in 12), so a reader in 13 finds it ready.
     - serious
     - The specification now has the steer keep the recent shadowed tags, clear their scoreboard
       bits on a cancel and return the shadows with scoreboard reads. The steer's base outline
       leaves room for this logic.
     - ``cancel_scoreboard`` in the final revision's ``test=cancel`` (stage-1 and head-window reads
       of a cancelled tag), and the final steer's placement in the run record Final revision on
       the frozen floorplan
   * - S4
     - The registered grant tags travel about 335 um from bank 3's wakeup register to the steer's
       south pins, beyond the 255 um budget, leaving about 75 ps for the compare and merge.
     - serious
     - The steer registers every wakeup input once at its boundary. Each bank's entry write also
       compares the previous cycle's registered grant, load and completion tags, held in a register
       in the bank, so no wakeup cycle is missed.
     - ``test=inflight`` (each tag kind in each in-flight cycle) and placed timing of the steer
   * - S5
     - The register port acknowledged and dropped writes during a core reset and for up to two
       ``cfg_clk`` cycles after it.
     - moderate
     - A core-side access during a core reset waits without acknowledge until the synchronized
       status shows the core out of reset, and is then performed. STATUS stays readable from the
       ``cfg_clk`` side.
     - ``test=resets`` (a core reset in each cycle of a transfer, a core reset at every ``clk``
       offset of a CTRL write at five ``cfg_clk`` phases with each point classed by the perform
       cycle, an access in the first cycle after the reset)
   * - T1
     - The load and completion tags (``ld_*``, ``cpl_*``) enter at mid-height of the strip and
       reach the farthest comparators of bank 3 through about 310 um of wire, which their input
       budgets cannot cover.
     - serious
     - None needed. Flat timing of the routed strip meets these paths with 111.8 ps to spare at
       SS (``ld_tag`` into bank 0) and 117.6 ps into bank 3, with the pins where the plan puts
       them, because the top buffers the tags along the west channel.
     - ``make check-flat`` (run record First full pass)
   * - T2
     - Bank 3's free count travels 340 um or more from the south channel to the steer's credit
       inputs, and steering uses the credits combinationally in the same cycle.
     - serious
     - The ``cfg_*`` inputs are registered at the steer's boundary, and the steer's use of the
       credits was restructured. The credit counters stay in the channels beside their banks.
     - ``make check-flat``: the credit paths into the steer meet with 61.1 ps at SS (run record
       First full pass, Steer timing after layout)
   * - T3
     - With one bank enabled, a group with three or four micro-ops for the banks can never be
       placed, because a bank takes two micro-ops a cycle, and the core hangs.
     - serious
     - A CTRL write whose bank enable mask has exactly one bit set leaves the mask as it was.
     - ``test=regport``, which writes every single-bank mask and checks that it is refused
   * - T4
     - The dispatch bus is given the whole 1,111 ps, but a crossing between levels has 981 ps
       after uncertainty and skew, which leaves about 200 ps inside the bank after the wire.
     - moderate
     - The partitions' input budgets were derived again from a routed top (see the header of
       ``constraints/isq_bank.sdc``), and the bank meets them.
     - ``make check-flat``: every path into a bank meets with 111.8 ps or more at SS (run record
       First full pass)
   * - T5
     - The inputs of the STALLS counter travel about 470 um, from the dispatch pins to the counters
       in the south channel, within one cycle.
     - moderate
     - The top registers them on the way (``stall_north_q``, ``stall_mid_q``, ``stall_south_q``,
       and ``issued_mid_q`` for the issue count). RELEASES and OCCUPANCY have similar long wires,
       which the top's own layout and flat timing of the strip both meet.
     - ``test=regport`` and ``test=resets`` (counter reads), ``make check-flat`` (run record
       First full pass)
   * - T6
     - A group held in stage 2 could keep the producer banks that it read, and miss a placement
       made while it waits.
     - moderate
     - None needed. The specification and the RTL already apply each held cycle's placements to
       the banks held in stage 2.
     - ``test=chains`` and ``test=inflight``
   * - T7
     - The bump sites stop at 375 um (VDD) and 400 um (VSS) on a 481 um strip, so its south end,
       with bank 3 and the register port, has no site nearby.
     - moderate
     - The plan's bump rows now cover the whole strip (0 to 481 um), and the top's sign-off takes
       its power sources from them.
     - static IR drop of the top at sign-off, not run yet
   * - T8
     - Whether a group is placed is known late in stage 2 and then fans out to the enables of the
       group registers and queue pointers, too far to close in the cycle.
     - moderate
     - The steer was restructured. A group stays in one of three rotating buffers from its
       transfer and only pointers move, and both outcomes of the placement are prepared so that
       the decision only selects.
     - the steer's layout (run record Steer timing after layout). The pointer still fanned out
       too far, so stage 2 now also keeps the group's tags, ports and slot in registers of its
       own. The steer meets by 12.4 ps after detailed route.
   * - T9
     - ``disp_ready`` is still 1 in the first cycle of a steer reset, so a group can be transferred
       into a steer that is being cleared.
     - moderate
     - ``disp_ready`` is gated by the steer's registered reset.
     - ``test=core_reset``
   * - T10
     - What STATUS shows across a core reset and a ``cfg_clk`` reset was not settled.
     - moderate
     - The specification states it, and the synchronizer that carries the core-in-reset level has
       no reset, so STATUS follows the core through a ``cfg_clk`` reset.
     - ``test=resets``, which reads STATUS across both resets
   * - T11
     - The strip's stack figures do not add up. The listed channels leave 11.93 um for the south
       channel, not the 11.76 um stated.
     - minor
     - The plan states each partition's origin, which shows the channels between partitions at
       10.044 um and the north channel at 5.046 um, so the stack adds up to 481.152 um.
     - the top's floorplan, which places the partitions at these origins
   * - T12
     - Figures in the plan were stale: 335 um from bank 3's wakeup register to the steer, 255 um
       and 60% of a 422 um strip for the cross-bank tags, 260 um for the dispatch bus, 18,000
       cells for the steer and 116,000 in all, and the clock behind the ``disp_ready`` budget.
     - minor
     - Corrected in the plan and the integration notes to 346 um, 261 um (54% of 481 um), 265 um,
       30,289 steer cells and 103,629 in all at the first synthesis, and port budgets counted from
       the mean clock arrival.
     - the partition origins in the plan, and the runs record (First synthesis and the bank size)
   * - F1
     - Final revision. The base bank closed with about +10 ps of setup and its loop is the
       critical path. The shadow through the grant-to-tag mux, the shadow kept by each matching
       source, a cancel gate on a same-cycle grant and a request mask add about one gate each, so
       the final bank is short with outline and pins frozen.
     - serious
     - ``ld_cancel`` is registered in the bank and applied in the next cycle as a request mask
       and a ready clear. The shadow flops update beside the ready flops, and the grant shadow is
       a mux of its own beside the grant-to-tag mux. The final bank's load-tag budget takes 30 ps
       of the 111.8 ps that flat timing of the routed strip left at the comparators.
     - run record Final revision on the frozen floorplan: the loop kept about 40 ps after
       placement, and the bank routed at +7.5 ps with 53.2% utilization in its frozen core
   * - F2
     - Final revision. One two-bit count per grant cannot carry two loads. M (sources 40 and 41)
       is woken by load 40 in cycle 10 and load 41 in 11 and granted in 12, waking D. With the
       count of 41, a cancel in 12 misses D; with the count of 40, a cancel in 13 misses D.
     - serious
     - The shadow is a set of open load cycles: three bits a source in the bank, two bits a
       source on every bus, shifted each cycle and joined over both sources and through grants.
       The specification gives each field's cycles.
     - ``cancel_sources`` in ``test=cancel``: two loads one cycle apart on the two sources of one
       entry, a cancel in either or both cycles, dependents in the same bank and in another
   * - F3
     - Final revision. Shadowed wakeups in flight miss the cancel. A micro-op woken in steering is
       on the dispatch bus when the cancel comes and is written ready, and a squashed grant's tag
       already captured by the cross-bank register wakes a grandchild in another bank and sets
       the scoreboard after its clear.
     - serious
     - Each bank applies its registered cancel to the shadow that the dispatch bus carries and to
       its registered past tags at the entry write. The top's wakeup register drops a grant whose
       shadow is cancelled in its capture cycle, and the steer ignores registered grants under
       the cancel that it sees.
     - ``cancel_flight`` (consumers sent from four cycles before to four after the load) and
       ``cancel_grant`` (a cancel in the cycle of a grant) in ``test=cancel``
   * - F4
     - Final revision. Ready bits held in the steer survive a cancel. With every bank full, a
       micro-op waits in stage 2 with a source made ready by a load, the cancel clears the
       scoreboard but not its held bit, and it later issues before the load is sent again. Release
       lanes and head-window slots fail the same way.
     - serious
     - Every ready bit held in the steer keeps its shadow and is cleared by the cancel that the
       steer sees. Stage 1 reads the scoreboard again every cycle and takes its shadows.
     - ``cancel_steer`` in ``test=cancel``: a cancel with the dependent in stage 1, stage 2, the
       release register and the head window while every bank is full
   * - F5
     - Final revision. The steer's outline has no room planned for the shadowed-tag store: about
       20 stored tags and 320 compares add about 370 um2, near 58%, where its base closed at
       +12 ps.
     - moderate
     - The store keeps only the load tags of the last two cycles, since registered grants are
       settled by the top and the steer's boundary register. Sixteen reads compare with four
       tags, 64 comparisons.
     - run record Final revision on the frozen floorplan: 32,487 cells, 55.7% of the frozen
       core, +11.2 ps after routing

Power recovery (release 1.1)
----------------------------

The plan's power recovery (Lunenburg-ISQ design plan, sections Waiting buffer, SRAM clocks and
Cells) was reviewed after release 1.0.1 was signed off, by working cases through it against the
requirements and the whole plan. Rows P1 to P5 come from that review; the plan carries the fixes.
The review also found these sound: a gated write is never lost (four consecutive entries always
fall in four SRAM banks), full and wrap-around writes, the refill rate with a registered read
decision, scan shift (the gates' test enable on ``scan_en``, SRAM contents not kept across shift,
as at base), the register-port and core resets, and the SRAM read path.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A naive "read the look-ahead once" captures the previous lap's word. Second lap, only entry
       5 in the buffer, in slot 1: slot 1 reads entry 9's word in cycle 42 and holds last lap's
       micro-op; the tail writes the new entry 9 in 44 and no read follows; when entry 5 leaves,
       slot 1 takes the old micro-op, which issues a second time, and the new entry 9 never
       issues. After reset the word is unwritten.
     - serious
     - The base's fetch condition stays (the entry is in the buffer, written at an earlier edge),
       and each SRAM bank keeps a record of the entry that its output holds (word, lap bit, valid
       bit cleared by reset and by any write to the word); a fetch reads unless the record names
       its entry.
     - ``check-wbuf`` (the buffer against release 1.0.1's at its ports, random traffic with
       wrap-around, full and empty, core resets in mid-traffic) and ``check-wbuf-naive`` (fails on
       the naive rule), both in CI; the locked testbench at every level of both revisions in the
       release 1.1 sign-off runs
   * - P2
     - In the final revision a load tag reaches a head-window entry through the scoreboard. If the
       scoreboard returned no shadow, the entry would be released unshadowed and a cancel two
       cycles later would miss it.
     - none in the design
     - The final scoreboard returns a shadow with every read and undoes a cancelled load's set
       (rows F3 and F4); the read rule leaves that path and the final patch as they are.
     - ``make final-src`` applies the final patch with no fuzz; ``cancel_rewake`` head-window rounds
       in the final revision's locked bench (sign-off of ``isq_steer_final`` and ``isq_top_final``)
   * - P3
     - The threshold stage could swap clock-network cells. An SRAM bank's gate or a clock buffer
       above it moved to a slower flavour passes setup at SS but delays the SRAM clock, and hold at
       its inputs at FF loses the added delay; the partition's insertion delay also moves after
       the top has balanced it.
     - moderate
     - Clock-network cells (gates, clock buffers and inverters, anything on a clock net other than
       a register's clock pin) keep their flavour; hold at SS and FF and the skew figures are run
       after the stage.
     - ``check-vt`` on every level of both revisions (no clock cell changed master, wiring
       identical); sign-off of every level; ``check-flat`` and ``check-flat-final`` skew
   * - P4
     - Threshold stages at two levels can spend one cross-boundary path's slack twice: with the top
       timed against a stale partition view and the partition against its input budget, each
       level ends at 0 ps and the flat path fails. The load-tag, wakeup and dispatch buses are
       exposed.
     - moderate
     - The partitions' stages run first and their views are rebuilt before the top is laid out
       (the top's floorplan reads them); a partition keeps within its port budgets and keeps 20 ps
       more on its port paths than elsewhere, since a first pass that spent the steer's dispatch
       inputs down to the stage's margin left the top at -3.2 ps at sign-off; flat timing gates
       the result.
     - ``check-flat`` and ``check-flat-final``; the top's sign-off; the SLVT table of the runs
       record Power recovery
   * - P5
     - The plan expected each gated SRAM at or below 1.5 mW, but a gated clock pin still costs about
       2.4 mW at full duty, so an SRAM draws about 1.2 mW per buffered micro-op a cycle plus
       0.13 mW of leakage, and with the Liberty power alone a gated SRAM could count less than the
       specification's 1.5 mW in the IR check.
     - minor
     - No fixed per-SRAM aim; the records give each SRAM bank's read and write duty in the
       workload, and the steer's limits add the 1.5 mW to each SRAM's Liberty power.
     - the steer's and the top's power and IR sign-off; the duty table of the runs record Power
       recovery (``flow/sram_duty.py``)

Spare cells and the metal-only change (release 1.2)
---------------------------------------------------

The plan's spare cells and the metal-only change ``m1`` (Lunenburg-ISQ design plan, section Spare
cells and a metal-only change) were reviewed after release 1.1 was signed off. Rows M1 to M5 come
from that review, and the plan carries the fixes. The review also found these sound: every
consumer sees the same gated cancel in every cycle, also while the bit changes; the read path
through the read-data register; a ``cfg_clk`` reset alone against the write-data holding
register; the final top's setup slack against the 40 ps reserve; the kit's lack of antenna rules;
the cluster counts per partition with their area and SLVT share; the spare gates that the change
needs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A speculation-off bit in CTRL is cleared by every core reset. With the load-store unit in
       replay mode, a load tag at e+8 and a cancel at e+10 after a core reset clear the tag's
       scoreboard bit before software can write CTRL again (20 to 40 core cycles), and the unit
       never sends the tag again, so its dependents wait for ever.
     - serious
     - The bit is MODE[0] at 0x06 on the ``cfg_clk`` side, answered by the ``cfg_clk`` side
       while the core is in reset, and cleared only by a ``cfg_clk``-side reset while STATUS shows
       the core in reset, so a reset of either domain alone keeps it. It reaches the gate through
       a two-flop synchronizer without reset.
     - ``test=mode`` (core reset alone with the e+8 and e+10 case, MODE written during a core
       reset, an access in the first cycle after each reset, ``cfg_rst_n`` alone under
       replay-mode traffic with every micro-op issued once, the bit swept both ways across the
       write's acknowledge, read-back and reset values), ``test=mode_traffic``
       and ``test=mode_reset`` against the model; each fails on the final RTL; the m1 level's
       sign-off (bench, coverage, mutants)
   * - M2
     - A ``[frozen]`` table in the top's shared limits would reach the base and final tops, which
       include the same file and have no fitting start.
     - none in the plan as filed
     - The m1 level has limits of its own, the top's with the ``[frozen]`` keep list, and its
       configuration gives the start, the final top of the same build. The other levels' limits
       are unchanged.
     - ``signoff validate`` and ``signoff lock``; the frozen check of the m1 level's sign-off
   * - M3
     - Spare flops outside the chains would break full scan: a flop taken by the change would be
       unknown in capture, and every stuck-at fault from the cancel gate to its thirteen consumers
       would be untestable.
     - moderate
     - Spare flops are scan flops with tied data inputs, clocked and stitched at release 1.2, the
       register-port cluster's on ``cfg_clk`` and chain 4. The change rewires only their data
       inputs and the logic around them.
     - ``check-scan`` at every level of both revisions and ``check-scan-isq_top-m1``
   * - M4
     - The bit's wire from the register port to the gate has no budget, and arriving after
       ``ld_cancel`` it would eat the 40 ps reserve on the shared paths.
     - moderate
     - The synchronizer flops sit in the gate's cluster, so the long wire is the crossing, bounded
       by the top's crossing delay of one core period, and the second stage drives the gate over
       a few micrometres with a full cycle.
     - the m1 top's crossings and timing sign-off; the changed paths' table of the runs record
       Metal-only change
   * - M5
     - The north channel, which holds the dispatch port buffers, had no spare within 20 um.
     - minor
     - One cluster every 40 um along every top channel, north and between the partitions
       included.
     - the spare table of the runs record Metal-only change (farthest core point from a cluster,
       per level)

Speed grade 1000 MHz (release 1.3)
----------------------------------

The plan's speed grade (Lunenburg-ISQ design plan, section Speed grade 1000 MHz) was reviewed
after release 1.2 was signed off, with the interface specification and the final revision's run
records. Its first form of the change was a producer pointer, one index per source. Rows G1 to G5
come from that review, and the plan carries the fixes. The review also found these sound: producer
and consumer written into one bank in one cycle; a producer granted in the consumer's write cycle
or the cycle before; producers that do not broadcast; a consumer with both sources in one bank; a
shadowed grant cancelled, re-armed and granted again; MODE set or cleared, core reset and scan
shift; the port budgets' shares; skew against the 900 MHz pair figure; the reset minimum of 32
cycles; static IR against the top's 2%.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A consumer written before its producer is never woken. C (source 0x21) reaches bank 2 by a
       stale producer-bank entry in cycle 3, and its producer P, released from the waiting buffer
       by load 0x10, is written into bank 2 in cycle 13 and granted in 21. A pointer set only at
       C's write never names P, and no other tag carries a single-cycle producer's tag.
     - serious
     - At every entry write the written destinations are also compared with the sources of the
       allocated entries, whose masks gain the new entry's bit.
     - ``check-bank-compare``, case ``g1_late_producer`` (the producer written later on lane 0
       behind eight older entries, in the younger bus slot, and a three-link chain written in
       reverse) and random traffic, which counts wakeups from producers written after their
       consumer; ``check-bank-compare-naive`` fails on that case and every random seed; from
       release 1.3.2 also the grade levels' own bench, case ``mask`` (consumers written before
       their producer, the producer on lane 0 or 1 into the older or the younger bus slot, every
       pair of entries, source and slot that the steer can reach, in every bank), which
       ``check-bench-naive-1000`` must see fail on the naive bank
   * - G2
     - The pointer leaves the loop's worst paths in place: the entry write's snoop still runs
       grant, tag mux, wire and comparator, and the final bank's worst loop path (registered
       cancel, request, select, grant, grant shadow, own-grant shadow flop) has no comparator.
     - serious
     - The written slot's match vector ANDed with the grants replaces the snoop's compare, and the
       shadow that an own grant passes on comes from the producer's stored load masks, selected
       by the mask.
     - placed and routed timing of the grade's bank by path class in the runs record Speed grade
       1000 MHz (trial and after the change)
   * - G3
     - The top and the dispatch bus were judged on placed figures. The cross-bank wakeup path
       signed off at +36.8 ps at 900 MHz (about -75 ps at 1.0 GHz) and the dispatch bus to bank 3
       needs about 1,039 of 1,000 ps by estimate, and the frozen outline fixes both lengths.
     - serious
     - Judged on routed and flat figures, with a closure step for both buses and decoded
       registered tags as a reviewed option.
     - flat timing of the 1000 MHz strip (``check-flat-1000``), the sign-off of ``isq_top_1000``
       and the worst path by class in the runs record Speed grade 1000 MHz
   * - G4
     - A pointer outlives its producer: P in entry 5 is granted unshadowed and freed, a load
       under a shadow wakes C, C is granted and held, and in the cancel's cycle Q is written
       into entry 5. Q's grant then wakes C through the stale pointer, and C issues in 16 where
       the comparison issues it in 18.
     - moderate
     - Bit j of every mask is cleared while entry j is free and loaded again at j's write.
     - ``check-bank-compare``, case ``g4_slot_reused`` (the review's case and a multi-cycle
       producer freed when its shadow closes), and random traffic, which counts grants of a
       former producer's entry while its consumer waits; from release 1.3.2 also case ``mask`` of the grade
       levels' bench (a freed producer's entry written again and granted in the cancel's cycle
       while its consumers wait for the resend, in entries 0 to 22 of every bank)
   * - G5
     - Two producers of one tag in one bank: one index names only one of them, so C waits for
       the later producer, and an OR encoder names an unrelated entry.
     - moderate
     - One mask bit per entry, so either producer wakes the source.
     - ``check-bank-compare``, case ``g5_two_producers`` (either producer granted first, both
       together, one written before and one after the consumer, an unrelated producer in the
       entry an OR of the indices would name), and random traffic, which counts two-producer
       wakeups; from release 1.3.2 also case ``mask`` of the grade levels' bench (the older
       or the younger producer granted first, both on the two ports in one cycle, and the younger
       from the waiting buffer after the consumers, in every bank)
