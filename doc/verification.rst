Lunenburg-ISQ verification plan
===============================

The block is verified against the Lunenburg-ISQ interface specification by a reference model of the
core-clock domain and a self-checking top-level testbench. The testbench is written from the
specification and the model, not from the RTL. Sign-off runs it on the RTL and on the netlists, and
the project's own scripts cover the targets that sign-off does not measure.

Reference model and vectors
---------------------------

``model/isq_model.py`` is a cycle-exact model of the core-clock domain as seen at the top-level
ports. It takes ``ENTRIES`` from the shared package, so the model follows the bank's size. Where the
model and the specification disagree, the specification is right and the model is fixed.

``model/gen_vectors.py`` drives the model with directed and random traffic and writes one vector
file per case into ``tests/cases`` (``make vectors``). Each file holds the inputs of every cycle and
the expected outputs of every cycle (``disp_ready``, ``iss_valid`` and ``iss_uop``), and the
workload's file also holds the window over which its throughput is measured. Every file is rebuilt
byte-identical from fixed seeds. Each case also checks its own intent on the model before the file
is written (for example that the workload sustains 4.000 micro-ops a cycle, or that a consumer is
granted in the cycle that the specification gives), and the generator stops on the first failed
check. Every field that a micro-op does not use is random: the payload, the destination field of a
micro-op without a destination and the tag fields of invalid sources.

Some directed cases fill the banks in a chosen order. The generator tries the dispatch sequence
ahead on a copy of the model, and it assumes that a bank writes its lowest free entry first, so
that a place in the order of writing is an entry. The assumption only aims the stimulus. The
checks stay those of the specification, and a bank that allocated otherwise would still be
checked in full, only with less even coverage of its entry pairs.

Testbench
---------

