Lunenburg-ISQ interface specification
=====================================

Lunenburg-ISQ schedules the micro-ops of one server core. Rename delivers a group of up to four
micro-ops a cycle. Steering sends each micro-op with at most one unready source to one of four
issue-queue banks, and parks micro-ops with two unready sources in a 128-entry in-order waiting
buffer. Each bank wakes and selects its entries in a one-cycle loop and drives two issue ports.

This document states what is seen at the ports and registers, cycle by cycle, fully enough to
verify the block from. The reference model (``model/isq_model.py``) follows it, and where the two
disagree this document is right. Cycle numbers below count ``clk`` edges. "In cycle t" means the
value held between edge t and edge t+1, and a register written in cycle t shows its new value in
cycle t+1.

Micro-op format
---------------

Every micro-op is 80 bits wide on every bus.

========  ==============================================================
bits      field
========  ==============================================================
7:0       destination tag
15:8      source 0 tag
23:16     source 1 tag
24        destination valid
25        source 0 valid
26        source 1 valid
27        single-cycle: dependents wake on the grant
29:28     issue ports allowed (bit 0 port 0, bit 1 port 1); 00 is taken as 11
79:30     payload, carried unchanged
========  ==============================================================

A source is *ready* when it is not valid, or when its tag has been woken since its producer was
dispatched. Two valid sources that name the same tag count as one unready source. Tags are 8 bits,
so there are 256 physical tags.

Top-level ports
---------------

=================  =====  ===========  ==========================================================
port               dir    clock        meaning
=================  =====  ===========  ==========================================================
clk                in     --           core clock, 900 MHz
rst_n              in     async        core reset, active low
cfg_clk            in     --           register-port clock, 100 MHz, asynchronous to clk
cfg_rst_n          in     async        register-port reset, active low
disp_valid[3:0]    in     clk          slot k of the dispatch group holds a micro-op
disp_uop[319:0]    in     clk          slot k at [80k+79:80k]; slot 0 is the oldest
disp_ready         out    clk          the group on the pins is accepted in this cycle
ld_valid[1:0]      in     clk          load tag k is valid
ld_tag[15:0]       in     clk          load tag k at [8k+7:8k]
ld_cancel          in     clk          load-hit miss (final revision only)
cpl_valid[1:0]     in     clk          completion tag k is valid
cpl_tag[15:0]      in     clk          completion tag k at [8k+7:8k]
iss_valid[7:0]     out    clk          issue port p holds a micro-op
iss_uop[639:0]     out    clk          port p at [80p+79:80p]
iss_shadow[15:0]   out    clk          always 0 (see Final revision)
reg_req            in     cfg_clk      register request
reg_we             in     cfg_clk      1 for a write
reg_addr[5:0]      in     cfg_clk      register word address
reg_wdata[31:0]    in     cfg_clk      write data
reg_ack            out    cfg_clk      register acknowledge
reg_rdata[31:0]    out    cfg_clk      read data, valid while reg_ack is 1
scan_en            in     --           scan shift enable, 0 in functional mode
scan_in[4:0]       in     --           chains 0 to 3 on clk, chain 4 on cfg_clk
scan_out[4:0]      out    --           chain outputs
=================  =====  ===========  ==========================================================

Issue port p belongs to bank p/2, bank port p%2. The bank of an issued micro-op is therefore
visible at the pins.

Dispatch
~~~~~~~~

A group is transferred in every cycle in which ``disp_ready`` is 1 and at least one bit of
``disp_valid`` is 1. The sender holds a group on the pins until it is transferred. Slots may be
valid in any pattern, and a lower slot is older. ``disp_ready`` is a register output. It is 0
while the core is in reset.

Wakeup inputs
~~~~~~~~~~~~~

A load tag or completion tag that is valid in cycle t makes every source with that tag ready, so
that a micro-op whose last unready source it was can be granted in cycle t+1 and reaches its issue
port in cycle t+3. The environment sends a completion tag for every producer that is not
single-cycle and a load tag for loads. Wakeups may name any tag at any time. A wakeup of a tag that
nobody waits for has no effect beyond the scoreboard.

Rename must not give a destination tag to a new micro-op until every wakeup of the tag's previous
producer has been sent at least two cycles earlier, never gives one tag to two micro-ops in flight,
nor gives a tag to a new micro-op while a micro-op that reads its previous value has not yet issued.
These are the usual rules of a physical register file. The last one matters because a micro-op in
the waiting buffer finds its sources in the scoreboard when it reaches the head, so a new producer
of the tag in the meantime clears the bit of a source that was already woken. Where they are broken,
the outcomes are the ones stated under Collisions.

Issue
~~~~~

