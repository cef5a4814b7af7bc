Lunenburg-ISQ design plan
=========================

Lunenburg-ISQ is the instruction scheduler of one server core, built in ASAP7 for 900 MHz at SS
(0.63 V, 100 C). Rename hands it up to four micro-ops a cycle. Steering sends a micro-op with at
most one unready source straight to one of four issue-queue banks, and holds a micro-op with two
unready sources in a 128-entry in-order waiting buffer until one source is ready. Each bank wakes
and selects its entries in a one-cycle loop and drives two issue ports.

The block is a top level with two hardened partitions, the bank (placed four times) and the steer.
What is seen at the ports and registers is stated cycle by cycle in the Lunenburg-ISQ interface
specification, and this plan gives the structure, floorplan and clocking behind it.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 44 16

   * - level
     - module
     - instances
     - contents
     - cells at first synthesis
   * - top
     - ``isq_top``
     - one
     - cross-bank wakeup registers (``u_wake0`` to ``u_wake3``), credit counters (``u_credit0``
       to ``u_credit3``), issue staging (``u_issue0`` to ``u_issue3``), register port
       (``u_regport_cfg``, ``u_regport_core``), reset synchronizers (``u_rst_sync``,
       ``u_cfg_rst_sync``), port buffers
     - 3,156, before port buffers and repeaters
   * - bank partition
     - ``isq_bank``
     - ``u_bank0`` to ``u_bank3``
     - entries, tag comparators, age matrix, select, grant-to-tag mux, payload read, the
       previous cycle's wakeup tags
     - 17,546 each (``ENTRIES`` = 24)
   * - steer partition
     - ``isq_steer``
     - ``u_steer``
     - dispatch queue, wakeup input registers, scoreboard, producer-bank table, steering,
       waiting buffer with eight SRAMs
     - 30,289

The levels add up to 103,629 cells at the first synthesis (3,156 + 4 x 17,546 + 30,289), against
an estimate of about 116,000 (10,000 + 4 x 22,000 + 18,000). The top's port buffers, repeaters and
hold buffers are added in the layout, and the steer is about 12,000 cells over its estimate (runs
record, First synthesis and the bank size). The sign-off configurations and the locked limits use
the level names ``isq_top``, ``isq_bank`` and ``isq_steer``.

The four banks are identical and the top overrides no parameter. The bank's size is ``ENTRIES``,
which the architecture allows from 16 to 24. It is set after the first
synthesis to the value whose cell count comes nearest 22,000, which is 24 (see Measured).

Clocks and modes
----------------

=========  ======================  ========  ========  =============================================
clock      pin                     func      shift     logic
=========  ======================  ========  ========  =============================================
clk        west edge, middle       1.111 ns  10 ns     everything except the register port's
                                                       ``cfg_clk`` side
cfg_clk    south edge              10 ns     10 ns     the register port's ``cfg_clk`` side and
                                                       scan chain 4
=========  ======================  ========  ========  =============================================

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1 and both clocks
run at 100 MHz. The two clocks are asynchronous to each other. The constraints declare them as
asynchronous groups because every signal that crosses passes a two-flop synchronizer (``isq_sync``),
and the address and data that it qualifies are held stable by the register port's handshake.

Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode. Timing at SS carries 5% OCV
derates, and 10% on the SRAMs, which have a typical view only.

The block has full scan in five chains. Chains 0 to 3 run on ``clk``. They start and end at the
south edge and thread north to south through ``u_steer`` and ``u_bank0`` to ``u_bank3``, each of
which has four chain segments (``scan_in`` on its north edge, ``scan_out`` on its south edge), and
they pick up the top's core flops in the channels. Chain 4 runs on ``cfg_clk`` through the register
port's ``cfg_clk`` side. The SRAMs are not scanned.

Clock gating is used where a wide register loads rarely, and on the SRAMs. Each bank entry's
payload loads only on allocation, behind its own ``isq_clock_gate``, whose test enable is
``scan_en``. Each SRAM bank of the waiting buffer has two gates of its own, one on its read clock
enabled by its read enable and one on its write clock enabled by its write enable (see Waiting
buffer and SRAM clocks).

Resets
------

Each clock has its own reset, ``rst_n`` for ``clk`` and ``cfg_rst_n`` for ``cfg_clk``. Both are
active low and asynchronous at the pins. ASAP7 scan flops have no asynchronous reset, so every flop
resets synchronously:

* Each reset passes a two-flop synchronizer at the top (``u_rst_sync``, ``u_cfg_rst_sync``).
* The core reset then passes one register in the top, which resets the top's core logic and drives
  the partitions' ``rst_n``, and one register inside each partition.
* With e the ``clk`` edge at which the first synchronizer stage samples a new level of ``rst_n``,
  the top's core logic sees it after edge e+2 and the partitions after edge e+3.

A few flops have no reset. The synchronizer stages and the reset registers carry the reset itself.
The register port's read-data hold register keeps its value so that a core reset cannot tear a
read. Payload registers that are only read behind a valid bit, such as the bank entries' payloads,
need none.