``tb/isq_tb.sv`` instantiates ``isq_top`` once and is selected by ``+test=NAME``. Ten of its runs
replay a vector file and compare the outputs with the model's in every cycle. The ``regport`` run
replays one too, under its register traffic. The ``regport`` and ``resets`` runs drive the register
port on its own asynchronous clock and check the rules of the specification directly, because the
phase between the clocks decides the cycle in which an acknowledge lands. Every run also checks
that each dispatched micro-op appears exactly once on an issue port, unchanged, and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it checks
   * - ``test=workload``
     - About 1,100 cycles of four micro-ops a cycle with buffered micro-ops mixed in. Dispatch never
       stalls in the window, and the run prints the figure ``uops_per_cycle``, whose goal is at
       least 4.0. Its activity gives the power.
   * - ``test=chains``
     - Chains with one link a group in back-to-back groups (the forwarding ahead of the
       producer-bank table), two links in a group, three and four links in a group (the third link
       in another bank, one cycle later), and a chain started by a load tag. Each link in one bank
       is granted the cycle after its producer.
   * - ``test=crossbank``
     - Arrival to issue in six cycles with ready sources, a producer and its dependents in one
       group, and dependents waiting in other banks, granted two cycles after their producer.
       A consumer whose tag reaches steering only while it is in stage 2, on each of the twelve
       wakeup slots, from each group slot and source, with a tag and its complement.
   * - ``test=inflight``
     - A producer's tag of each kind (load, completion, grant in the consumer's bank, grant in
       another bank) lands at every offset from four cycles before to seven cycles after the
       consumer's arrival. This covers the scoreboard read, both steer stages with their registered
       tags, the entry write with its previous-cycle tags, and the entry. Also two sources on one
       tag.
   * - ``test=wbuf``
     - The head window's first look three cycles after a write, a buffer filled to 128 with its head
       held and then drained two a cycle in order, and releases that wait for free lanes while the
       banks are full. Two micro-ops released together whose second tag reaches steering only
       while they are in the release lanes, on each wakeup slot, from each lane and source, with a
       tag and its complement. Groups with one to four micro-ops for the buffer in chosen slots
       while it holds 124 to 128 entries, so that each one goes to the buffer or to a bank as the
       room for it says.
   * - ``test=banks``
     - Full banks with dispatch stalled and then recovering, the last entry of each bank kept for
       the waiting buffer, and stalls under mixed traffic with a busy buffer.
       Every entry of every bank waiting on one producer, for each bank and port of the producer
       and each source of the consumers, woken by an alu's grant with a tag and its complement.
       The same with a load or mul producer, whose grant must not wake anyone before its tag.
       Ages shuffled by each bit of the place in the bank's order of writing, then every entry
       ready on one port at once, so that each grant is checked against the oldest-ready rule.
       Ready and waiting consumers on either source mixed into nearly full banks, so that both
       micro-ops written into a bank in one cycle differ in readiness.
       Groups of three and four ready micro-ops at reserve 0 into banks whose free entries just
       cover them. Groups whose third and fourth micro-ops go to one bank, for each bank and each
       pair of banks of the first two, with the fourth allowed on both ports, so that its port
       must differ from the third's.
   * - ``test=disable``
     - Banks disabled while they hold entries drain and take nothing new. With every bank disabled,
       buffer-only groups pass and the first group for a bank stops dispatch. Steering mode 1.
       In steering mode 1, full banks with shuffled ages are woken one entry a cycle, so that each
       grant sets the entry left from the last grant against a chosen new one, until every ordered
       pair of entries (552 a bank) has met in every bank as the two requesters of a port, the older
       one written first. This holds each age-matrix bit both ways, and the generator stops if a
       pair is left.
   * - ``test=core_reset``
     - Two core resets in mid-traffic. Micro-ops in flight are dropped, ``disp_ready`` is 0 through
       the reset and 1 again from edge e+4.
   * - ``test=regport``
     - Register traffic on ``cfg_clk`` under dispatch traffic. CTRL, the counters against the
       testbench's own counts, occupancy, unlisted addresses and writes to read-only registers.
   * - ``test=resets``
     - Both resets at their minimum length from power-up, each alone and both together. STATUS and
       an unlisted address during a long core reset, and a write and a read held over it. A core
       reset in each ``clk`` cycle of a write and of a read, a ``cfg_clk`` reset in each
       ``cfg_clk`` cycle of both, resets in mid-traffic, and an access in the first cycle after
       each reset. A core reset of 120 cycles that starts from 30 ``clk`` cycles before to 20
       after the request of a write and of a read. A request made inside the reset is
       acknowledged only after it and then performed, and a read never returns the hold register's
       older value. A core reset at every ``clk`` offset from the request of a CTRL write to four
       cycles past its acknowledge, at four ``cfg_clk`` phases spread over a ``clk`` period and one
       10 ps after a ``clk`` edge, under dispatch traffic, each point classed by the cycle in which
       the core performs the write.
   * - ``test=random,seed=1``
     - Random traffic in bursts, with every issue-port pattern, spurious wakeups and ``ld_cancel``
       toggling (unread at base).
   * - ``test=random,seed=2``
     - The same with CTRL changes between phases (bank enables and steering mode).

A core reset can meet an access that the core has already performed while its acknowledge is
still crossing back to ``cfg_clk``. Such an access is acknowledged, with the data read before the
reset, up to 40 ns after ``rst_n`` falls. The window is three ``clk`` edges of the reset
synchronizer, two ``cfg_clk`` synchronizer stages, the ``reg_ack`` register and one ``cfg_clk``
cycle of sampling. In that window the older sweeps accept either outcome, and outside it only the
specified one.

The perform-cycle sweep takes the ``cfg_clk`` edge C that samples ``reg_req`` and the first ``clk``
edge e that samples ``rst_n`` low. The write is performed before the reset when the second ``clk``
edge after C is e+1 or earlier, with C moved 50 ps either way, and after it when that edge is e+2
or later both ways. Before, ``reg_ack`` must rise within three ``clk`` and four ``cfg_clk`` cycles
of the fall of ``rst_n`` and CTRL must read 0x0F afterwards. After, ``reg_ack`` must rise after
the reset ends and CTRL must read 0x13. Between the two, the value read picks the class and its
timing must hold. At 1.111 ns the mended RTL gave 124 points before, 20 after and 36 ambiguous,
and at 1.0 ns 138, 18 and 39. A write performed twice looks like a legal write performed after the
reset, so the sweep catches it only at unambiguous points, six or seven offsets at each phase. A
``clk`` edge that coincides with C never counts as before in zero-delay simulation, so the other
side of that window and metastable sampling are not reached. The older sweep
``core_reset_in_transfer`` still accepts either CTRL value once the acknowledge comes after the
fall of ``rst_n``.