``iss_valid[p]`` in cycle t means that ``iss_uop`` slot p carries a micro-op, exactly as it was
dispatched, in that cycle only. Each dispatched micro-op appears on an issue port exactly once.

Pipeline and latencies
----------------------

A group transferred in cycle 0 with every source ready and no contention reaches its issue ports in
cycle 6.

=====  =========  ===================================================================================
cycle  level      work
=====  =========  ===================================================================================
0      steer      the group is transferred into the dispatch queue
1      steer      scoreboard and producer-bank reads, dependences inside the group, wakeup snoop
2      steer      steering into banks or the waiting buffer, wakeup snoop, dispatch-bus register
3      bank       entry write from the dispatch bus, with wakeup snoop
4      bank       request, oldest-ready select, grant, grant tag to the bank's own entries
5      bank, top  payload read of the granted entry into the top's issue staging register
6      top        issue port valid
=====  =========  ===================================================================================

Wakeup latencies, for a producer granted in cycle t:

=================================================  ==================================
dependent                                          earliest grant
=================================================  ==================================
in the same bank, producer single-cycle            t+1 (issues one cycle after it)
in another bank, producer single-cycle             t+2
any bank, woken by a load or completion tag in u   u+1
=================================================  ==================================

Stages may be held by stalls (see Steering). A held stage keeps comparing its micro-ops with the
tags of every cycle, so no wakeup is ever lost.

Steer partition
---------------

Dispatch queue and stage 1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch queue holds two groups. ``disp_ready`` in cycle t+1 is 1 when the queue holds at most
one group at the end of cycle t. The older group of the queue is in stage 1. It moves to stage 2 at
the end of a cycle in which stage 2 is empty or places its whole group. A group transferred into an
empty queue is in stage 1 in the next cycle.

In stage 1 each valid source is marked ready when its scoreboard bit is 1 or when it matches a
wakeup tag seen by the steer partition in that cycle. A source that names the destination of an
older valid micro-op of the same group (destination valid) is unready, whatever the scoreboard and
the wakeup tags say.

The steer partition registers every wakeup input (registered grant tags, load tags, completion
tags) once at its boundary, so in cycle t it compares with the tags of cycle t-1. Each bank's
entry write makes up for this (see Bank).

Scoreboard
~~~~~~~~~~

The scoreboard holds one ready bit for each of the 256 tags. Reset sets every bit. At the end of
every cycle:

* each registered wakeup tag seen in that cycle (the tags of the cycle before) sets its bit;
* each valid destination of the group that leaves stage 1 in that cycle clears its bit.

Where a set and a clear meet on one tag, the clear wins. The scoreboard is read with its value at
the start of the cycle, so a read in cycle t reflects the wakeup tags of cycles up to t-2.

Producer-bank table
~~~~~~~~~~~~~~~~~~~

For each tag, the table gives the bank of the last micro-op with that valid destination that
steering placed in a bank. Reset clears every entry to bank 0. The value that steering uses for a
source is the bank of the most recent placement of its tag, counting every placement up to and
including the older micro-ops placed ahead of it in the same cycle. Micro-ops sent to the waiting
buffer do not write the table until they are released and placed.

Steering (stage 2)
~~~~~~~~~~~~~~~~~~

Stage 2 holds the group from stage 1 (four slots) and the release register (two lanes) from the
waiting buffer. Every valid source of both is compared with the wakeup tags in each cycle that it
spends there. Steering then takes the candidates in age order, lane 0, lane 1, slot 0, slot 1,
slot 2, slot 3, and places each one in turn. Each placement is seen by the candidates after it.

For bank b, steering starts the cycle with ``free_b = credit_b - pending_b``, where ``credit_b`` is
the count from the top and ``pending_b`` the number of dispatch-bus slots that it is driving to
bank b in this cycle. A bank is *available* to a candidate when it is enabled in CTRL, has taken
fewer than two micro-ops in this cycle, and its free count (less the placements of this cycle) is
above the candidate's reserve. The reserve is 1 for a new micro-op while the waiting buffer holds
micro-ops, counting those written by older slots of the same group, and 0 otherwise. A released
micro-op always has a reserve of 0. This keeps the last entry of each bank for the waiting buffer,
whose head could otherwise never leave.

* A new micro-op with two unready sources goes to the waiting buffer when it has room for it, and
  otherwise is steered like every other candidate below.
* A new micro-op with one unready source, in steering mode 0, goes to the bank of that source's
  producer when that bank is available.
* Every other candidate goes to the available bank with the most free entries, the lowest-numbered
  on a tie.

The new group is placed whole or not at all: if any valid slot cannot be placed, no slot is placed,
the group stays in stage 2, and none of its placements take effect. The release lanes are placed
first, lane 0 before lane 1, and a lane that cannot be placed holds every lane after it.