The minimum lengths are stated in the interface specification (section Resets), 32 ``clk`` cycles
for ``rst_n`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``. The longest need of the core reset is that
the core-in-reset level pass the ``cfg_clk`` synchronizer and show in STATUS, which takes three
``cfg_clk`` cycles (30 ns, or 27 ``clk`` cycles). Thirty-two cycles are 35.6 ns, so they cover it
with about 5 ns to spare, and they cover the four edges of synchronizer and reset registers many
times over. Both clocks must run while their resets are low. A reset of one domain leaves the other
domain running.

Pipeline
--------

A group that is on the dispatch pins in cycle 0 leaves on its issue ports in cycle 6 when its
sources are ready and nothing contends, one cycle inside the seven allowed.

=====  =========  ==========================================================================
cycle  level      work
=====  =========  ==========================================================================
0      steer      the group is transferred into the dispatch queue
1      steer      stage 1 with scoreboard and producer-bank reads (8 ports each), dependences
                  inside the group and wakeup compare
2      steer      stage 2 with steering of up to four new and two released micro-ops, wakeup
                  compare and the dispatch-bus register (six slots)
3      bank       entry write from the dispatch bus, with wakeup compare
4      bank       request, oldest-ready select, grant, grant-to-tag mux, wakeup in the same bank
5      bank, top  payload read of the granted entry into the top's issue staging register
6      top        issue port valid
=====  =========  ==========================================================================

The dispatch bus from the steer's dispatch-bus register to the entry write closes in one cycle,
about 625 of 1,111 ps to the farthest bank by estimate. No spare register is placed on it, because a
stage that does not compare tags would lose every wakeup of its cycle.

Wakeup loop
~~~~~~~~~~~

A grant in cycle t in bank A drives its destination tag to the entries of bank A in the same cycle,
so a dependent in bank A is granted in t+1. The grant tag is also captured at the end of t by bank
A's cross-bank wakeup register in the top, which drives it in t+1 to the other banks and to the
steer, so a dependent in bank B is granted in t+2. Every entry compares each of its two source tags
with twelve tags in every cycle: its own bank's two grants of that cycle, the six registered grants
of the other banks, the two load tags and the two completion tags.

Wakeup in flight
~~~~~~~~~~~~~~~~

The steer registers every wakeup input (registered grant tags, load tags and completion tags) once
at its boundary. The registered grant tags would otherwise travel up to about 346 um from bank 3's
wakeup register to the steer's south pins, about 760 ps by the estimate of the cross-bank wire
(see Timing budgets), which would leave about 65 ps for the tag decode, the merge with the
scoreboard read and setup. The steer therefore sees load and completion tags one cycle late and
grants two cycles late.

Each bank's entry write makes up for this. It compares the sources of the two written micro-ops
with 26 tags: its own two grants, the eight registered grant tags, the two load tags and the two
completion tags of the cycle, and the registered grant, load and completion tags of the cycle
before, which the bank holds in a register of its own. The table follows a group that is in stage 1
in cycle t and shows that every cycle's tags are seen once.

=======================  =========  ===========================  ==============================
where                    cycle      load and completion tags of  grants of
=======================  =========  ===========================  ==============================
scoreboard read          t          t-2 and earlier              t-3 and earlier
stage 1 compare          t          t-1                          t-2
stage 2 compare          t+1        t                            t-1
entry write compare      t+2        t+1 and t+2                  t and t+1, own bank's t+2
entry, every cycle       t+3 on     the same cycle               own bank's the same cycle,
                                                                 other banks' one cycle later
=======================  =========  ===========================  ==============================

A held stage keeps comparing in every cycle that it is held, so no cycle drops out. A micro-op
written into the waiting buffer in cycle w is first looked at by its head-window slot in cycle w+3,
when the scoreboard shows the load and completion tags up to w+1 and the grants up to w, and the
slot compares the tags that the steer sees in that cycle. The scoreboard thus covers the cycles in
which a micro-op sits in the SRAMs.

Inside a group, a source that names the destination of an older micro-op of the same group is
unready whatever the scoreboard says, and two valid sources on one tag count as one unready source.

Units
-----

Steering
~~~~~~~~

Steering puts a micro-op with one unready source into the bank of that source's producer when that
bank is available, so that a dependent chain stays in one bank and issues one link a cycle. Other
micro-ops go to the available bank with the most free entries. A 256-entry producer-bank table,
written at steering and read in stage 1, gives the producer's bank. The table's read is one cycle
older than the previous group's write, so steering forwards the banks chosen in the previous cycle,
and those of older micro-ops of the same group, ahead of the table's output.

Candidates are placed in age order (the two release lanes, then the four group slots), and each
placement is seen by the ones after it. A new group is placed whole or not at all. Within its bank
a micro-op is bound to an allowed issue port, the one that the bank's last placement did not use
when both are allowed. Each bank takes at most two micro-ops a cycle, so the third link of a chain
inside one group goes to another bank and costs that chain one cycle.

Waiting buffer
~~~~~~~~~~~~~~

The buffer holds 128 entries in order, in four SRAM banks chosen by the low two bits of the entry
index. Each SRAM bank is two ``fakeregfile_32x46`` macros side by side, so a word has 92 bits, the
80-bit micro-op and 12 bits of state. Four consecutive entries are written and read each cycle,
one in each SRAM bank, and no word is read in the cycle in which it is written.

A head window of four flop slots, one for each SRAM bank, is read ahead from the SRAMs. A loaded
slot reads the scoreboard for both sources (8 read ports in all) and compares them with the steer's
wakeup tags. Entries leave from the head in order once either source is ready, up to two a cycle,
into a release register with two lanes of its own. Steering takes four new and two released
micro-ops in the same cycle, so a buffered micro-op costs dispatch no slot and the dispatch bus has
six slots.

A slot fetches its own entry when empty and the entry four on when loaded, and only an entry that
is in the buffer, written at an earlier edge. Up to release 1.0.1 every fetch read the SRAM bank,
so a loaded slot read the same look-ahead word in every cycle. From release 1.1 a fetch reads only
if the SRAM bank's output does not hold the entry already. Each SRAM bank keeps a record of the
entry that its output holds: the word, the lap bit of the entry index (a head pointer bit above
the seven index bits) and a valid bit. A read sets it; reset clears it, and so does any write to
that word, also in the cycle of the read, since the read then returns the old word. A fetch whose
entry the record names takes the held word in the same cycle in which a read would have delivered
it, so nothing changes at the buffer's ports. The fetch condition stays as it was: a rule that read
a look-ahead word once, before the tail had written it, would keep the previous lap's micro-op (or
an unwritten word after reset) and release it in place of the new one. The final revision's
head-window shadows come with the word and from the scoreboard's reads, which the rule does not
touch, and the final patch applies unchanged.

The read clock of each SRAM bank is gated by that read enable and its write clock by its write
enable. The write enable is used as it is. It comes late in the cycle from the
steering decision, but the gates sit early in the tree (see SRAM clocks), and the enables of the
eight gates kept 72 ps or more of setup slack at SS in the routed steer. An earlier enable that covers it, such as the stage-2 slots that have two
unready sources before this cycle's wakeups, would clock the write port in nearly every cycle of
sustained dispatch.

Reserved entry
~~~~~~~~~~~~~~

Steering never gives new dispatch the last free entry of a bank while the waiting buffer holds
micro-ops. Without the reserve, younger micro-ops that depend on the buffer's head can fill every
bank, and the head can never leave. A released micro-op may take the last entry.

Scoreboard
~~~~~~~~~~

The scoreboard is 256 ready bits in flops, all set at reset. It has sixteen read ports (eight in
stage 1, eight at the head window), twelve set ports (the steer's registered copies of the eight
grant tags, two load tags and two completion tags) and four clear ports (the destinations of the
group that leaves stage 1). Where a set and a clear meet on one tag, the clear wins.

Bank
~~~~

A bank holds ``ENTRIES`` entries. Each entry holds its 80-bit payload, two source tags with a flop
comparator each, two ready bits and its bound port. An age matrix orders the entries, and each port
grants its oldest ready entry bound to it. The granted index is registered and the payload is read
in the next cycle. An entry is freed when it is granted.

The entry write first picks the bank's (at most two) valid bus slots and then compares their four
sources with the 26 tags of the entry write, so only four of these wide comparators are built. The
bank reports its frees on ``free_count[2:0]``, which is wide enough for the final revision, where
four entries can free at once.

Credits
~~~~~~~

The top keeps each bank's free-entry count, less steering's allocations, and passes the counts to
steering. Steering also subtracts the allocations that it is driving on the dispatch bus, which the
counts do not show yet, so no micro-op is ever sent to a full bank.

Register port
~~~~~~~~~~~~~

The register port is a 32-bit four-phase request/acknowledge port on ``cfg_clk``. It holds the
control register (bank enable mask, steering mode), counters of issued micro-ops, dispatch stall
cycles and buffer releases, and occupancy. These live in the core domain, and a core-side access
crosses to it and back by a request/acknowledge handshake through two-flop synchronizers.

A synchronized copy of the core-in-reset state reaches the ``cfg_clk`` side. While it shows the
core in reset, a core-side access waits without acknowledge. Once it shows the core out of reset,
the access is sent to the core, performed and acknowledged. No port thus accepts a transfer while
the logic behind it is in reset, and no write is acknowledged without taking effect. STATUS and
the unmapped addresses are answered by the ``cfg_clk`` side alone, so STATUS stays readable during
a core reset, and software that must not wait reads it first.

The core-side read-data hold register has no reset and changes only on a new read, so a core reset
during a read cannot tear the data that the ``cfg_clk`` side captures. The core's acknowledge is
kept through a core reset for as long as its request is held. Cleared by the reset, an
acknowledge shorter than a ``cfg_clk`` period could be missed by the ``cfg_clk`` side, whose
request, still held, would then be performed a second time after the reset.

Wrappers
~~~~~~~~

SRAMs (``isq_wbuf_ram``), clock gates (``isq_clock_gate``, the ICG cell with its test enable on
``scan_en``) and synchronizers (``isq_sync``) are used only through wrappers. The platform's model
of ``fakeregfile_32x46`` has the wrong ports and ORs its writes, so the project models the macro
from the pins of its LEF. Whole words are written, so ``wmask_in`` is tied high. Both macro clocks
(``rclk``, ``wclk``) are ``clk``.

Final revision
--------------

The final RTL drop makes load-tag wakeups speculative for two cycles. ``ld_cancel`` in cycle t
cancels the wakeups made by the load tags of cycle t-2 and every wakeup that followed from them
through grants. It adds:

* A two-bit shadow on each woken source, carried by grant tags, registered grant tags and
  dispatch-bus slots (``gnt_shadow``, ``wake_shadow``, ``alloc_shadow``).
* Entries that issue under a shadow stay allocated until the shadow closes and are re-armed on a
  cancel, so up to four entries of a bank can free in one cycle.
* A squash inside the block of a granted micro-op whose shadow is cancelled before it reaches the
  issue staging register, so ``iss_shadow`` stays 0 in both revisions.
* In the steer, a store of the recent shadowed load and grant tags, which clears their scoreboard
  bits on a cancel and returns their shadows with scoreboard reads.

The squash sits inside the block because the pipes would see the cancel only after the micro-op.
With a load tag in cycle 10, its dependent is granted in 11 and is on the pins in 13, and the
cancel arrives in 12, while the payload read is still on its way to the staging register.

The final revision also requires the load-store unit to send again, after a cancel, every load tag
of cycle t-2 that was valid, hits included, because one cancel line covers two load tags.

The base revision has every pin of the final revision. It leaves ``ld_cancel`` unread and drives
every shadow output low, and its netlist checks list these pins with that reason. The final
revision is a patch on the frozen RTL, implemented from the base floorplan database. Its sign-off
has the same limits and a frozen table that holds the outlines, partition places, pins and pin
order, SRAM places and power grid to the base layout.

The final revision adds about 8% to each bank, on the wakeup-select loop. The bank therefore starts
at 49% on the base netlist and lands near 53% (49% x 1.08 = 52.9%) in the same outline, and the
base loop keeps at least 100 ps of slack for the shadow logic. The steer starts at 53% on the base
netlist, and the shadowed-tag store is added in the final revision within the same outline. Its
area is estimated before the steer's outline is frozen at the first synthesis, so that the outline
leaves room for it.

Floorplan
---------

The outline is a north-south strip between the load-store unit on the west and the execution
cluster on the east, 95.76 um wide and 481.15 um tall (1:5.0). The partitions are stacked north to
south in data-flow order, ``u_steer`` at the north where dispatch enters, then ``u_bank0`` to
``u_bank3``.

Partition sizes
~~~~~~~~~~~~~~~

Utilization is cell area (taps and macros included) over the core, measured at the floorplan with
the scan flops in and before repair. The first estimate (22,000 cells at about 0.11 um2 a bank,
18,000 to 24,000 cells for the steer) gave 68 x 73 um partitions and an 86 x 422 um strip. The
netlists came out larger. At 68 um the bank's netlist below needed 68 x 85.6 um and an earlier
steer netlist (4,724 um2 after the scan swap) 68 x 139 um, a strip of 86 x 538 um (1:6.3). The
partitions are therefore widened, and their heights follow from the netlists.

=========  ==============================  ================  ======  ======  ====  =================
partition  netlist                         cells and macros  taps    target  rows  outline
                                           after scan swap
=========  ==============================  ================  ======  ======  ====  =================
bank       first synthesis at ``ENTRIES``  2,663 um2         28 um2  49%     270   77.76 x 75.06 um
           = 24, 17,546 cells
steer      synthesis of 30,289 cells,      4,828 um2, with   42 um2  53%     451   77.76 x 123.93 um
           before the steer's timing       817 of SRAMs
           rework
=========  ==============================  ================  ======  ======  ====  =================

* At their targets the bank needs a core of (2,663 + 28) / 0.49 = 5,491 um2 and the steer
  (4,828 + 42) / 0.53 = 9,188 um2, so the five partitions need C = 4 x 5,491 + 9,188 = 31,150 um2.
* With partitions W um wide, each core is W - 2.16 um wide (1.08 um margins). The strip is W + 18
  um wide and 57 + 5 x 2.16 + C / (W - 2.16) um tall (channels, margins and cores).
* A ratio of exactly 1:5 gives W = 77.9 um. The partitions take 77.76 um, which is 1,400 sites of core
  (75.6 um) and lies on the 48 nm track grid.
* The bank then needs 270 rows (48.8%) and the steer 451 rows (52.9%), as the scan-swap stage
  reports on these netlists.

The steer's height is a single setting, the row count that the scan-swap stage reports for 53% on
its current netlist, and it is set again with each new steer netlist. The top's stack and outline
follow from the partitions' abstracts. Each further 1,000 um2 of steer cells adds about 25 um to
the strip, or 0.26 to its ratio.

Stack and outline
~~~~~~~~~~~~~~~~~

====================  ==========  ==============  ===============================================
row, north to south   height      origin (x, y)   contents
====================  ==========  ==============  ===============================================
north channel         5.046 um                    dispatch port buffers
``u_steer``           123.93 um   6, 352.176 um
channel               10.044 um                   dispatch-bus repeaters
``u_bank0``           75.06 um    6, 267.072 um
channel               10.044 um                   bank 0's wakeup register and credit counter
``u_bank1``           75.06 um    6, 181.968 um
channel               10.044 um                   bank 1's wakeup register and credit counter
``u_bank2``           75.06 um    6, 96.864 um
channel               10.044 um                   bank 2's wakeup register and credit counter
``u_bank3``           75.06 um    6, 11.76 um
south channel         11.76 um                    bank 3's wakeup register and credit counter,
                                                  register port, reset synchronizers, scan buffers,
                                                  ``cfg_clk`` tree
====================  ==========  ==============  ===============================================

* The west channel (6 um, load tags and cancel, the clock trunk), the 77.76 um partitions and the
  east channel (12 um, issue staging beside each bank, completion tag buffers) sum to 95.76 um.
* The channels are set to 5 um (north), 10 um (between partitions) and 12 um (south), so the
  height is 5 + 123.93 + 4 x (10 + 75.06) + 12 = 481.17 um, which the 48 nm grid makes
  481.152 um.
* The partitions are placed from the north, and each origin (the lower-left corner, measured from
  the outline's south-west corner) is rounded down to the grid. This gives the origins in the
  table, so the north channel is 5.046 um, each channel between partitions 10.044 um and the
  south channel 11.76 um, and 5.046 + 123.93 + 4 x 75.06 + 4 x 10.044 + 11.76 = 481.152 um.
* The aspect ratio is 481.15 / 95.76 = 5.0, the 1:5 asked for.

Every top channel is at most 12 um wide. A bank's wakeup register sits in the channel just south
of it, because the grant tag leaves the bank's south edge late in the cycle.

Pin edges
~~~~~~~~~

Every pin, at the top and on the partitions, lies on M5 at the north and south edges and on M4 at
the east and west edges. Both have a 48 nm pitch, so the partitions' pins meet the top's tracks.

============  ===================================================  =====  ==================
edge          pins                                                 count  tracks on the edge
============  ===================================================  =====  ==================
top north     dispatch (``disp_*``)                                325    1,995
top west      load tags and cancel, ``clk``, ``rst_n``, middle     21     10,024
top east      each bank's issue ports at its height                166    1,563 a bank
top east      completion tags, at the middle bank                  18
top south     register port, scan, ``cfg_clk``, ``cfg_rst_n``      86     1,995
bank north    dispatch bus, scan in                                532    1,620
bank south    grants, registered grants, frees, scan out           117    1,620
bank east     completion tags, issue outputs                       184    1,563
bank west     load tags, cancel, clock, reset, ``scan_en``         22     1,563
steer north   dispatch, scan in                                    329    1,620
steer south   dispatch bus, registered grants, credits, control,   673    1,620
              scan out
steer west    load tags, cancel, clock, reset, ``scan_en``         22     2,581
steer east    completion tags                                      18     2,581
============  ===================================================  =====  ==================

Load tags and cancel enter at the middle of the west edge and fan north and south. Completion tags
enter at the middle of the east edge, beside ``u_bank1``. Each bank's issue pins are on the top's
east edge at the bank's height, beside its issue staging. The scan pins of every partition sit at
the same place on its north and south edges (near the east corner), so the chains run straight
down the stack.

SRAM columns
~~~~~~~~~~~~

In the steer the eight SRAMs stand in two columns of four along its west and east edges. A column
is 6.08 um wide, so the two columns take 12.2 um of the 75.6 um core width and leave about 63 um
for the waiting-buffer logic between them. Each row holds one SRAM bank, its low half (``u_low``)
in the west column and its high half (``u_high``) in the east column. Two rows stand at the north
end of the columns and two at the south end, 2 um inside the 121.77 um core, which leaves a gap of
about 50 um at mid-height for the west and east pins. The macro's pins are on its west side, so
the west column is mirrored and both columns face the logic.

M7 buses
~~~~~~~~

Partitions route M2 to M6 and the top routes up to M7. M7 runs north-south, so the top's long
buses run on M7 over the partitions, with their repeaters in the channels. A bank is 77.76 um wide,
which is 1,215 M7 tracks at 64 nm. Over bank 0 the dispatch bus (546 wires), the registered grants
(88) and the load tags (19) take about 650 of them before power straps, so M7 congestion is judged
at the top's first global route.

Clock and power
---------------

Core clock
~~~~~~~~~~

``clk`` enters at the middle of the west edge. A trunk in the west channel runs north and south,
with matched branches into the channels that feed each partition's clock pin (west edge, middle)
and the top's registers. Each partition builds its own tree, and its insertion delay is passed to
the top, which balances its branches against it so that core-clock skew across the hierarchy stays
within 100 ps. ``cfg_clk`` has its own small tree in the south channel.

The skew target covers the sinks of ``clk`` at every level, which are the clock pins of the
registers and the SRAMs. It is measured by flat timing of the whole strip on the propagated tree,
at SS and at FF, in two figures:

* the spread, the largest less the smallest arrival at those pins, taken for the early and the
  late arrivals apart;
* the launch-capture pair figure, the latest late arrival less the earliest early arrival. Every
  register-to-register path has a smaller skew than this, since the common part of the tree is
  given no credit.

A clock gate is not a sink. It sits at the root of the subtree that it gates, so its clock pin is
earlier than the registers below it by the depth of that subtree, and its enable path is held by
the clock-gating setup and hold check in the slack. The flat-timing report still gives the pair
figure that counts the gates' clock pins as capture points (``report_clock_skew``), marked as not
held to the target.

SRAM clocks
~~~~~~~~~~~

The SRAMs sit only in the steer. Each SRAM bank's two gates (``u_rgate``, ``u_wgate`` in
``isq_wbuf_ram``) take the clock from the net that feeds the tree buffer above the leaf buffer
nearest to the middle of their SRAM pins, and each drives one clock buffer at each of its two
SRAMs, which stand in opposite columns. A gate and a buffer thus stand where the tree has two
buffers, and the SRAM pins are clocked at the flops' leaf level. The gates are sized up to ICGx4
in the clock-tree step, since the smallest gate took 110 ps across the strip. The RTL ties their
test enable low, because the steer's waiting-buffer instance is fixed by the final revision's
patch and carries no ``scan_en``; the scan insertion joins it to ``scan_en`` with the scan flops'
scan enables, so the SRAMs are clocked in shift as before (their contents are not kept across
shift).

Power
~~~~~

Power is judged in the sustained workload at TT (the testbench's ``workload`` run). Until release
1.0.1 the eight SRAMs were most of it (39.8 mW of the block's 84.3 mW), since their Liberty view
charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, 2.42 mW a clock pin at 900 MHz, whether
they are read or written or not. From release 1.1 their clocks run only in the cycles of an access
(see Waiting buffer and SRAM clocks), so an SRAM costs about 4.8 mW times its access duty plus its
leakage, and each SRAM bank is read once for each buffered micro-op. The specification's 1.5 mW a
SRAM is added to each SRAM's Liberty power in the steer's power and IR checks, so that a gated SRAM
never counts less; the records give every power figure with and without those 12 mW, and each
SRAM bank's read and write duty in the workload. Leakage is cut by the threshold stage (see
Cells), and clock gates on the bank entries' payloads keep their clock power down.

Power grid
~~~~~~~~~~

* The partitions have M1 rails, M5 and M6 straps and supply pins on M6.
* The top has M7 straps over the whole strip, dropped onto the partitions' M6 straps, with M8 and M9
  straps above.
* The block is fed from the core's grid at bump sites, each rail on a 50 um grid and the rows of
  the two rails 25 um apart. Measured from the outline's south-west corner, the sites lie in two
  columns at x = 18 um and x = 68 um and in rows over the whole strip, VSS at y = 0, 50 and so on
  to 450 um and VDD at y = 25, 75 and so on to 475 um, ten of each rail a column. No point of the
  481.15 um strip is more than about 31 um along it from a row of either rail. A bump lands on a
  16 um pad. The top's M9 straps run in pairs 25 um apart, VSS then VDD 4 um apart (VSS at x =
  15.2 and 65.2 um, VDD at 20.8 and 70.8 um), so both rails of a column lie under its pads. Each
  bump is given to sign-off as nine points 2 um apart along its strap, across the pad.
* Each SRAM counts 1.5 mW, 12 mW for the eight in the steer's two columns.

Static IR drop is within 3% per rail for the whole block (18.9 mV at 0.63 V). The drops of the
levels add, so the top takes 2% (12.6 mV) from the bump sites to the partitions' supply pins and
each partition 1% (6.3 mV) from its pins to its cell rails.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. Inputs and outputs are
referred to the mean arrival of their clock at the level's registers, so the clock's insertion
delay is not taken from a budget. What is left inside is the period less the budget and the 30 ps
setup uncertainty. Hold is checked with 10 ps uncertainty and no external delay.

==================================  =========  ========  ===========  ==========================
port                                direction  budget    left inside  note
==================================  =========  ========  ===========  ==========================
``disp_valid``, ``disp_uop``        in         500 ps    581 ps       dispatch queue at the
                                                                      north edge
``disp_ready``                      out        500 ps    581 ps       register gated by the
                                                                      steer's reset
``ld_valid``, ``ld_tag``,           in         555 ps    526 ps       tightest port budget
``ld_cancel``
``cpl_valid``, ``cpl_tag``          in         445 ps    636 ps
``iss_valid``, ``iss_uop``,         out        445 ps    636 ps       straight from the staging
``iss_shadow``                                                        register
``reg_*``                           in, out    4,000 ps  5,970 ps     40% of the 10 ns
                                                                      ``cfg_clk``
every port in ``shift``             in, out    4,000 ps  5,970 ps     40% of the 10 ns clock
==================================  =========  ========  ===========  ==========================

``disp_ready`` is the steer's ready register gated by the steer's registered reset, both placed at
the steer's north edge. Its 581 ps cover the register's clock-to-q, the gate, the wire through the
north channel to the pin and the offset of that register's clock from the mean arrival.

Internal paths
~~~~~~~~~~~~~~

Every figure in this table is an estimate from Liberty tables and arithmetic, and the SRAM figures
rest on the macro's typical view alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - path
     - estimate at SS
     - available
     - plan
   * - bank wakeup-select loop
     - about 790 ps in LVT
     - about 1,040 ps
     - 1,111 ps less 30 ps uncertainty and about 40 ps of clock-to-q and setup. LVT on the loop.
       At least 100 ps of the 250 ps left are kept for the final revision's shadow logic, so the
       base loop must close at about 940 ps.
   * - load tag to the farthest bank's comparators
     - about 480 ps
     - 526 ps
     - Pins at mid-height, LVT buffers, load matches merged last into the ready bit.
   * - registered grant to the farthest bank
     - about 575 ps
     - 981 ps
     - 1,111 ps less 30 ps uncertainty and the 100 ps skew allowed between levels. The tag crosses
       up to about 261 um, from bank 3's register in the middle of the south channel (y = 5.88 um)
       to bank 0's wakeup pins on its south edge (y = 267.07 um), 54% of the 481 um strip, at
       about 2.2 ps a micrometre.
   * - registered grant to the steer
     - about 760 ps
     - 981 ps, less the route inside the steer
     - About 346 um, from the middle of the south channel (y = 5.88 um) to the steer's south edge
       (y = 352.18 um), at the same rate. After the route inside the steer to its stage-1 logic,
       about 65 ps would be left for decode, merge and setup, so the steer registers the tags at
       its boundary.
   * - dispatch bus to the farthest bank
     - about 625 ps
     - 1,111 ps
     - About 265 um from the steer's south edge (y = 352.18 um) to bank 3's north pins
       (y = 86.82 um). One cycle, no spare stage.
   * - SRAM read
     - about 316 ps
     - one cycle
     - 218 ps in the typical view times 1.45, the kit's SS to TT ratio, in place of the 10% derate.
   * - SRAM input hold at FF
     - 44 to 54 ps from a flop
     - 60 ps needed
     - The macro asks 50 ps on every pin, plus 10 ps uncertainty, so a flop falls 6 to 16 ps short.
       A hold buffer goes on every SRAM input (58 a macro, 464 in all), in the macro halo.

Cells
~~~~~

LVT is used throughout and is not limited. SLVT goes only where LVT misses, and is held to at most
25% of the cells of each level and of the whole block.

From release 1.1 a stage after detailed routing (``8_vt``, at every level of both revisions) moves
cells to a slower flavour where their paths can spare it: SLVT to LVT first, then LVT to RVT. The
flavours share footprints and pin shapes, so only masters change and no wire moves; ``check-vt``
compares the DEFs before and after. Each round swaps the half of the candidates with the most
setup slack at SS (with the 5% derate and 30 ps uncertainty), then undoes every swap on a path that
has fallen under the margin or on an endpoint under the margins that has lost slack; where no cell
explains a loss, the batch is tried again in halves. The margins:

* 10 ps in a partition: twice the most by which the flow's routed slack stood above sign-off's at
  any endpoint of a partition in release 1.0.1 (4.1 ps, on a scan input of the final bank).
* 50 ps at the top, whose flow times its paths into the partitions against their views and read
  up to 48 ps above sign-off there.
* 20 ps more on a partition's port paths. Without it the steer spent its dispatch inputs' slack
  down to 10 ps and the top, timed against the rebuilt view, read -3.2 ps there at sign-off
  against +6.3 ps in its flow. The stage times the port paths against budgets tightened by 20 ps
  and leaves the partition's constraints as they are.

Clock-network cells (gates, clock buffers and inverters, and any cell with a pin on a clock net
other than a register's clock pin) are never swapped, since a slower gate above an SRAM moves hold
at its inputs and the partition's insertion delay. Hold at SS and FF may not fall where it was
under the flow's 15 ps hold margin, no new slew or capacitance miss may appear, and the stage fails
otherwise. The partitions' stages run before their views are written, and the top is laid out on
those views, so the top's own stage sees what the partitions spent. Flat timing and skew are run
on the result. The aim is at most 20% SLVT in every level; the cap stays 25%.

Spare cells and a metal-only change
-----------------------------------

From release 1.2 every level of both revisions holds spare cells, so that a late change of
function can be made in metal alone. A stage after global placement (``3_spares``) adds clusters
named ``spare_TAG_KINDN``, each of two inverters, two NAND2, two NOR2, an AND2, an OR2, an AO22, an
OAI22, an XOR2, a BUFx4 and two scan flops, all LVT, with one tie cell. Gate inputs are tied low,
gate outputs stay open, and gates and ties are dont_touch and fixed in place. The flops are not
dont_touch, since stitching, hold repair on their scan inputs and the tree builder all refuse one.
Their data inputs are tied, they take ``scan_en`` and join the chains at stitching, and they are
clocked, so that a flop taken by a change is already on the tree and in a chain. The Vt stage skips
spares by name.

=====================  ===============================================================
level                  clusters
=====================  ===============================================================
partition              one in every square of about 25 um of the core (bank 9, steer 15)
top                    one every 40 um along every channel (north, south, west, east and
                       between the partitions), one at the ``ld_cancel`` pin ahead of its
                       fan-out, and one beside the register port's ``cfg_clk`` logic
=====================  ===============================================================

Each target is moved to the nearest free point (outside macros, partitions, their halos and hard
blockages), the cluster is laid in rows there and legalized with the rest. Spread over the whole
core, the spare flops drew the top's tree out to every corner, which lengthened its wire from
2,000 to 3,500 um and its latency by 100 ps in the final top. So spare flops leave the tree while
it is built and then take the clock from their nearest leaf buffer. The flops of the cancel and
register-port clusters stay sinks of the tree, because the change makes them feed the wakeup and
staging registers: hung beside the clock pin, the synchronizer's second stage missed hold there by
7 ps at FF in the first trial of the change.

The register port's ``cfg_clk`` logic is placed in the east channel beside the core-side port,
near the middle of the strip, not in the south channel with the port's pins, so its cluster stands
there. Its wire to the cancel gate at the west pin runs about 140 um.

The change ``m1`` (speculation off, see the interface specification, section Revision m1) is made
by the patches on the final sources in ``eco/m1``. Its layout starts from the final top's finished
database. A scripted stage (``flow/eco/m1_eco.tcl``) names each new function, its spare kind and
its inputs, takes the nearest free spare of that kind to the register-port or cancel cluster (the
flops only from the cluster itself), connects them, moves the cancel's loads behind the gate,
destroys the wires of the changed nets and routes them again. No cell is added, moved, resized or
swapped, the fill stays, and the partitions are the final revision's. The synchronizer's first
stage is never the flop that ends a chain. The m1 top is signed off against the resynthesized m1
RTL, with its own limits whose ``[frozen]`` table keeps base layers, pins, pin order and outline.

Speed grade 1000 MHz
--------------------

From release 1.3 the block also comes in a faster grade, with the function of revision ``m1`` at
1.0 GHz at SS, 0.63 V, 100 C, for the 900 MHz block's slot in the core. The grade has new base
layers and three levels of its own, ``isq_bank_1000``, ``isq_steer_1000`` and ``isq_top_1000``.
Its sources are the ``m1`` sources with the grade's patches in ``eco/g1000``: the producer mask
in the bank (``bank.patch``) and the grade's constraints (``constraints.patch``). Every port
behaves as in ``m1``, cycle for cycle, so the interface specification holds unchanged.

Targets
~~~~~~~

The grade keeps the 900 MHz block's targets except the period and the top's functional port
budgets, which keep their share of the period, since the neighbours run at the grade's clock too.

=======================================  ===========  ===========
target                                   900 MHz      1000 MHz
=======================================  ===========  ===========
``clk`` in ``func``                      1.111 ns     1.000 ns
``clk`` in ``shift``, ``cfg_clk``        10 ns        10 ns
dispatch in, ``disp_ready`` out (45%)    500 ps       450 ps
load tags and cancel (50%)               555 ps       500 ps
completion tags and issue ports (40%)    445 ps       400 ps
register port, shift (40%)               4,000 ps     4,000 ps
=======================================  ===========  ===========

Uncertainty, OCV, the 100 ps core-clock skew, the SLVT cap of 25%, static IR, channels of at most
12 um, routing layers, throughput, latencies, scan, clock gating and spare clusters are those of
release 1.2. The top keeps the 900 MHz top's outline, pins and pin order. The top's floorplan
stage takes them from the 900 MHz top's floorplan (``frozen_def``), and the partitions are
stacked anew inside that outline.

Producer mask
~~~~~~~~~~~~~

In ``m1`` a grant selects its entry's destination tag through a 24:1 mux and every source compares
that tag in the same cycle. In the grade each source of an entry holds a producer mask of 24 bits,
one for each entry of its bank. Bit j is set while entry j holds a micro-op that broadcasts and
whose destination the source names, exactly as the comparison would find it:

* At an entry write the written sources are compared with the destinations of the allocated
  entries and of the micro-op written beside it (the row of the written entry), and each written
  destination is compared with the sources of the allocated entries (its column in every row).
  The written micro-op's broadcast bit is taken in at the load, since it is fixed while the entry
  is allocated. These compares start from flops and the dispatch bus.
* Column j is cleared while entry j is free and loaded again when j is written, so no bit names a
  later occupant.
* A source's own-bank wakeup is the OR over j of mask bit j and grant j, so either of two
  producers of one tag wakes it. The shadow that an own grant passes on is the OR over j of mask
  bit j, grant j and entry j's stored load masks, which the grant already holds under the
  registered cancel.
* The entry write snoops its cycle's grants by the written slot's match vector against the
  entries, ANDed with the grants, in place of a compare with the muxed grant tag.
* ``scan_en`` opens every payload clock gate, so it loads every column too.

The grant-to-tag mux stays for ``gnt_tag`` and the issue staging, and the comparators stay for the
other banks' registered grants, the previous cycle's tags and the load and completion tags. The
mask flops have no reset, because a bit is read only behind the grant of its entry and a granted
entry is allocated. The design review's rows G1 to G5 and the cases it found sound are covered
by a comparison bench of the grade's bank against the ``m1`` bank, cycle by cycle at its ports
(``check-bank-compare``), which a bank whose bits are set only at the consumer's write fails
(``check-bank-compare-naive``).

The plan estimated the mask at about 500 um2 per bank. In synthesis it costs 1,152 flops and
1,234 um2 (2,754 um2 for the ``m1`` bank, 3,989 um2 for the grade's), because each bit also needs
its load and hold logic and its share of the wakeup's AND-OR trees. A first form, with the
broadcast and valid terms taken per bit, cost 1,457 um2.

Floorplan
~~~~~~~~~

On the 900 MHz outline the grade's bank stood at 87.7% after placement. The 900 MHz top filled its
west channel to 2%, its east channel to 10% and its channels between the partitions to 8% (cell
area over channel area), so the partitions grow into them. The top's issue pins are frozen at the
900 MHz banks' heights and the bank's issue pins sit at fixed places about its middle, so each
bank is centred where its 900 MHz bank was and the bank pitch stays 85.104 um. Stacked 5 um apart
instead, the banks' issue pins stood 1 to 10 um from the top's, and the jogs overflowed 610 gcell
edges of the east channel at global route. With 5.184 um between the banks, the dispatch bus's
repeaters in those channels overflowed 1,158 more, so the channels between the partitions are
7.344 um. The steer takes the height that is left.

=====================  ==================  ==================
item                   900 MHz             1000 MHz
=====================  ==================  ==================
bank outline           77.76 x 75.06 um    85.536 x 77.76 um
steer outline          77.76 x 123.93 um   85.536 x 125.28 um
west, east channels    6.0, 12.0 um        4.272, 5.952 um
north, south channels  5.046, 11.76 um     5.04, 10.416 um
between partitions     10.044 um           7.344 um
=====================  ==================  ==================

Each bank sees the other banks' grants in other wakeup slots, so one wakeup net enters the four
banks at other pins. The grade's bank orders its wakeup pins bit by bit across the eight slots,
so that such a jog is at most seven pins long.

Budgets and repair
~~~~~~~~~~~~~~~~~~

The partitions' port budgets first kept their 900 MHz share of the period. Laid out to them, the
bank missed by 65 to 69 ps on its load-tag and dispatch inputs, while the placed top had 108 to
178 ps to spare at the same pins against the routed bank's views. Each bank budget now gives the
top what it delivered at placement plus 80 ps for its tree and routes (the 900 MHz final top lost
40 ps between placement and detailed route), and the rest to the bank. The table is in the bank's
constraints and its sign-off configuration, and flat timing of the strip checks the split. The
steer keeps its shares.

Repair prices 1% of the period at 10% of area in the grade (the default 1.2% left the bank 66 ps
short at placement with 43% of its core free) and goes on closing the ends within reach. The bank
aims 10 ps above the period.

Measured
--------

The first synthesis and placement figures are recorded in the runs record.