Sign-off
--------

The sign-off command runs, for ``isq_top``, ``isq_bank`` and ``isq_steer``:

* The twelve runs on the RTL, which must all pass within 40 s together.
* The twelve runs on the synthesized and on the final netlists, from three random start states and
  from all ones, so the resets are also tested from a random start.
* Coverage, where the runs together reach 90% of the RTL's lines and of its branches.
* Mutants, where the runs catch at least 26 of 30 drawn mutants and 14 of 20 in control logic.

It also checks equivalence, the clock-domain crossings, timing in both modes, and the layout, power
and physical checks. Those are part of sign-off and not of this plan.

Some mutants change no output under legal traffic, so no test can catch them:

* The reset value of an entry's source tags. An entry's tags are loaded by its write before the
  entry is valid, and they reach an output only through the grant of a valid entry.
* A waiting-buffer SRAM bank written in every cycle. An idle write goes to the bank's word at the
  tail, with zeros. That word is either beyond the tail, where a real write comes before any
  read, or, with the buffer within three entries of full, the entry of that bank in the head
  window, which the window has already loaded and never reads again.
* The release lanes' term in the placement of a group with mixed reserves (``lanes_ok``), with
  lane 0's found bit stuck at 1 or lane 1's active bit inverted. A lane is placed at reserve 0
  ahead of every group slot, so when lane 0 finds no bank no group slot finds one either, and the
  group fails on its own picks. Lane 1 finds no bank only when the enabled banks have fewer than
  two free entries in all, and a mixed group needs at least two.
* The lane bits of a group slot's producer (``pref_cand``) set beside an older group slot that is
  the producer. The older slot's bank overrides a lane's bank in the choice, so the extra bit is
  never used.
* The third active group slot left out of the mixed-reserve test (``mixed``). That test matters
  only when a slot at reserve 0 that prefers a bank comes before a slot at reserve 1. Reserve 1
  starts behind a slot bound for the buffer, so a slot at reserve 1 after the third active slot
  would need five slots in the group.

Project checks
--------------

These scripts cover the targets that the sign-off command does not measure. Each must be seen to
fail once on a bad input before it is relied on, and each fails when it cannot run (a missing file
or report section, an unparsed line, a crash or a time-out).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - pass condition
   * - scan shift
     - A pattern shifted through each of the five chains on the stitched netlist in shift mode comes
       out unchanged after the chain's length.
   * - four-state reset
     - In a short four-state simulation from unknown state, with both resets at their minimum, no
       control output (``disp_ready``, ``iss_valid``, ``reg_ack``) is unknown after reset.
   * - flat timing
     - Setup at SS and hold at SS and FF across the whole strip with every level's parasitics,
       including the registered-grant paths and the port budgets at the top.
   * - skew
     - Core-clock skew across the hierarchy, from flat timing, is at most 100 ps.
   * - SLVT share
     - At most 25% of the cells of each level and of the whole block.
   * - utilization and channels
     - Bank 49% and steer 53% at the floorplan, and every top channel at most 12 um wide.
   * - pins and layers
     - Pin sides as planned, partitions routed on M2 to M6 and the top up to M7, keep-outs, macro
       orientation and scan chains.
   * - IR per level
     - Static IR drop within 2% at the top and 1% in each partition, so the sum stays within 3%.
   * - waiting-buffer comparison
     - The waiting buffer and release 1.0.1's, side by side on the same inputs, give the same value
       on every output in every cycle (``check-wbuf``), and the naive read-once buffer fails it
       (``check-wbuf-naive``).
   * - threshold recovery
     - The routed DEF after the recovery stage differs from the one before only in masters of one
       footprint, no clock cell changes master, and the wiring is identical (``check-vt``).
   * - grade bench patch
     - The grade's bench patch only adds to the locked testbench, generator and vectors, leaves
       the locked model alone, and every locked vector file comes out byte for byte as without it
       (``check-bench-patch-1000``); a patch that drops a line and one whose added line moves a
       locked case fail it (``check-bench-patch-bad``).
   * - grade bench, naive bank
     - The locked testbench with the grade's case ``mask`` reports a vector mismatch and BENCH
       FAIL on the grade's bank with the naive producer bits (``check-bench-naive-1000``).
   * - benches on unmended RTL
     - Each revision's ``test=resets`` ends in BENCH FAIL with a write performed before the reset
       but acknowledged after it or read back after it, on its RTL with the core's acknowledge
       cleared by a core reset (``check-unmended-handshake``, base, final, m1 and grade). The m1
       and grade ``test=mode`` ends in BENCH FAIL with micro-ops never issued after register-port
       resets alone, and the m1 ``mode_reset`` case with vector mismatches, on their RTL with MODE
       cleared by a register-port reset alone (``check-unmended-mode``).