Each bank takes at most two micro-ops a cycle, so the third link of a dependent chain inside one
group goes to another bank and issues one cycle later than the two before it.

**Issue-port binding.** Each bank has a last-port bit, reset to 0. A micro-op allowed on one port
is bound to it. A micro-op allowed on both is bound to the port that the bank's last placement did
not use. Every placement then sets the last-port bit to the port that it used.

**Dispatch bus.** A placed micro-op is written into the dispatch-bus register, in the bus slot of
its candidate (lanes 0 and 1 in slots 0 and 1, group slots 0 to 3 in slots 2 to 5). The bus is
valid for exactly one cycle. ``alloc_ready`` carries the ready bit of each source as steering knew
it, 1 for a source that is not valid.

Waiting buffer
~~~~~~~~~~~~~~

The waiting buffer holds up to 128 micro-ops in order, in four SRAM banks by the low two bits of the
entry index. Each cycle, the new micro-ops that steering sends to it are written at the tail, in
slot order, one to each SRAM bank. It has room for a micro-op when its count at the start of the
cycle, plus the older writes of the same cycle, is below 128. A release does not free room until
the next cycle.

A head window of four flop slots holds the entries at the head and the three after it, one slot for
each SRAM bank. The SRAM bank of a slot reads, in every cycle, the entry that the slot needs next:
its own entry while the slot is empty, the entry four places on while the slot is loaded. A read
counts only if that entry was written in an earlier cycle, so no word is read in the cycle in
which it is written. The slot loads the data at the end of the cycle after the read, when it is
then empty or releasing, and only if the read was made for the entry that it now needs. An entry
written in cycle w is therefore first looked at in cycle w+3.

Each loaded slot reads the scoreboard for both sources and compares them with the steer's wakeup
tags in every cycle, and keeps every ready bit that it has found. In a cycle in which the release
register is empty, or all of it is placed by steering, the head entry is released when it is loaded
and at least one source is ready; the entry after it is released with it when it too is loaded and
ready. Released entries enter the release register in order and are steered from the next cycle.
Entries therefore leave strictly in the order in which they were written.

Each SRAM word holds the 80-bit micro-op and 12 bits of state: the two source ready bits, the four
source shadow bits (final revision) and six bits written as 0.

Bank partition
--------------

Each bank holds ``ENTRIES`` entries (24 in this revision). An entry holds a micro-op, a ready bit
for each source, its bound issue port and its age relative to every other entry.

**Entry write.** In the cycle in which a dispatch-bus slot is valid for the bank (at most two), the
bank writes it into its lowest-numbered free entry, the older slot into the lower entry. A source
is written ready when ``alloc_ready`` says so or when its tag matches, in that cycle, any of these:
the bank's own two grants, the eight registered grant tags, the two load tags, the two completion
tags, and the registered grant, load and completion tags of the cycle before, which the bank keeps
in a register of its own. The entry is younger than every entry already in the bank, and of two
written together the one from the lower bus slot is older.

**Wakeup.** In every cycle each valid source of every entry compares with twelve tags: the bank's
own two grant tags of that cycle, the six registered grant tags of the other banks, the two load
tags and the two completion tags. A match sets the source's ready bit at the end of the cycle.

**Select.** An entry requests its bound port when both of its sources are ready at the start of
the cycle. Each port grants the oldest requesting entry bound to it. A granted entry is freed at the
end of the cycle. A granted single-cycle micro-op with a valid destination drives its destination
on ``gnt_tag`` in the grant cycle.

**Payload read.** The granted entry's index is registered, and the bank drives its micro-op to the
top's issue staging register in the next cycle. The top drives the issue port one cycle after that.

**Frees.** ``free_count`` is a register output that gives the number of entries granted in the
previous cycle.

Top level
---------

**Cross-bank wakeup register.** At the end of every cycle the top registers each bank's
``gnt_valid`` and ``gnt_tag``. In the next cycle it drives them to the steer partition (slot 2b+p
is bank b, port p) and to every bank. Bank k receives its own two grants in slots 0 and 1 and the
other banks' in slots 2 to 7, in increasing bank order, two slots a bank.

**Credits.** The top keeps a five-bit count for each bank, reset to ``ENTRIES``. At the end of every
cycle it subtracts the number of dispatch-bus slots valid for the bank in that cycle and adds the
bank's ``free_count``. It drives the counts to steering as ``credit``.

**Issue staging.** The top registers each bank's two issue outputs and drives them to the issue
ports.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase request/acknowledge handshake:

1. the master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable;
2. the port raises ``reg_ack``, with ``reg_rdata`` valid for a read;
3. the master lowers ``reg_req``;
4. the port lowers ``reg_ack``.

The master holds address, write flag and data until ``reg_ack`` rises, and starts no new request
until ``reg_ack`` has fallen. ``reg_rdata`` is valid while ``reg_ack`` is 1. A register answered by
the ``cfg_clk`` side raises ``reg_ack`` at the first ``cfg_clk`` edge that samples ``reg_req`` at 1.
A core-side access with the core out of reset raises it within six ``cfg_clk`` cycles of that
edge.

Registers
~~~~~~~~~

=======  ==========  ======  ======  =============================================================
address  name        access  side    bits
=======  ==========  ======  ======  =============================================================
0x00     CTRL        RW      core    [3:0] bank enable, reset 0xF; [4] steering mode, reset 0
0x01     STATUS      RO      cfg     [0] core in reset
0x02     ISSUED      RO      core    micro-ops issued, summed over the eight ports, wraps
0x03     STALLS      RO      core    cycles with a valid group on the pins and ``disp_ready`` 0
0x04     RELEASES    RO      core    micro-ops released by the waiting buffer
0x05     OCCUPANCY   RO      core    [4:0], [9:5], [14:10], [19:15] credit count of banks 0 to 3;
                                     [27:20] micro-ops in the waiting buffer
=======  ==========  ======  ======  =============================================================

Bits not listed read 0. A write to a read-only register is acknowledged and changes nothing. An
address not listed reads 0 and ignores writes, and is answered by the ``cfg_clk`` side alone.
Counters and CTRL are reset by the core reset. Steering mode 1 drops the producer-bank rule of
Steering, so every micro-op that is not written to the waiting buffer goes to the available bank
with the most free entries. A bank that is disabled takes no new micro-op and still issues the ones
that it holds. A CTRL write whose bank enable field has exactly one bit set leaves that field as it
was, and its steering mode bit still takes effect. One bank takes at most two micro-ops a cycle, so
it could never place a group with three or four micro-ops for the banks. A mask of 0 or of two or
more banks is written as given. With every bank disabled, dispatch stops at the first group that has
a micro-op for a bank, and the waiting buffer releases at most two more micro-ops, into its release
register, until a write enables two or more banks. Steering reads CTRL through a register of its
own, so a write takes effect in steering one ``clk`` cycle after the core-side CTRL register takes
it, well before ``reg_ack`` rises.

A core-side access crosses to the core by a request/acknowledge handshake through two-flop
synchronizers. The ``cfg_clk`` side raises its request at the first ``cfg_clk`` edge that samples
``reg_req`` at 1 while the core is out of reset and the previous acknowledge has fallen. The core
performs the access in the ``clk`` cycle that starts at the second ``clk`` edge after that
``cfg_clk`` edge, and a write takes effect at the end of that cycle. A ``clk`` edge that coincides
with the ``cfg_clk`` edge may count on either side of it. A read takes the whole register, every
field of OCCUPANCY included, in one ``clk`` cycle between the rise of ``reg_req`` and the rise of
``reg_ack``. It captures the register into a hold register, which has no reset and changes only on
a new read, so a core reset during the access cannot tear the data.

Access during reset
~~~~~~~~~~~~~~~~~~~

While ``cfg_rst_n`` holds the ``cfg_clk`` side in reset, ``reg_ack`` is 0 and no request is
accepted. STATUS bit 0 is 1 while the top's core logic is in reset (see Resets), delayed by two to
three ``cfg_clk`` edges through a two-flop synchronizer. A STATUS read returns the level at the
second ``cfg_clk`` edge before the one at which ``reg_ack`` rises, or either level when it changed
less than one ``clk`` cycle before or after that edge. A read in the first cycles of a core reset
can therefore still return 0. The bit is a level and keeps no record, so a core reset that lies
between the samples of two reads, or entirely inside a ``cfg_clk``-side reset, is never seen. The
synchronizer has no reset, so STATUS is valid from the first access after a ``cfg_clk``-side reset.
While the core is in reset, a core-side access waits with ``reg_ack`` at 0 until the core has left
reset and the status has passed back to the ``cfg_clk`` side. The access is then performed and
acknowledged, so no write is acknowledged without taking effect. Software that must not wait reads
STATUS first.

A core reset during a core-side access lands either before the access reaches the core or after
it. In the first case the access is performed after the reset, with the register values that the
reset leaves. In the second the access has been performed and is acknowledged, and the reset then
clears what it wrote. An access is performed exactly once. It lands after the reset when the core
logic is in reset (see Resets) in the cycle in which the access would be performed (see
Registers). The core keeps its acknowledge through a reset for as long as the request is held, so
an access performed before the reset is always acknowledged, within three ``clk`` cycles and three
``cfg_clk`` cycles after ``rst_n`` falls, or one ``cfg_clk`` cycle later when its synchronizer
takes the acknowledge one edge late. Software that resets the core repeats its configuration
writes afterwards.

