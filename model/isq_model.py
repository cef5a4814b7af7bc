import copy
import os
import re

BANKS = 4
PORTS = 8
DISP_W = 4
SLOTS = 6
TAGS = 256
WBUF_N = 128
WBUF_BANKS = 4


def package_entries(path=None):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "isq_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+ENTRIES\s*=\s*(\d+)", handle.read())
    if not match:
        raise RuntimeError(f"ENTRIES not found in {path}")
    return int(match.group(1))


# MICRO-OP FIELDS

def dst_tag(uop):
    return uop & 0xFF


def src_tag(uop, k):
    return (uop >> (8 + 8 * k)) & 0xFF


def dst_valid(uop):
    return (uop >> 24) & 1


def src_valid(uop, k):
    return (uop >> (25 + k)) & 1


def single_cycle(uop):
    return (uop >> 27) & 1


def ports_allowed(uop):
    ports = (uop >> 28) & 3
    return 3 if ports == 0 else ports


def make_uop(dst=0, dst_v=0, src0=0, src0_v=0, src1=0, src1_v=0, single=0, ports=3, payload=0):
    return ((dst & 0xFF) | (src0 & 0xFF) << 8 | (src1 & 0xFF) << 16 | (dst_v & 1) << 24
            | (src0_v & 1) << 25 | (src1_v & 1) << 26 | (single & 1) << 27 | (ports & 3) << 28
            | (payload & ((1 << 50) - 1)) << 30)


# micro-op in stage 2 or the release register, with the ready bits that it carries
class Candidate:

    __slots__ = ("uop", "ready")

    def __init__(self, uop, ready):
        self.uop = uop
        self.ready = list(ready)

    def snoop(self, tags):
        for k in range(2):
            if not self.ready[k] and src_tag(self.uop, k) in tags:
                self.ready[k] = True

    def unready_tags(self):
        return sorted({src_tag(self.uop, k) for k in range(2) if not self.ready[k]})

    def key(self):
        return (self.uop, tuple(self.ready))


class Entry:
    __slots__ = ("uop", "ready", "port", "age")

    def __init__(self, uop, ready, port, age):
        self.uop = uop
        self.ready = list(ready)
        self.port = port
        self.age = age


# head-window slot of the waiting buffer
class Slot:

    __slots__ = ("loaded", "seq", "uop", "ready")

    def __init__(self):
        self.loaded = False
        self.seq = 0
        self.uop = 0
        self.ready = [False, False]


class Bank:
    def __init__(self, entries):
        self.size = entries
        self.reset()

    def reset(self):
        self.entries = []
        self.granted = [None, None]     # registered grant, read out in this cycle
        self.free_count = 0
        self.prev_tags = frozenset()    # registered wakeup tags of the cycle before
        self.age = 0

    def requests(self):
        grants = [None, None]
        for entry in self.entries:
            if entry.ready[0] and entry.ready[1]:
                best = grants[entry.port]
                if best is None or entry.age < best.age:
                    grants[entry.port] = entry
        return grants


def source_ready_init(uop):
    return [not src_valid(uop, k) for k in range(2)]