CI runs, for both revisions side by side, the testbench with mutants at every level and coverage
at the top (``signoff run --only lock,design,bench,...``), the early check on every level, the
bank's flow through global placement and the floorplan and scan script on the placed bank, and
for the base also the equivalence of that netlist with the RTL.

Final revision
--------------

The final revision is tested from its own copy of the sources, with ``eco/final.patch`` applied
(``make final-src``). Its model follows the interface specification's section Final revision,
and its generator adds a load-store unit that sends every load tag of a cancelled cycle again,
one to fourteen cycles after the cancel. The generator checks each file it writes: no micro-op
issues earlier than three cycles after the first wakeup of its source that was not cancelled, and
every dispatched micro-op issues exactly once. It also replays every bank from the pins, the
dispatch-bus values at each entry write and the grants, by the rules of the section Final revision
of the interface specification (source shadows, the registered cancel's request mask and ready
clear, issue under a shadow, re-arm, frees). In every cycle each port must grant its oldest
requesting entry and stay idle when none requests, so shadowed, cancelled and re-armed entries are
held to the oldest-ready rule like the others. Before the replay, 8,409 of the 45,541 entries
written in the final files (18.5%) were outside the oldest-ready check. With it none are, and the
cycles of a partition reset (see Not run) held no grant or ready entry. The base runs are kept, with vectors written by the
final model, and ``test=chains,crossbank`` runs two of them in one run so that the bench stays at
twelve runs. The new run is ``test=cancel``, which replays these files one after another, each
from a core reset:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - what it covers
   * - ``cancel_squash``
     - Dependents granted one and two cycles after the load, in the same bank and in another,
       squashed before the issue staging register, and the load sent again one to four cycles
       later, once cancelled again.
   * - ``cancel_pair``
     - One load tag that hits and one that misses in the same cycle, both sent again together
       or apart.
   * - ``cancel_scoreboard``
     - Scoreboard reads in stage 1 and in the head window of a tag whose load is cancelled.
   * - ``cancel_sources``
     - Two loads one cycle apart on the two sources of one entry, a cancel in either cycle or in
       both, with dependents in the same bank and in another.
   * - ``cancel_flight``
     - A consumer dispatched from four cycles before to four after the load, so that the cancel
       finds it in each steer stage, on the dispatch bus and at the entry write, with grandchildren
       in the same and another bank and a dropped registered grant.
   * - ``cancel_steer``
     - Every bank full, a cancel while the dependents wait in stage 1, stage 2, the release
       register and the head window, and in the last rounds a load that hits and is sent again in
       a cycle that is cancelled.
   * - ``cancel_grant``
     - A cancel in the cycle of the grant that it squashes.
   * - ``cancel_frees``
     - Six shadowed entries of every bank freed in one cycle, with OCCUPANCY read to check the
       credits, and banks filled to their last entry.
   * - ``cancel_reset``
     - Cancels from the cycle in which ``rst_n`` falls and in the first cycles after the reset.
   * - ``cancel_rewake``
     - Wakeups that meet a shadow: a load and a completion tag in one cycle, and a second send in
       the cancel cycle. Then ten rounds with three micro-ops loaded in the head window behind an
       unready head, whose tag gets a completion and a load in one cycle or one apart, from two
       cycles before the slots load to two after, and a cancel of that load while they are loaded.
       A completion seen first keeps the source ready, and any other order leaves it on the
       cancelled load, on every slot and source.
   * - ``cancel_full``
     - Forty rounds that park 8 to 24 micro-ops in each bank, as chains rooted on two held loads,
       then run load-heavy traffic with single-cycle chains, two writes a cycle and swapped
       sources, with cancels in 40% of the cycles two after a load tag and 15% of the others.
       The held loads are sent at random, so that every entry index wakes under a shadow, through
       its own bank's grants, and is cancelled and re-armed.