The ``cfg_clk`` side enters and leaves reset two ``cfg_clk`` edges after ``cfg_rst_n`` changes, so
``reg_ack`` can still rise at those two edges. A ``cfg_clk``-side reset during a core-side access
ends the access without an acknowledge. A write whose request had already reached the core is then
performed, one that had not is dropped, and which of the two happens is not specified. A request
still held when the ``cfg_clk`` side leaves reset is served as a new request. The address, write
flag and data that cross to the core are held in registers without reset, which change only at
the start of an access, so a reset cannot tear them. ``reg_rdata`` is 0 during the acknowledge of
a write.

STALLS counts from the cycle in which the top's core logic leaves reset, so a group held on the
pins across the end of a reset adds the two cycles before ``disp_ready`` rises.

Resets
------

Both resets are asynchronous at the pins and active low. Each passes a two-flop synchronizer at the
top, and every reset in the block is synchronous. Registers whose contents are qualified by a valid
bit (payloads, staged micro-ops and tags) have no reset, since no output shows them while invalid.

=========  ======================  ==========================================================
reset      minimum low time        effect
=========  ======================  ==========================================================
rst_n      32 ``clk`` cycles       every core-clock flop: banks and waiting buffer empty, every
                                   scoreboard bit set, producer table 0, credits ``ENTRIES``,
                                   counters 0, CTRL 0x0F, ``disp_ready`` and every
                                   ``iss_valid`` 0. Micro-ops in flight are dropped.
cfg_rst_n  4 ``cfg_clk`` cycles    the register port: ``reg_ack`` 0, access ended
=========  ======================  ==========================================================

``clk`` must run while ``rst_n`` is low, and ``cfg_clk`` while ``cfg_rst_n`` is low. ``cfg_clk`` may
stop between register accesses while ``cfg_rst_n`` is high. The core reset's minimum covers its
synchronizer, the two register stages to the partitions, every pipeline stage, and three ``cfg_clk``
cycles, so that a STATUS read can see it while the ``cfg_clk`` side is out of reset. When the first
synchronizer stage samples a new level of ``rst_n`` at edge e, the top's core logic sees it after
edge e+2 and the partitions after edge e+3. ``disp_ready`` is 0 from edge e+3 on, so no group is
transferred in a cycle in which the steer partition is in reset. After reset, ``disp_ready`` is 1
from edge e+4 on, where e is the edge at which the first stage samples ``rst_n`` high. A reset of
one domain leaves the other domain running as before.

Collisions
----------

======================================================  ===============================================
case                                                    outcome
======================================================  ===============================================
scoreboard set and clear on one tag in one cycle        the clear wins
SRAM read and write of one word in one cycle            never made: the read waits a cycle
two sources of one micro-op on one tag                  one unready source; both wake together
two micro-ops of one group with one source tag          each source is woken independently
two micro-ops of one group with one destination         both clear the bit, the table keeps the
                                                        younger's bank, and the tag wakes dependents
                                                        of either (rename never does this)
two grants with one tag                                 each wakes every match
register access during core reset                       waits for the end of the reset
register access during ``cfg_clk`` reset                no acknowledge
a bank disabled while it holds entries                  it drains them and takes no new ones
every bank disabled                                     dispatch stops, and the waiting buffer
                                                        releases at most two more micro-ops, into
                                                        its release register, until a write
                                                        enables two or more banks
======================================================  ===============================================

Final revision
--------------

The final revision makes load-tag wakeups speculative for two cycles. ``ld_cancel`` in cycle t
cancels the wakeups made by the load tags of cycle t-2 and every wakeup that followed from them
through grants. The base revision has all of its pins, leaves ``ld_cancel`` unread and drives every
shadow output 0. Everything above holds in both revisions, except where this section says
otherwise.

Load shadows
~~~~~~~~~~~~

A load tag that is valid in cycle u opens load cycle u. The load is known to have hit at the end of
cycle u+2 when ``ld_cancel`` is 0 in u+2, and to be cancelled when it is 1. A ready source rests on
a set of open load cycles, its *shadow*. A source with an empty shadow is ready for good.

* A source that a load tag of cycle c wakes rests on load cycle c.
* A source that a grant tag wakes rests on the shadow that the grant carries (see below).
* A completion tag carries no shadow.
* A source takes the shadow of the wakeups that make it ready in one cycle, their union where
  several match. Later wakeups of a ready source change nothing.