class IsqModel:
    def __init__(self, entries=None, trace=False):
        self.entries = package_entries() if entries is None else entries
        self.ctrl = 0x0F
        self.trace_on = trace
        self.trace = []
        self.cycle = 0
        # reset pipeline: synchronizer, top stage, partition stage (1 = in reset)
        self.sync1 = 1
        self.sync2 = 1
        self.rst_top = 1
        self.rst_part = 1
        self.banks = [Bank(self.entries) for _ in range(BANKS)]
        self.reset_top()
        self.reset_steer()

    # RESET STATE

    def reset_top(self):
        self.wake = [None] * 8                  # registered grants, slot 2b+p
        self.credit = [self.entries] * BANKS
        self.stage_valid = [0] * PORTS
        self.stage_uop = [0] * PORTS

    def reset_steer(self):
        self.ctrl = 0x0F
        self.disp_ready = 0
        self.queue = []                         # dispatch queue, oldest first; [0] is stage 1
        self.stage2 = None                      # list of four Candidate or None
        self.release = []                       # release register, lane order
        self.bus = [None] * SLOTS               # (bank, port, uop, ready)
        self.steer_tags = frozenset()           # wakeup inputs registered at the steer boundary
        self.scoreboard = [True] * TAGS
        self.table = [0] * TAGS
        self.last_port = [0] * BANKS
        # entry numbers keep counting across resets, restarting at index 0 of the buffer
        start = -(-getattr(self, "tail", 0) // WBUF_N) * WBUF_N
        self.head = start
        self.tail = start
        self.wbuf = {}                          # seq -> (uop, ready)
        self.window = [Slot() for _ in range(WBUF_BANKS)]
        self.sram_read = [None] * WBUF_BANKS    # seq read in the previous cycle
        for bank in self.banks:
            bank.reset()

    # OUTPUTS OF THE CURRENT CYCLE

    def outputs(self):
        return {
            "disp_ready": 0 if self.rst_part else self.disp_ready,
            "iss_valid": list(self.stage_valid),
            "iss_uop": list(self.stage_uop),
            "iss_shadow": 0,
        }

    def in_flight(self):
        count = sum(len(group) for group in self.queue)
        count += len(self.release) + (len(self.stage2) if self.stage2 else 0)
        count += sum(1 for slot in self.bus if slot is not None)
        count += self.tail - self.head
        for bank in self.banks:
            count += len(bank.entries) + sum(1 for g in bank.granted if g is not None)
        count += sum(self.stage_valid)
        return count

    def log(self, *event):
        if self.trace_on:
            self.trace.append((self.cycle,) + event)

    # STEERING HELPERS

    def enabled(self, bank):
        return (self.ctrl >> bank) & 1

    def mode(self):
        return (self.ctrl >> 4) & 1

    def _available(self, bank, reserve, free, taken):
        return self.enabled(bank) and taken[bank] < 2 and free[bank] > reserve

    def _most_free(self, reserve, free, taken):
        best = None
        for bank in range(BANKS):
            if self._available(bank, reserve, free, taken):
                if best is None or free[bank] > free[best]:
                    best = bank
        return best

    @staticmethod
    def _bind(uop, last):
        allowed = ports_allowed(uop)
        if allowed == 1:
            return 0
        if allowed == 2:
            return 1
        return 1 - last

    # ONE CLOCK CYCLE

    # Applies the inputs of the current cycle and advances over the next rising edge; returns
    # the outputs of the cycle.
    def step(self, inp):
        out = self.outputs()
        t = self.cycle
        ld_tags = {inp["ld_tag"][k] for k in range(2) if (inp["ld_valid"] >> k) & 1}
        cpl_tags = {inp["cpl_tag"][k] for k in range(2) if (inp["cpl_valid"] >> k) & 1}
        wake_tags = [w for w in self.wake if w is not None]
        steer_tags = self.steer_tags

        # bank grants at the start of the cycle
        grants = [bank.requests() for bank in self.banks]
        grant_tags = []
        for b in range(BANKS):
            tags = set()
            for entry in grants[b]:
                if entry is not None and single_cycle(entry.uop) and dst_valid(entry.uop):
                    tags.add(dst_tag(entry.uop))
            grant_tags.append(tags)

        # STAGE 2: steering
        free = [self.credit[b] - sum(1 for s in self.bus if s is not None and s[0] == b)
                for b in range(BANKS)]
        taken = [0] * BANKS
        bus_next = [None] * SLOTS
        placements = []                 # (tag, bank) in placement order
        overlay = {}
        for cand in self.release:
            cand.snoop(steer_tags)
        lanes_placed = 0
        for lane, cand in enumerate(self.release):
            bank = self._most_free(0, free, taken)
            if bank is None:
                break
            port = self._bind(cand.uop, self.last_port[bank])
            self.last_port[bank] = port
            free[bank] -= 1
            taken[bank] += 1
            bus_next[lane] = (bank, port, cand.uop, tuple(cand.ready))
            if dst_valid(cand.uop):
                overlay[dst_tag(cand.uop)] = bank
                placements.append((dst_tag(cand.uop), bank))
            self.log("place", "lane", lane, bank, port, cand.uop)
            lanes_placed += 1
        release_left = self.release[lanes_placed:]
        release_all_placed = not release_left

        wbuf_count = self.tail - self.head
        group_placed = False
        wbuf_writes = []
        if self.stage2 is not None:
            for cand in self.stage2:
                if cand is not None:
                    cand.snoop(steer_tags)
            g_free = list(free)
            g_taken = list(taken)
            g_last = list(self.last_port)
            g_overlay = dict(overlay)
            g_bus = {}
            g_placements = []
            g_events = []
            ok = True
            for k, cand in enumerate(self.stage2):
                if cand is None:
                    continue
                unready = cand.unready_tags()
                reserve = 1 if wbuf_count + len(wbuf_writes) > 0 else 0
                if len(unready) == 2:
                    if wbuf_count + len(wbuf_writes) < WBUF_N:
                        wbuf_writes.append(cand)
                        g_events.append(("to_wbuf", k, cand.uop))
                        continue
                bank = None
                if len(unready) == 1 and self.mode() == 0:
                    producer = g_overlay.get(unready[0], self.table[unready[0]])
                    if self._available(producer, reserve, g_free, g_taken):
                        bank = producer
                if bank is None:
                    bank = self._most_free(reserve, g_free, g_taken)
                if bank is None:
                    ok = False
                    break
                port = self._bind(cand.uop, g_last[bank])
                g_last[bank] = port
                g_free[bank] -= 1
                g_taken[bank] += 1
                g_bus[2 + k] = (bank, port, cand.uop, tuple(cand.ready))
                if dst_valid(cand.uop):
                    g_overlay[dst_tag(cand.uop)] = bank
                    g_placements.append((dst_tag(cand.uop), bank))
                g_events.append(("place", "slot", k, bank, port, cand.uop))
            if ok:
                group_placed = True
                self.last_port = g_last
                for slot, value in g_bus.items():
                    bus_next[slot] = value
                placements.extend(g_placements)
                for event in g_events:
                    self.log(*event)
            else:
                wbuf_writes = []
                self.log("stall", [c.uop if c else None for c in self.stage2])
        for tag, bank in placements:
            self.table[tag] = bank

        # WAITING BUFFER: head window and releases
        found = []
        for j in range(WBUF_BANKS):
            slot = self.window[j]
            if slot.loaded:
                ready = list(slot.ready)
                for k in range(2):
                    tag = src_tag(slot.uop, k)
                    if self.scoreboard[tag] or tag in steer_tags:
                        ready[k] = True
                found.append(ready)
            else:
                found.append(None)
        released = []
        if release_all_placed:
            for seq in (self.head, self.head + 1):
                if seq >= self.tail:
                    break
                slot = self.window[seq % WBUF_BANKS]
                ready = found[seq % WBUF_BANKS]
                if not (slot.loaded and (ready[0] or ready[1])):
                    break
                assert slot.seq == seq, "head window out of order"
                released.append(seq)
        releasing = {seq % WBUF_BANKS for seq in released}

        # SRAM reads of this cycle, loads from the reads of the cycle before
        reads = [None] * WBUF_BANKS
        loads = [None] * WBUF_BANKS
        for j in range(WBUF_BANKS):
            slot = self.window[j]
            own = self.head + ((j - self.head) % WBUF_BANKS)
            needed = slot.seq + WBUF_BANKS if slot.loaded else own
            if needed < self.tail:
                reads[j] = needed
            if not slot.loaded or j in releasing:
                want = slot.seq + WBUF_BANKS if slot.loaded else own
                if self.sram_read[j] is not None and self.sram_read[j] == want:
                    loads[j] = want

        # STAGE 1
        leaving = None
        if self.queue and (self.stage2 is None or group_placed):
            group = self.queue[0]
            stage1 = [None] * DISP_W
            older_dst = set()
            for k in range(DISP_W):
                uop = group[k]
                if uop is None:
                    continue
                ready = source_ready_init(uop)
                for s in range(2):
                    if src_valid(uop, s):
                        tag = src_tag(uop, s)
                        ready[s] = (self.scoreboard[tag] or tag in steer_tags) and tag not in older_dst
                stage1[k] = Candidate(uop, ready)
                if dst_valid(uop):
                    older_dst.add(dst_tag(uop))
            leaving = stage1

        # BANKS: wakeup, entry write, grant
        iss_bank = []
        for b, bank in enumerate(self.banks):
            other = {w[1] for i, w in enumerate(self.wake) if w is not None and i // 2 != b}
            live = grant_tags[b] | other | ld_tags | cpl_tags
            for entry in bank.entries:
                for s in range(2):
                    if not entry.ready[s] and src_valid(entry.uop, s) and src_tag(entry.uop, s) in live:
                        entry.ready[s] = True
            iss_bank.append(bank.granted)

        # NEXT STATE
        # waiting buffer writes and releases
        for cand in wbuf_writes:
            self.wbuf[self.tail] = (cand.uop, tuple(cand.ready))
            self.log("wbuf_write", self.tail, cand.uop)
            self.tail += 1
        new_release = []
        for seq in released:
            slot = self.window[seq % WBUF_BANKS]
            new_release.append(Candidate(slot.uop, found[seq % WBUF_BANKS]))
            self.log("release", seq, slot.uop)
            del self.wbuf[seq]
        self.head += len(released)
        for j in range(WBUF_BANKS):
            slot = self.window[j]
            if slot.loaded and j not in releasing:
                slot.ready = found[j]
            elif j in releasing:
                slot.loaded = False
            if loads[j] is not None:
                uop, ready = self.wbuf[loads[j]]
                slot.loaded = True
                slot.seq = loads[j]
                slot.uop = uop
                slot.ready = list(ready)
            elif not slot.loaded:
                slot.seq = self.head + ((j - self.head) % WBUF_BANKS)
        self.sram_read = reads
        self.release = release_left + new_release

        # stage 2 and the scoreboard
        if group_placed:
            self.stage2 = None
        scoreboard = self.scoreboard
        for tag in steer_tags:
            scoreboard[tag] = True
        if leaving is not None:
            self.queue.pop(0)
            self.stage2 = leaving
            for cand in leaving:
                if cand is not None and dst_valid(cand.uop):
                    scoreboard[dst_tag(cand.uop)] = False

        # dispatch queue
        if self.disp_ready and not self.rst_part and inp["disp_valid"]:
            group = [inp["disp_uop"][k] if (inp["disp_valid"] >> k) & 1 else None for k in range(DISP_W)]
            self.queue.append(group)
            self.log("accept", group)
        self.disp_ready = 1 if len(self.queue) <= 1 else 0

        # top: cross-bank wakeup register, credits, issue staging (from this cycle's partition outputs)
        bus_now = self.bus
        wake_next = [None] * 8
        if self.rst_top:
            self.reset_top()
        else:
            for b in range(BANKS):
                allocs = sum(1 for s in bus_now if s is not None and s[0] == b)
                self.credit[b] = self.credit[b] - allocs + self.banks[b].free_count
            for b in range(BANKS):
                for p in range(2):
                    uop = iss_bank[b][p]
                    self.stage_valid[2 * b + p] = 1 if uop is not None else 0
                    self.stage_uop[2 * b + p] = uop if uop is not None else 0
            for b in range(BANKS):
                for p in range(2):
                    entry = grants[b][p]
                    if entry is not None and single_cycle(entry.uop) and dst_valid(entry.uop):
                        wake_next[2 * b + p] = (b, dst_tag(entry.uop))

        # entry writes, frees, registered grants
        all_wake = {w[1] for w in wake_tags}
        for b, bank in enumerate(self.banks):
            write_tags = grant_tags[b] | all_wake | ld_tags | cpl_tags | bank.prev_tags
            for s, value in enumerate(bus_now):
                if value is None or value[0] != b:
                    continue
                _, port, uop, alloc_ready = value
                ready = list(alloc_ready)
                for k in range(2):
                    if not ready[k] and src_tag(uop, k) in write_tags:
                        ready[k] = True
                bank.entries.append(Entry(uop, ready, port, bank.age))
                bank.age += 1
                self.log("write", b, s, port, uop, alloc_ready)
            granted = [None, None]
            for p in range(2):
                entry = grants[b][p]
                if entry is not None:
                    bank.entries.remove(entry)
                    granted[p] = entry.uop
                    self.log("grant", b, p, entry.uop)
            assert len(bank.entries) <= bank.size, f"bank {b} over {bank.size} entries in cycle {t}"
            bank.free_count = sum(1 for g in granted if g is not None)
            bank.granted = granted
            bank.prev_tags = frozenset(all_wake | ld_tags | cpl_tags)
        self.bus = bus_next
        self.steer_tags = frozenset(all_wake | ld_tags | cpl_tags)
        if not self.rst_top:
            self.wake = wake_next
        if self.rst_part:
            self.log("reset")
            self.reset_steer()

        # reset pipeline
        self.rst_part = self.rst_top
        self.rst_top = self.sync2
        self.sync2 = self.sync1
        self.sync1 = 0 if inp["rst_n"] else 1
        self.cycle += 1
        return out

    # STATE FOR COMPARISON ACROSS CTRL SWITCH POINTS

    def clone(self):
        trace = self.trace
        self.trace = []
        try:
            other = copy.deepcopy(self)
        finally:
            self.trace = trace
        other.trace_on = False
        return other

    def snapshot(self):
        head = self.head
        banks = []
        for bank in self.banks:
            order = sorted(bank.entries, key=lambda e: e.age)
            banks.append((tuple((e.uop, tuple(e.ready), e.port) for e in order), tuple(bank.granted),
                          bank.free_count, bank.prev_tags))
        window = tuple((s.loaded, s.seq - head, s.uop, tuple(s.ready)) if s.loaded else (False,)
                       for s in self.window)
        return (
            self.sync1, self.sync2, self.rst_top, self.rst_part,
            tuple(self.wake), tuple(self.credit), tuple(self.stage_valid), tuple(self.stage_uop),
            self.disp_ready, tuple(tuple(g) for g in self.queue),
            tuple(c.key() if c else None for c in self.stage2) if self.stage2 else None,
            tuple(c.key() for c in self.release), tuple(self.bus), self.steer_tags,
            tuple(self.scoreboard), tuple(self.table), tuple(self.last_port),
            tuple((seq - head,) + self.wbuf[seq] for seq in sorted(self.wbuf)), self.tail - head,
            window, tuple(None if r is None else r - head for r in self.sram_read),
            tuple(banks),
        )