The sustained workload of the final revision has ``ld_cancel`` in 10% of the cycles two after a load
tag (55 cancels in the measured window) and still reports 4.000 micro-ops a cycle. The random runs
cancel in 15% of those cycles and 1% of the others, with 5% spurious tags. The final model was
changed in ten ways (no squash at staging, no cancel of bit 1, no drop at the wakeup register, no
scoreboard clear or shadow, steer or bank ignoring the cancel, the entry write ignoring a cancelled
bus source, an early free), and the generator's checks caught each change. The bank replay was tried
on four more changes of the model (a re-armed entry taken as the youngest, a shadowed bus source
that requests one cycle late, a request that ignores the registered cancel, an entry write that
keeps a cancelled bus source) and stopped on each, the first two of which the other checks pass. The
head-window rounds stopped on three changes of the model's kept bit and shadow that the earlier
files pass.

The mutants that survive in the sign-off runs of release 1.1 (run 18) are all of the kinds listed
above, which change no output under legal traffic. The record run of release 1.2 (run 30), on RTL
unchanged since, left the same survivors in the steer and the final bank and top, and the m1 top
none:

* Bank, both revisions: the reset values of an entry's source tags and port, which its write
  loads together with the valid bit.
* Steer, both revisions: ``lane0_ok`` stuck at 1 and ``active[1]`` inverted in the lanes' term of
  a mixed group, the lane bit of ``pref_cand`` and the third slot in ``mixed``; the waiting
  buffer's record update of SRAM bank 2 stuck off (``fetch[2]`` as its condition), which leaves
  the record empty so that the bank reads at every fetch as in release 1.0.1. At base also SRAM
  bank 3 written in every cycle (``wen`` stuck at 1), beyond the tail.
* Top: none at base. In the final revision the reset of the scoreboard's recent load tags
  (``rst_n_q`` stuck at 1 in that register's reset), which are read only under their valid bits,
  which reset does clear.

The record-update survivor changes only how often an SRAM bank is read, which the locked testbench
cannot see at the ports. ``check-wbuf`` now fails it: every SRAM bank must save at least half of
release 1.0.1's reads, and a copy of the buffer with that mutant read 31,852 of 31,852 times in
bank 2 (seed 1).

Two survivors of release 1.0 were observable and are now caught. An age-matrix bit of bank 1
(entry 18 older than entry 10) stuck at 0 at the top is caught since the ``disable`` case meets
every ordered pair of entries in every bank. The final steer's head-window kept bit and its shadow
are caught by the head-window rounds of ``cancel_rewake``.

Waiting-buffer comparison
-------------------------

Release 1.1 changes the waiting buffer's reads (see Waiting buffer in the Lunenburg-ISQ design
plan), and the change must not show at the buffer's ports. ``tests/wbuf/wbuf_compare_tb.sv`` drives
the new buffer and release 1.0.1's (``tests/wbuf/isq_wbuf_r101.sv``, written from commit
``66e77bf`` by ``tests/wbuf/make_reference.sh``) with the same inputs and compares every output in
every cycle, four-state, from the end of the first reset. The traffic keeps to the steer's rules: a
slot is written only with room, a held group writes the same or fewer slots again, and the tail
moves only when the group is placed. Its phases fill the buffer and hold it full, drain it, run the
head just behind the tail and wrap the 128 entries many times, and a core reset of 1 to 32 cycles
falls in mid-traffic every 800 to 5,800 cycles, with a group written in the first cycle after it.
The bench also keeps the written entries in order, so that an entry released twice or skipped
fails even if both buffers did it, and it counts each SRAM bank's reads in both and fails if the
new buffer reads more.