* A source whose shadow holds a cancelled load cycle is *cancelled*: it is no longer ready. A
  wakeup in the cycle in which it is cancelled makes it ready again, with that wakeup's shadow.

After a cancel in cycle t, the load-store unit must send again every load tag of cycle t-2 that was
valid, hits included, in cycle t+1 or later, because the cancel line does not say which of the two
missed. A source cancelled by mistake, because it was ready from another wakeup as well, is woken
again by that resend.

Each two-bit shadow field below is a mask of load cycles relative to the cycle d in which it is
driven. The grant fields (``gnt_shadow``, ``wake_shadow``) give bit 0 for load cycle d-1 and bit 1
for load cycle d-2. The delayed fields (``alloc_shadow`` and the bank's ``iss_shadow``) give bit 0
for load cycle d-2 and bit 1 for load cycle d-3.

Bank
~~~~

The bank registers ``ld_cancel``. In cycle c the registered cancel (``ld_cancel`` of c-1) cancels
load cycle c-3, and the bank applies it in that cycle:

* **Wakeup.** A source woken in cycle c rests, from c+1, on load cycle c for a load-tag match, on
  the cycles of ``gnt_shadow`` for a match with its own bank's grant, and on load cycle c-2 when
  bit 1 of a matching ``wake_shadow`` slot is set (bit 0 is always 0).
* **Cancel.** A source cancelled in cycle c does not count as ready for the request in c, and is
  cleared at the end of c unless a wakeup of c matches it. A source whose shadow holds load cycle
  c-3 when the registered cancel is 0 drops that cycle from its shadow at the end of c.
* **Select.** An entry requests its port when both sources are ready, neither is cancelled, and
  the entry has not issued.
* **Grant shadow.** ``gnt_shadow[2p+1:2p]`` is the union of the granted entry's source shadows,
  which lie in load cycles c-1 and c-2 for a grant in cycle c. It is driven for every grant of port
  p, also one that ``gnt_valid`` does not broadcast, and is read only with ``gnt_valid``.
* **Issue under a shadow.** A granted entry with an empty grant shadow is freed at the end of the
  grant cycle, as at base. Otherwise it is marked issued and stays allocated. It is freed at the end
  of the first cycle at whose end both of its sources have empty shadows, and re-armed when one of
  them is cancelled: it loses its issued mark, the cancelled source is cleared, and it requests
  again once both sources are ready. The re-arm wins over a shadow closing in the same cycle, and a
  wakeup in the cancel cycle makes the cancelled source ready again as in Load shadows but does not
  keep the entry issued, because the top squashes the issue on the same cancel.
* **Entry write.** A dispatch-bus source that ``alloc_ready`` gives as ready is written ready with
  the shadow of ``alloc_shadow``, unless bit 1 of that field names the cancelled load cycle c-3.
  Such a source, and every source that is not ready from the bus, is matched against the tags of
  the write cycle that the base's entry write lists (the eight registered grant tags among them)
  and against the registered tags of the cycle before, and takes the shadow of its matches. A registered load tag of cycle c-1 gives load cycle c-1. A registered
  grant tag of c-1 (any of the eight slots) whose bit 1 names load cycle c-3 is ignored when the
  registered cancel is 1, and carries no shadow otherwise.
* **Payload read and issue.** ``iss_valid`` is registered at the grant as at base, and
  ``iss_shadow[2p+1:2p]`` gives the grant's shadow in the delayed form of the payload-read cycle
  d: bit 0 for load cycle d-2, bit 1 for load cycle d-3.
* **Frees.** ``free_count`` gives the number of entries freed at the end of the previous cycle,
  grants without a shadow and issued entries whose shadows closed together. It can reach six.

An entry granted in cycle c under a shadow is therefore held until the end of c+1 when it rests on
load cycle c-2 only, and until the end of c+2 when it rests on load cycle c-1.

Top level
~~~~~~~~~

* **Cross-bank wakeup register.** At the end of cycle c the top drops a grant whose bit 1 of
  ``gnt_shadow`` (load cycle c-2) is set while ``ld_cancel`` is 1. It drives the others in c+1
  with ``wake_shadow`` bit 1 set from ``gnt_shadow`` bit 0 and bit 0 at 0.
* **Issue staging.** At the end of cycle d the top drops an issue whose ``iss_shadow`` bit 0 is set
  while ``ld_cancel`` is 1, or whose bit 1 is set while ``ld_cancel`` of d-1 was 1. A granted
  micro-op whose shadow is cancelled before it reaches the issue staging register is squashed
  inside the block, so its ``iss_valid`` is never driven, and it issues once after its entry is
  re-armed and granted again. Every micro-op that reaches an issue port rests on no open load, so
  ``iss_shadow`` stays 0 in both revisions, and each dispatched micro-op still appears on an issue
  port exactly once.
* **Credits** add ``free_count`` as at base, up to six a cycle.

Steer partition
~~~~~~~~~~~~~~~

The steer registers ``ld_cancel`` with its other wakeup inputs, so in cycle c it sees the cancel of
c-1, which cancels load cycle c-3, and the load tags of c-1.

* **Registered grant tags.** A registered grant tag seen in cycle c whose ``wake_shadow`` bit 1 is
  set rests on load cycle c-3. It is ignored, for the snoops and the scoreboard alike, when the
  cancel seen in c is 1, and carries no shadow otherwise.
* **Stage 1** reads the scoreboard again in every cycle that a group spends there. A source is
  ready when the read gives it ready or a wakeup seen in that cycle matches it, and rests on the
  union of the read's shadow and the wakeup's.
* **Held ready bits.** Every ready bit held in the steer (stage 2, the release register and the
  head window) keeps its shadow and follows the rules of Load shadows. A source that a
  registered load tag seen in cycle c wakes rests on load cycle c-1. A source cancelled in cycle c
  is not ready for steering or release in c and is cleared at the end of c. A wakeup seen in c that
  matches it makes it ready in c, with that wakeup's shadow.
* **Scoreboard.** The steer keeps the registered load tags of the last two cycles. At the end of
  cycle c, when the cancel seen in c is 1, it clears the scoreboard bits of the load tags seen in
  c-2, and this clear wins over every set of the same cycle. A scoreboard read in cycle c that
  finds a bit set gives a source resting on load cycle c-2 when the tag is among the load tags seen
  in c-1, and on load cycle c-3 when it is among those seen in c-2, which makes it cancelled when
  the cancel seen in c is 1.
* **Dispatch bus.** ``alloc_ready`` gives a source as ready when it is ready and not cancelled in
  the steering cycle, and ``alloc_shadow`` gives its shadow, now in load cycles d-2 and d-3 of the
  bus cycle d. A micro-op with two unready sources goes to the waiting buffer as at base. The
  shadow bits of a buffer word are written from stage 2 and are 0, since both sources are unready
  there.

Revision m1
-----------

Revision m1 is the final revision with load speculation made switchable. A new register bit,
``SPEC_OFF``, makes the block read ``ld_cancel`` as 0, so the core can run the final revision with a
load-store unit in the replay mode that the base revision assumes. Everything in the final revision
holds in m1, except where this section says otherwise. The pins, the partitions and their ports are
unchanged.

MODE register
~~~~~~~~~~~~~

=======  ==========  ======  ======  =============================================================
address  name        access  side    bits
=======  ==========  ======  ======  =============================================================
0x06     MODE        RW      cfg     [0] ``SPEC_OFF``, reset 0: 1 makes the block read
                                     ``ld_cancel`` as 0
=======  ==========  ======  ======  =============================================================

A read of MODE returns ``SPEC_OFF`` in bit 0 and 0 in every other bit. A write takes bit 0 of
``reg_wdata`` and ignores the others. MODE is answered by the ``cfg_clk`` side alone, like STATUS,
so an access to it is acknowledged without waiting for the core, also while the core is in reset.
A write takes effect at the ``cfg_clk`` edge at which its ``reg_ack`` rises. Addresses 0x07 to 0x3F
are still unlisted: they read 0 and ignore writes.

Cancel gate
~~~~~~~~~~~

``SPEC_OFF`` crosses to ``clk`` through a two-flop synchronizer without reset. The top gates
``ld_cancel`` with the synchronized bit once, ahead of the banks, the steer partition, the cross-bank
wakeup registers and the issue staging registers, so every one of them sees the same cancel in
every cycle, also in the cycles in which the bit changes. The partitions' ``ld_cancel`` inputs
receive the gated cancel. An ignored cancel leaves the wakeups of its load cycle standing, as for a
hit.

Let e be the first ``clk`` edge after the ``cfg_clk`` edge at which ``reg_ack`` of a MODE write
rises. A change of ``SPEC_OFF`` then acts as follows:

* ``ld_cancel`` in cycle e and in every earlier cycle is read with the old value;
* in cycle e+1 it is read with the old or the new value, depending on whether the first
  synchronizer stage takes the bit at edge e or at edge e+1;
* from cycle e+2 on it is read with the new value.

When ``SPEC_OFF`` is set, cycle e+1 is therefore the last cycle in which a cancel can still act and
the first in which one can already be ignored. When it is cleared, cycle e+1 is the first cycle in
which a cancel can act again. Edge e+2 lies at most three ``clk`` periods (3.3 ns) after the
``cfg_clk`` edge, so the change has acted before the next ``cfg_clk`` edge, at which the master
first sees ``reg_ack`` at 1.

Resets
~~~~~~

=========  =======================================================================================
reset      effect on MODE and the cancel gate
=========  =======================================================================================
rst_n      none. MODE and the synchronized bit keep their values during and after the core reset,
           so the first cycle out of reset reads ``ld_cancel`` as before it.
cfg_rst_n  MODE is cleared at a ``cfg_clk`` edge at which the ``cfg_clk`` side is in reset (see
           Access during reset) and STATUS shows the core in reset. A reset of the ``cfg_clk``
           side alone leaves MODE and the cancel gate as they were, so the core runs on.
=========  =======================================================================================

After both resets MODE is 0 and the block behaves as the final revision, provided that ``rst_n``
is low from at least three ``cfg_clk`` cycles before ``cfg_rst_n`` rises until after it rises, as
in the integration notes' reset sequence. While the ``cfg_clk``
side is in reset, an access to MODE gets no acknowledge, as for every other register.

Partition ports
---------------

These ports are internal to the block. They are listed because the partitions are hardened and
signed off alone. Vectors are packed by slot, lowest slot in the lowest bits.

``isq_bank`` (four instances, ``u_bank0`` to ``u_bank3``, identical):

=====================  =====  ====================================================================
port                   dir    meaning
=====================  =====  ====================================================================
clk, rst_n, scan_en    in     clock; partition reset (registered once inside); scan enable
scan_in[3:0]           in     scan chains, north edge
scan_out[3:0]          out    scan chains, south edge
alloc_valid[5:0]       in     bus slot s is valid for this bank
alloc_port[5:0]        in     bound issue port of slot s
alloc_ready[11:0]      in     [2s] source 0 ready, [2s+1] source 1 ready
alloc_shadow[23:0]     in     [4s+1:4s] source 0 shadow, [4s+3:4s+2] source 1 shadow; 0 at base
alloc_uop[479:0]       in     micro-op of slot s at [80s+79:80s]
gnt_valid[1:0]         out    port p grants a single-cycle micro-op with a valid destination
gnt_tag[15:0]          out    its destination at [8p+7:8p]
gnt_shadow[3:0]        out    0 at base
wake_valid[7:0]        in     registered grant tags; slots 0 and 1 this bank's own
wake_tag[63:0]         in     slot k at [8k+7:8k]
wake_shadow[15:0]      in     unread at base
ld_valid[1:0]          in     load tags, from the top's pins
ld_tag[15:0]           in
ld_cancel              in     unread at base
cpl_valid[1:0]         in     completion tags, from the top's pins
cpl_tag[15:0]          in
iss_valid[1:0]         out    port p drives a micro-op to the top's issue staging register
iss_uop[159:0]         out    its micro-op at [80p+79:80p]
iss_shadow[3:0]        out    0 at base
free_count[2:0]        out    entries freed in the previous cycle
=====================  =====  ====================================================================

``isq_steer`` (one instance, ``u_steer``):

======================  =====  ====================================================================
port                    dir    meaning
======================  =====  ====================================================================
clk, rst_n, scan_en     in     as for the bank
scan_in[3:0]            in     north edge
scan_out[3:0]           out    south edge
disp_valid[3:0]         in     as at the top
disp_uop[319:0]         in
disp_ready              out
alloc_valid[23:0]       out    bit 6b+s: bus slot s is valid for bank b
alloc_port[5:0]         out    as for the bank
alloc_ready[11:0]       out
alloc_shadow[23:0]      out    0 at base
alloc_uop[479:0]        out
wake_valid[7:0]         in     registered grant tags, slot 2b+p for bank b port p
wake_tag[63:0]          in
wake_shadow[15:0]       in     unread at base
ld_valid[1:0]           in
ld_tag[15:0]            in
ld_cancel               in     unread at base
cpl_valid[1:0]          in
cpl_tag[15:0]           in
credit[19:0]            in     [5b+4:5b] the top's credit count of bank b
cfg_bank_enable[3:0]    in     CTRL[3:0], in the core domain
cfg_steer_mode          in     CTRL[4]
cfg_wbuf_count[7:0]     out    micro-ops in the waiting buffer (register)
cfg_release_count[1:0]  out    micro-ops released in the previous cycle (register)
======================  =====  ====================================================================

Every partition output is driven from a register, except the bank's ``gnt_*`` (the grant of the
cycle) and ``iss_uop`` (read from the entries in the cycle after the grant), and the steer's
``disp_ready``, which is its register gated by the partition's registered reset.