``make check-wbuf`` runs four seeds of 40,000 cycles each (about 2 s). In the run of
``tools/wbuf_compare.sh`` on the committed RTL, the seeds wrote 10,555 to 13,877 entries over 77 to
104 laps with 9 to 11 resets, and the new buffer made 9,830 to 13,083 SRAM reads against 111,641 to
127,534 of release 1.0.1's, 88.6% to 92.3% fewer. ``make check-wbuf-naive`` runs the same bench on
``tests/wbuf/isq_wbuf_naive.sv``, a buffer that reads each look-ahead word once, whether or not its
entry is in the buffer yet, and keeps it without lap bit or write clear. It fails on all four seeds
(cycles 4, 225, 53 and 5, an unwritten word released after the first reset), and the check passes
only on such a reported mismatch. A scratch copy that could go wrong only after the head had
wrapped was caught on all of eight seeds, between cycles 559 and 6,051, mostly with the previous
lap's micro-op.

Two weaknesses are known. While reads are limited to entries in the buffer, each SRAM bank reads
every fourth entry in order between resets, so the lap bit and the write clear of the record never
decide a read. A record with neither passed eight seeds with the same read counts, and one without
the reset clear as well was caught on only three of eight seeds. The bench's ``write_ready`` is
sometimes non-zero, which the steer never sends, and the comparison is by simulation only, with no
proof.

Revision m1
-----------

The m1 patches add to the bench one directed test and two vector cases, written from the interface
specification (section Revision m1) and the design review's row M1.

==================  ========================================================================
test                what it checks
==================  ========================================================================
``mode``            reset values and read-back of MODE (bits 31:1 read 0, bit 0 of the write
                    data taken), MODE kept over CTRL writes and writes to unlisted addresses,
                    an access in the first cycle after each reset, a core reset alone with
                    MODE 1 and the review's case (first group at e+4, load tag at e+8, cancel
                    at e+10, its dependent issued at e+11 with no resend), MODE read and
                    written during a held core reset, ``cfg_rst_n`` alone (MODE reads 1 and the
                    cancel stays ignored, also swept over the reset's entry), a cancel swept
                    from -2 to +6 clk edges around the write's acknowledge both ways (old value
                    up to the first edge, new value from the third, either at the second), and
                    three ``cfg_rst_n`` pulses of 4, 5 and 6 cycles alone under replay-mode
                    traffic with MODE 1 (each load tag sent once, ``ld_cancel`` in a quarter of
                    the cycles), in which every micro-op must issue exactly once and MODE read
                    1, then a ``cfg_clk``-side reset inside a held core reset, after which MODE
                    reads 0 and a cancel acts
``mode_traffic``    MODE written both ways in traffic, with cancels before, inside and after
                    load-shadow windows, against the model (217 cancels ignored, 171 acted)
``mode_reset``      core reset in mid-traffic with MODE 1, a MODE write inside a core reset,
                    a ``cfg_clk``-side reset alone in traffic (MODE kept) and one inside a core
                    reset (MODE cleared), against the model
==================  ========================================================================

The model keeps ``spec_off`` through a core reset alone and through a ``cfg_clk``-side reset alone,
and reads ``ld_cancel`` as 0 while it is 1. The generator clears it at a ``cfg_clk``-side reset only
when a core reset covers that reset's stretch and 40 cycles before it, and refuses a
``cfg_clk``-side reset that overlaps either end of a core reset.
Two new vector lines write MODE (``M``) and pulse ``cfg_rst_n`` (``G``) during traffic. The
generator sends no cancel inside such a stretch, which keeps the two to three cycles in which the
bit is uncertain out of the vectors, and while the bit is 1 the load-store unit sends no load tag
again, as in replay mode. Each case is also run by a second model with the bit held at 0 on the
same pins, and fails unless every phase with the bit at 1 gives other outputs, so an ignored cancel
always matters. On the final RTL, where 0x06 reads 0 and every cancel acts, ``mode`` gave 27 errors,
``mode_traffic`` 11,672 mismatches and ``mode_reset`` 6,093, while every earlier test passed
unchanged on the m1 RTL, with the simulator and in Verilator. The m1 level's bench runs the final
revision's tests with two pairs merged (``inflight,wbuf`` and ``banks,disable``), since the
sign-off command takes at most twelve runs. On the m1 RTL with MODE cleared by a ``cfg_clk``-side
reset alone, ``mode`` gave 37 errors (102 micro-ops never issued, MODE read 0 after each pulse)
and ``mode_reset`` 1,107 mismatches, with the simulator (``check-unmended-mode``).

Known weaknesses: the replay-mode traffic checks only that every micro-op issues exactly once, not
latency or order, and has no completion tags or single-cycle producers. The generator keeps its
``cfg_clk``-side reset stretches free of cancels, also for a reset alone, and does not model a
``cfg_clk``-side reset near either end of a core reset. The both-resets step of ``mode`` releases
``rst_n`` before ``cfg_rst_n``, outside the specification's condition for clearing MODE, and
still expects 0, which the RTL gives there. The simulator exits 0 on a failing bench, so a run's outcome is read
from its ``BENCH PASS`` or ``BENCH FAIL`` line.

Speed grade 1000 MHz
--------------------

The grade's levels run the locked testbench, vectors and model of revision ``m1`` at the grade's
period of 1.0 ns, which the bench takes from each level's design file, with one vector case of
their own, ``mask`` (below). The grade changes only the bank's own wakeup, so its bank is also
compared with the ``m1`` bank, cycle by cycle at all of its outputs (``tests/g1000/bank_compare_tb.sv``, run by ``make
check-bank-compare``). The reference is the ``m1`` bank with its modules renamed at run time.
Both banks take the same inputs, and the first difference, or an unknown value on a reference
output, fails the run with its seed, cycle and signal.

================================  ===================================================================
case                              what it drives
================================  ===================================================================
``random``, six seeds of          traffic from tag pools of 16 to 32, so one tag has several micro-ops
100,000 cycles                    in flight, two producers of one tag are common, and a source may
                                  name its own destination; writes within the credits, the bank's own
                                  registered grants echoed on wake slots 0 and 1 as the top's wakeup
                                  register returns them, other banks' grants, load tags with shadows
                                  and cancels, completion tags and resets
``g1_late_producer``              a consumer written before its producer, which arrives later on lane 0
                                  behind eight older entries, in the younger bus slot, and a chain of
                                  three written in reverse
``g4_slot_reused``                the review's case (producer freed by its grant, a load under a
                                  shadow, cancel while another micro-op takes the slot, resend), and a
                                  multi-cycle producer freed when its shadow closes
``g5_two_producers``              the older or the younger producer granted first, both on the two
                                  ports together, one written before and one after the consumer, and an
                                  unrelated producer in the entry that an OR of the indices would name
``same_cycle``                    producer and consumer in one write, in both slot orders
``grant_at_write``                producer granted 0 to 3 cycles before the consumer's write
``no_broadcast``                  a multi-cycle producer and one without a valid destination
``both_sources``                  two producers and one tag used by both sources
``rearm``                         a shadowed grant cancelled, re-armed and granted again
``reset_first``                   a reset in traffic and a write pair in the first cycle after it
================================  ===================================================================

A random run passes only if 19 event counts reach minimums that scale with its length (grants,
own-grant wakeups, wakeups from producers written after their consumer, two-producer wakeups,
write-cycle snoops, cancels, re-arms, grants of a former producer's entry while its consumer
waits, resets), so thin traffic cannot pass. Each directed case also checks the cycles in which
the reference issues every micro-op. In 40 seeds of 100,000 cycles (``tools/bank_compare.sh
--seeds 40``) the grade's bank matched the ``m1`` bank with 946,061 own-grant wakeups, 294,721 of
them from producers written after their consumer and 357,341 with two producers of one tag, and
548,909 cancels. The naive form, whose
producer bits are set only at the consumer's write (``tests/g1000/naive.patch``), fails every
random seed and the cases ``g1_late_producer``, ``g5_two_producers`` and ``both_sources``
(``make check-bank-compare-naive``, which passes only on a reported mismatch).

The stimulus keeps to what the top and the steer can send: at most two bus slots a cycle, writes
within the credits, no write while the bank's registered reset is low, a shadow only on a ready
source and only after a load tag two or three cycles before, ``ld_cancel`` only two cycles after a
load tag, and the load tags of a cancelled cycle sent again. ``scan_en`` stays 0, so the grade's
column load on ``scan_en`` is not compared here (a scratch run with ``scan_en`` pulsed matched on
three seeds), and the bench compares ``gnt_tag`` also in cycles without a grant, where the
specification leaves it open.

The grade's levels draw their mutants from the grade's RTL. At the bank's level the locked bench
alone caught 25 of 30 in release 1.3 (run 41; two others proved equivalent), against the
specification's 85%. Three survivors were in the producer mask: bit 6 of entry 19's c-2 shadow
term stuck at 0, and two column loads from the younger bus slot stuck at 0 (entry 9's source 0,
and entry 5's source 1 with its producer in entry 1). The locked bench rarely writes a consumer
before its producer, or a producer in the younger slot while such a consumer waits.

From release 1.3.2 the grade's levels add the vector case ``mask``, written by the locked
generator with ``eco/g1000/bench.patch`` and replayed by the locked testbench after ``banks`` and
``disable`` in one of the twelve runs. The patch only adds to the generator, and
``check-bench-patch-1000`` holds it to that: it fails on a removed or changed line of the
testbench, model or generator, on any change to the locked model, and on any locked vector file
that comes out different, and it was seen to fail on a patch that drops a line and on one whose
added line moves a locked case (``check-bench-patch-bad``). The case drives only what the top's
ports allow, and the generator stops unless every event below reached its minimum:

================================  ===================================================================
part of ``mask``                  what it drives
================================  ===================================================================
c-2 and c-1 rounds                a load wakes Q, Q is granted under it and wakes P, so P is granted
                                  under the shadow of two cycles back (or of the load's own cycle),
                                  then the cancel two cycles after the load and the load's resend;
                                  every pair of consumer entry, producer entry and source in every
                                  bank (4,416 of each)
column rounds                     consumers written before their producer, which leaves the waiting
                                  buffer on lane 0 or 1 into the older or the younger write slot
                                  behind older entries, one bank at a time with the other three
                                  full, until every pair of consumer entry, producer entry, source
                                  and slot that the steer can reach was met (513 rounds)
two producers                     two producers of one tag, the older or the younger granted first,
                                  both on the two ports in one cycle, or the younger from the
                                  waiting buffer after the consumers (196 wakeups)
reuse                             a producer granted without a shadow and freed while a load wakes
                                  its consumers under a shadow, its entry written again and granted
                                  in the cancel's cycle, the consumers waiting for the resend
                                  (entries 0 to 22 of every bank)
writes after reset                two core resets in traffic, each followed by a group written in
                                  the first cycle that a write can reach the banks
================================  ===================================================================

Entry 23 never holds a consumer of a late producer, since the reserve keeps a bank's last entry
free while the producer waits in the buffer, and a younger-slot write never takes entry 0. Two
producers reach consumer entries 2 to 17 only, reuse is one event an entry, and the writes after
reset land in entries 0 and 1. The naive bank fails the case at its first own-grant wakeup of a
late producer (``check-bench-naive-1000``, which passes only on a reported vector mismatch and
BENCH FAIL, and was seen to fail with a case that does not reach the mask). With the case, the
bank's level caught 28 of 30 mutants and 20 of 20 (two others proved equivalent), the three
producer-mask survivors among them, and the top's level 30 of 30 and 20 of 20, coverage 99.35% of
lines and 99.17% of branches as in release 1.3 (sign-off runs with ``--only
design,bench,coverage,mutants`` in a working build, and the same in the record run of release
1.3.2, run 47).

Two survivors of the bank stay, both in an entry's reset, as in the ``m1`` bank: bit 10 of entry 6's
source tag reset value inverted, and entry 19's port bit without its reset. Neither value can reach
a port. The interface specification, section Resets, gives registers qualified by a valid bit,
tags among them, no reset because no output shows them while invalid, and section Bank partition
(Entry write) has the write load the tags and the bound port together with the valid bit, which
gates every use of them. No input sequence reaches them, so no test is added for them.

Not run
-------

* The resets from a random start state at gate level are run by the sign-off command, not by the
  testbench itself.
* The final generator's bank replay checks only one grant a port, and that the granted entry is
  the bank's own, in the cycles of a partition reset, because the specification drops the
  micro-ops in flight there and fixes no grant order. No grant or ready entry fell in such a cycle
  in the current files.
* The replay takes the steer's dispatch-bus values (``alloc_ready``, ``alloc_shadow``) as given.
  It holds only that a shadow comes on a ready source and names load cycle d-2 or d-3 with a load
  tag on the pins. The steer's values are checked by the model comparison at the ports.
