--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -2946,6 +2946,579 @@
     return h
 
 
+# PRODUCER MASKS OF THE BANKS
+
+# Entries of every bank, replayed from the model's trace by the rule that a write takes the lowest
+# free entry, the older bus slot the lower one. Gives the entry and the write slot (0 for the
+# older of the cycle's writes into the bank) of every written micro-op.
+class EntryMap:
+
+    def __init__(self, entries):
+        self.slots = [[None] * entries for _ in range(im.BANKS)]
+        self.where = {}
+        self.slot = {}
+        self.done = 0
+
+    def update(self, trace):
+        last = None
+        count = 0
+        for event in trace[self.done:]:
+            kind = event[1]
+            if kind == "write":
+                cycle, _, bank, _, _, uop = event[:6]
+                count = count + 1 if last == (cycle, bank) else 0
+                last = (cycle, bank)
+                check(None in self.slots[bank], f"entry map: bank {bank} over its entries in cycle {cycle}")
+                entry = self.slots[bank].index(None)
+                self.slots[bank][entry] = uop
+                self.where[uop] = (bank, entry)
+                self.slot[uop] = count
+            elif (kind == "grant" and not event[5]) or kind == "free":
+                bank, uop = event[2], event[4] if kind == "grant" else event[3]
+                self.slots[bank][self.slots[bank].index(uop)] = None
+            elif kind == "reset":
+                self.slots = [[None] * len(self.slots[0]) for _ in range(im.BANKS)]
+        self.done = len(trace)
+
+
+def run_until(h, done, what, limit=400):
+    for _ in range(limit):
+        if done():
+            return
+        h.run(1)
+    raise CheckError(f"{h.name}: {what} not within {limit} cycles (cycle {h.cycle})")
+
+
+def all_issued(h, uops):
+    return lambda: all(issue(h, u) is not None for u in uops)
+
+
+def first_grant(h, uop):
+    grants = h.info(uop).grants
+    return grants[0] if grants else None
+
+
+# Lists of micro-ops, one per bank in the order in which the bank is to write them, dispatched two
+# a bank in each group, so that no bank is offered more than it takes in a cycle.
+def queue_banks(h, lists):
+    for k in range(0, max(len(x) for x in lists), 2):
+        for pair in ((0, 1), (2, 3)):
+            group = [u for b in pair for u in lists[b][k:k + 2]]
+            if group:
+                h.group(*group)
+
+
+def entries_of(h, emap, uops):
+    emap.update(h.model.trace)
+    return [emap.where[u] for u in uops]
+
+
+def other_source(h):
+    return const(h) if h.rng.random() < 0.5 else None
+
+
+# A consumer in entry i waits on the single-cycle producer P in entry j of its bank, named by
+# source s. P rests on load cycle c-2 when it is granted in c: load L wakes Q in c-2, Q is granted
+# under the load in c-1 and wakes P, the only requester of its port in c. The cancel in c clears
+# the consumers' sources, which the c-2 term of their masks gave the load's shadow, and L is sent
+# again four cycles later. Q is in entry q. With near, L wakes P itself, which is granted in c-1
+# under load cycle c-2, so the consumers take the c-1 term and are cleared one cycle later. All
+# four banks run the round at once, one cycle apart.
+def far_round(h, entries, emap, j, q, sources, near=False):
+    holds = held(h, ["load"] * 4 + ["mul"] * 8)
+    for k, uop in enumerate(holds):
+        check(bank_of(h, uop) == k % 4, f"{h.name}: held producer {k} not in bank {k % 4}")
+    loads, early, late = holds[0:4], holds[4:8], holds[8:12]
+    mark = len(h.model.trace)
+
+    # fillers keep the entries below q and j until Q and P are written
+    first = [[] for _ in range(4)]
+    second = [[] for _ in range(4)]
+    third = [[] for _ in range(4)]
+    plan = [{} for _ in range(4)]
+    chain = []
+    for b in range(4):
+        cue = None if near else h.new_uop("alu", [dst(h, loads[b]), other_source(h)][::h.rng.choice((1, -1))])
+        source = dst(h, loads[b]) if near else dst(h, cue)
+        producer = h.new_uop("alu", [source, other_source(h)][::h.rng.choice((1, -1))], ports=h.rng.choice((0, 1, 2, 3)))
+        chain.append((cue, producer))
+        tag = dst(h, producer)
+        below = j if near else max(j, q)
+        for e in range(below):
+            if e == q:
+                first[b].append(cue)
+            else:
+                first[b].append(waiter(h, dst(h, early[b] if e == j else late[b]), 0, 0, None))
+        if not near and q > j:
+            first[b].append(cue)
+        (first if near or q < j else second)[b].append(producer)
+        plan[b][producer] = j
+        if not near:
+            plan[b][cue] = q
+        for e in range(below + 1, entries):
+            second[b].append(waiter(h, tag, sources[e], h.rng.choice((0, 1, 2, 3)), other_source(h)))
+            plan[b][second[b][-1]] = e
+        for e in range(below):
+            if e != j and (near or e != q):
+                third[b].append(waiter(h, tag, sources[e], h.rng.choice((0, 1, 2, 3)), other_source(h)))
+                plan[b][third[b][-1]] = e
+    queue_banks(h, first)
+    run_until_written(h, [u for x in first for u in x], mark)
+    if not near and q > j:
+        for b in range(4):
+            h.release_held(early[b])
+        fillers = [first[b][j] for b in range(4)]
+        run_until(h, lambda: all(first_grant(h, u) is not None for u in fillers), "fillers under P")
+        h.run(2)
+    queue_banks(h, second)
+    run_until_written(h, [u for x in second for u in x], mark)
+    for b in range(4):
+        h.release_held(late[b])
+        if near or q < j:
+            h.release_held(early[b])
+    fillers = [u for b in range(4) for u in first[b] if u not in chain[b]]
+    run_until(h, lambda: all(first_grant(h, u) is not None for u in fillers), "fillers")
+    h.run(2)
+    queue_banks(h, third)
+    run_until_written(h, [u for x in third for u in x], mark)
+    for b in range(4):
+        for uop, (bank, entry) in zip(plan[b], entries_of(h, emap, plan[b])):
+            check(bank == b and entry == plan[b][uop], f"{h.name}: far round j={j} q={q} misplaced in bank {b}")
+    check(occupancy(h) == [entries] * 4, f"{h.name}: banks not full {occupancy(h)}")
+
+    # the loads one cycle apart, each cancelled two cycles later
+    h.run(2)
+    start = h.cycle + 2
+    for b in range(4):
+        tag = dst(h, loads[b])
+        h.release_held(loads[b], start + b)
+        h.cancel_at.add(start + b + 2)
+        h.resend_plan[tag] = [4]
+    h.drain()
+    for b, (cue, producer) in enumerate(chain):
+        c = start + b + 2
+        if near:
+            check(h.info(producer).grants[:1] == [c - 1], f"{h.name}: near round j={j}, producer of bank {b} "
+                  f"not granted in c-1")
+        else:
+            check(h.info(cue).grants[:1] == [c - 1] and h.info(producer).grants[:1] == [c],
+                  f"{h.name}: far round j={j} q={q}, chain of bank {b} not granted in c-1 and c")
+        for uop in plan[b]:
+            if uop not in (cue, producer):
+                check(h.info(uop).grants[-1] > h.info(producer).grants[-1],
+                      f"{h.name}: far round j={j} q={q}, consumer in bank {b} granted before its producer again")
+    h.retire_all()
+    h.run(4)
+
+
+# A bank takes every micro-op while the other three are held full by parked waiters, so the
+# order of writing in the bank is known. Returns the park producers, one held in each bank.
+def park(h, entries, bank):
+    holds = held(h, ["mul"] * 4)
+    for k, uop in enumerate(holds):
+        check(bank_of(h, uop) == k, f"{h.name}: park producer {k} not in bank {k}")
+    mark = len(h.model.trace)
+    lists = [[] if b == bank else [waiter(h, dst(h, holds[b]), h.rng.randrange(2), h.rng.choice((0, 1, 2, 3)),
+                                          other_source(h)) for _ in range(entries)] for b in range(4)]
+    queue_banks(h, lists)
+    run_until_written(h, [u for x in lists for u in x], mark)
+    check(occupancy(h) == [0 if b == bank else entries for b in range(4)],
+          f"{h.name}: banks not parked around bank {bank} {occupancy(h)}")
+    return holds
+
+
+# Consumers wait in the bank before their producers, which come from the waiting buffer two at a
+# time on lanes 0 and 1, so into the older and the younger write slot. Fillers hold the entries
+# that the producers are to take, and leave before the producers are released. The waiting buffer
+# is not empty while the consumers are placed, so the bank's last entry stays free and takes a
+# producer too, and no consumer written before its producer can be in that entry. "places" are
+# the producers' entries, lowest first, and "assign" gives each other entry below the last its
+# producer and source.
+def column_round(h, entries, bank, emap, places, assign):
+    trig = [h.new_uop("mul", [], ports=2, hold=True) for _ in range(3)]
+    h.group(*trig[:2])
+    h.group(trig[2])
+    run_until(h, all_issued(h, trig), "column round triggers")
+    release, grant, filler = (dst(h, u) for u in trig)
+    mark = len(h.model.trace)
+    producers = [h.new_uop("alu", [release, grant][::h.rng.choice((1, -1))], ports=h.rng.choice((0, 1, 2, 3)))
+                 for _ in places]
+    h.group(*producers)
+    layout = []
+    for e in range(entries - 1):
+        if e in places:
+            layout.append(waiter(h, filler, h.rng.randrange(2), 0, None))
+        else:
+            k, s = assign[e]
+            layout.append(waiter(h, dst(h, producers[k]), s, h.rng.choice((0, 1, 2, 3)), other_source(h)))
+    for k in range(0, len(layout), 2):
+        h.group(*layout[k:k + 2])
+    run_until_written(h, layout, mark)
+    check([e for _, e in entries_of(h, emap, layout)] == list(range(entries - 1)),
+          f"{h.name}: column round layout misplaced in bank {bank}")
+    fillers = [layout[e] for e in places if e < entries - 1]
+    h.send_cpl(filler)
+    run_until(h, lambda: all(first_grant(h, u) is not None for u in fillers), "column round fillers")
+    h.run(3)
+    h.send_cpl(release)
+    h.send_cpl(grant)
+    run_until_written(h, producers, mark)
+    check(entries_of(h, emap, producers) == [(bank, e) for e in places],
+          f"{h.name}: column round producers misplaced in bank {bank}")
+    run_until(h, all_issued(h, producers + layout), "column round issues")
+    for uop in producers:
+        h.retire(dst(h, uop))
+    for tag in (release, grant, filler):
+        h.retire(tag)
+    return [emap.slot[u] for u in producers]
+
+
+# Rounds until every consumer entry below the last has met a producer written later in every
+# other entry, from either write slot and on either source. A younger slot's write needs a free
+# entry below it for the older one, so it never takes entry 0, nor entry 1 above a consumer in 0,
+# and an older slot's write takes the last entry only when it writes alone.
+def column_rounds(h, entries, bank, emap, limit=200):
+    top = entries - 1
+    missing = set()
+    for i in range(top):
+        for j in range(entries):
+            if i != j:
+                for s in (0, 1):
+                    missing.add((i, j, s, 0))
+                    if j >= 2 or (j == 1 and i != 0):
+                        missing.add((i, j, s, 1))
+    rounds = 0
+    while missing and rounds < limit:
+        count = defaultdict(int)
+        for i, j, s, slot in missing:
+            count[(j, slot)] += 1
+        if any(j == top and slot == 0 for _, j, _, slot in missing):
+            places = [top]
+        else:
+            second = max(range(1, top), key=lambda j: (count[(j, 1)], h.rng.random()))
+            blocked = defaultdict(int)
+            for i, j, s, slot in missing:
+                if j == second and slot == 1:
+                    blocked[i] += 1
+            value = lambda j: (count[(j, 0)] - 4 * blocked[j], h.rng.random())
+            places = [max(range(second), key=value), second]
+            if second + 1 < top:
+                third = max(range(second + 1, top), key=value)
+                if value(third)[0] >= 0:
+                    places.append(third)
+            places.append(top)
+        slots = [k % 2 for k in range(len(places))]
+        assign = {}
+        for i in range(top):
+            if i in places:
+                continue
+            options = [(count[(places[k], slots[k])], h.rng.random(), k, s) for k in range(len(places))
+                       for s in (0, 1) if (i, places[k], s, slots[k]) in missing]
+            if options:
+                _, _, k, s = max(options)
+            else:
+                k, s = h.rng.randrange(len(places)), h.rng.randrange(2)
+            assign[i] = (k, s)
+            count[(places[k], slots[k])] -= 1
+        got = column_round(h, entries, bank, emap, places, assign)
+        for i, (k, s) in assign.items():
+            missing.discard((i, places[k], s, got[k]))
+        rounds += 1
+    check(not missing, f"{h.name}: bank {bank} left {len(missing)} column loads unmet after {rounds} rounds "
+          f"{sorted(missing)[:8]}")
+    return rounds
+
+
+# Two producers of one tag in the bank (one group, as the collision table allows), and consumers
+# of the tag. Shape 0 grants the older first, 1 the younger, 2 both in one cycle on the two ports,
+# and in shape 3 the younger comes from the waiting buffer after the consumers and is granted
+# first. The producer granted first is made last, so that the harness counts it as the tag's.
+def pair_producers_round(h, shape, trig):
+    first_tag, second_tag, release = (dst(h, u) for u in trig)
+    mark = len(h.model.trace)
+    tag = h.pool.take()
+    ports = (1, 2) if shape == 2 else (h.rng.choice((0, 1, 2, 3)), h.rng.choice((0, 1, 2, 3)))
+    second_srcs = [second_tag, release] if shape == 3 else [second_tag]
+    if shape == 0:
+        younger = h.new_uop("alu", second_srcs, dst=tag, ports=ports[1])
+        older = h.new_uop("alu", [first_tag], dst=tag, ports=ports[0])
+    else:
+        older = h.new_uop("alu", [first_tag], dst=tag, ports=ports[0])
+        younger = h.new_uop("alu", second_srcs, dst=tag, ports=ports[1])
+    h.group(older, younger)
+    consumers = [waiter(h, tag, k % 2, h.rng.choice((0, 1, 2, 3)), other_source(h)) for k in range(16)]
+    for k in range(0, len(consumers), 2):
+        h.group(*consumers[k:k + 2])
+    run_until_written(h, consumers + ([older] if shape == 3 else [older, younger]), mark)
+    if shape == 3:
+        h.send_cpl(release)
+        run_until_written(h, [younger], mark)
+    h.run(2)
+    u = h.cycle
+    if shape == 0:
+        h.send_cpl(first_tag, u)
+        h.send_cpl(second_tag, u + 3)
+    elif shape == 2:
+        h.send_cpl(first_tag, u)
+        h.send_cpl(second_tag, u)
+    else:
+        h.send_cpl(second_tag, u)
+        h.send_cpl(first_tag, u + 3)
+    run_until(h, all_issued(h, consumers + [older, younger]), "two-producer round issues")
+    leader = min(first_grant(h, older), first_grant(h, younger))
+    check(shape != 2 or first_grant(h, older) == first_grant(h, younger),
+          f"{h.name}: two producers not granted together")
+    check(min(first_grant(h, c) for c in consumers) == leader + 1,
+          f"{h.name}: two-producer round shape {shape}, no consumer woken by the first grant")
+    h.retire(tag)
+    for t in (first_tag, second_tag, release):
+        h.retire(t)
+
+
+# Producer P in entry j is granted without a shadow and freed, while a load of the same tag (its
+# second producer, in the same group) wakes the consumers under a shadow. The consumers are
+# granted under the load and cancelled two cycles later, when Q, a single-cycle micro-op of
+# another tag, is written into entry j. Q is granted in the cycle in which the cancel clears the
+# consumers, which must wait for the load's resend.
+def reuse_round(h, bank, emap, j, trig):
+    wake, filler = (dst(h, u) for u in trig)
+    mark = len(h.model.trace)
+    fillers = [waiter(h, filler, h.rng.randrange(2), 0, None) for _ in range(j)]
+    tag = h.pool.take()
+    producer = h.new_uop("alu", [wake], dst=tag, ports=h.rng.choice((0, 1, 2, 3)))
+    load = h.new_uop("load", [const(h)], dst=tag, ports=1, hold=True)
+    consumers = [waiter(h, tag, k % 2, h.rng.choice((0, 1, 2, 3)), other_source(h))
+                 for k in range(max(1, min(4, 22 - j)))]
+    for k in range(0, j, 2):
+        h.group(*fillers[k:k + 2])
+    h.group(producer, load)
+    for k in range(0, len(consumers), 2):
+        h.group(*consumers[k:k + 2])
+    run_until_written(h, fillers + [producer, load] + consumers, mark)
+    run_until(h, lambda: issue(h, load) is not None, "reuse round load")
+    check(entries_of(h, emap, [producer]) == [(bank, j)], f"{h.name}: reuse round producer not in entry {j}")
+    h.run(2)
+    g = h.cycle + 6
+    h.send_cpl(wake, g - 1)
+    h.send_ld(tag, g)
+    h.cancel_at.add(g + 2)
+    h.resend_plan[tag] = [8]
+    other = h.new_uop("alu", [const(h), other_source(h)], ports=h.rng.choice((0, 1, 2, 3)))
+    run_to(h, g - 1)
+    h.group(other)
+    h.run(8)
+    check(h.info(producer).grants == [g] and entries_of(h, emap, [other]) == [(bank, j)]
+          and g + 3 <= h.info(other).grants[0] <= g + 6,
+          f"{h.name}: reuse round j={j}, producer, or the new micro-op in its entry, not as planned")
+    h.send_cpl(filler)
+    run_until(h, all_issued(h, fillers + consumers + [producer, other]), "reuse round issues")
+    check(min(issue(h, c) for c in consumers) >= g + 13, f"{h.name}: reuse round consumer issued before the resend")
+    h.retire(tag)
+    h.retire(dst(h, other))
+    h.retire(wake)
+    h.retire(filler)
+
+
+def bank_phase(h, entries, bank, emap):
+    trig = held(h, ["mul"] * (4 * 3 + 23 * 2))
+    holds = park(h, entries, bank)
+    rounds = column_rounds(h, entries, bank, emap)
+    for shape in range(4):
+        pair_producers_round(h, shape, trig[:3])
+        trig = trig[3:]
+    for j in range(23):
+        reuse_round(h, bank, emap, j, trig[:2])
+        trig = trig[2:]
+    for uop in holds + trig:
+        h.release_held(uop)
+    h.drain()
+    h.retire_all()
+    h.run(4)
+    return rounds
+
+
+# A core reset in mid-traffic, with consumers waiting in every entry, and a group on the pins
+# from the first cycle after it, which is written in the first cycle in which the banks can
+# take a write. The first group after the second reset puts a producer and its consumer into one
+# write of banks 0 and 1.
+def reset_round(h, entries, pairs):
+    waits = held(h, ["load"] * 4)
+    mark = len(h.model.trace)
+    lists = [[waiter(h, dst(h, waits[b]), h.rng.randrange(2), h.rng.choice((0, 1, 2, 3)), other_source(h))
+              for _ in range(entries - 2)] for b in range(4)]
+    queue_banks(h, lists)
+    run_until_written(h, [u for x in lists for u in x], mark)
+    h.reset()
+    h.run(RESET_CYCLES)
+    first = h.cycle
+    if pairs:
+        a = h.new_uop("alu", [const(h)])
+        b = h.new_uop("alu", [const(h)])
+        group = [a, h.new_uop("alu", [dst(h, a)]), b, h.new_uop("store", [const(h), dst(h, b)])]
+    else:
+        group = [h.new_uop("alu", [const(h), other_source(h)]) for _ in range(4)]
+    h.group(*group)
+    follow = [h.new_uop("alu", [dst(h, u), const(h)]) for u in group if h.info(u).dst is not None]
+    h.group(*follow)
+    h.drain()
+    check(h.info(group[0]).accept == first + 5, f"{h.name}: first group after the reset not accepted at e+4")
+    h.retire_all()
+    h.run(4)
+
+
+# Events per bank and entry, from the trace: a far cancel (the c-2 term), a wakeup by a producer
+# written later in the older or the younger slot, a wakeup with two producers of the tag in the
+# bank, an entry written again while a consumer of its freed producer waits, and a write in the
+# first cycle with writes after a reset.
+def mask_events(h, emap):
+    emap.update(h.model.trace)
+    trace = h.model.trace
+    writes = [e for e in trace if e[1] == "write"]
+    grants = [e for e in trace if e[1] == "grant"]
+    by_tag = defaultdict(list)
+    for e in writes:
+        uop = e[5]
+        if im.dst_valid(uop) and im.single_cycle(uop):
+            by_tag[(e[2], im.dst_tag(uop))].append(e)
+    events = defaultdict(lambda: defaultdict(int))
+    columns = defaultdict(lambda: defaultdict(set))
+    pairs = [set() for _ in range(im.BANKS)]
+    near = [set() for _ in range(im.BANKS)]
+    cancels = {c for c, pins in h.pin_log.items() if pins[2]}
+    for e in writes:
+        w, _, bank, _, _, uop, ready = e[:7]
+        entry = emap.where[uop][1]
+        grants_of = h.info(uop).grants
+        if not grants_of:
+            continue
+        for s in range(2):
+            tag = im.src_tag(uop, s)
+            other = im.src_tag(uop, 1 - s)
+            if not im.src_valid(uop, s) or ready[s] or tag in h.constants:
+                continue
+            if im.src_valid(uop, 1 - s) and other not in h.constants:
+                continue
+            outside = [ev for ev in h.wake_log.get(tag, []) if ev[0] == "tag" and w - 2 <= ev[1] <= grants_of[-1]]
+            producers = [p for p in by_tag[(bank, tag)] if p[0] <= grants_of[-1] and h.info(p[5]).grants
+                         and h.info(p[5]).grants[0] < grants_of[-1] and h.info(p[5]).grants[-1] >= w]
+            for p in producers:
+                info = h.info(p[5])
+                for g in info.grants:
+                    if g <= w or g >= grants_of[0]:
+                        continue
+                    shadow = [x for x in grants if x[0] == g and x[4] == p[5]][0][5]
+                    if -2 in shadow and g in cancels and g + 1 not in grants_of:
+                        events["far"][(bank, entry)] += 1
+                        pairs[bank].add((entry, emap.where[p[5]][1], s))
+                    if -1 in shadow and g + 1 in cancels and issue(h, uop) > g + 4 and len(shadow) == 1:
+                        events["near"][(bank, entry)] += 1
+                        near[bank].add((entry, emap.where[p[5]][1], s))
+            if outside:
+                continue
+            across = [ev for ev in h.wake_log.get(tag, []) if ev[0] == "grant" and ev[2] != bank
+                      and w - 2 <= ev[1] <= grants_of[-1]]
+            if across or not producers:
+                continue
+            leader = min(producers, key=lambda p: h.info(p[5]).grants[0])
+            if leader[0] > w:
+                name = "late_older" if emap.slot[leader[5]] == 0 else "late_younger"
+                events[name][(bank, entry, s)] += 1
+                columns[name][(bank, entry, s)].add(emap.where[leader[5]][1])
+            if len(producers) >= 2:
+                events["two_producers"][(bank, entry)] += 1
+
+    # entries written again while a consumer of their freed producer waits
+    for e in grants:
+        g, _, bank, _, uop, shadow = e
+        if shadow or not (im.dst_valid(uop) and im.single_cycle(uop)):
+            continue
+        entry = emap.where[uop][1]
+        tag = im.dst_tag(uop)
+        later = [x for x in writes if x[2] == bank and g < x[0] <= g + 4 and emap.where[x[5]][1] == entry]
+        if not later:
+            continue
+        waiting = [x for x in writes if x[2] == bank and x[0] < g and len(h.info(x[5]).grants) > 1
+                   and any(im.src_valid(x[5], s) and im.src_tag(x[5], s) == tag for s in range(2))
+                   and h.info(x[5]).grants[-1] > later[0][0]]
+        if waiting:
+            events["reuse"][(bank, entry)] += 1
+
+    # writes in the first cycle with writes after each reset
+    resets = sorted({e[0] for e in trace if e[1] == "reset"})
+    ends = [r for r in resets if r + 1 not in resets]
+    for end in ends[1:]:
+        after = [x for x in writes if x[0] > end]
+        if after:
+            for x in after:
+                if x[0] == after[0][0]:
+                    events["reset_write"][(x[2], emap.where[x[5]][1])] += 1
+    return events, pairs, near, columns
+
+
+def case_mask(entries):
+    h = new_harness("mask", 1401, entries)
+    emap = EntryMap(entries)
+
+    # the c-2 term: every producer entry j, with Q in three entries and sources so that every
+    # other entry meets j on both sources
+    for j in range(entries):
+        q1, q2, q3 = ((j - k) % entries for k in (1, 2, 3))
+        for q, sources in ((q1, [0] * entries), (q2, [1] * entries),
+                           (q3, [1 if e == q2 else 0 if e == q1 else h.rng.randrange(2) for e in range(entries)])):
+            far_round(h, entries, emap, j, q, sources)
+
+    # the c-1 term: P woken by the load itself
+    for j in range(entries):
+        for s in (0, 1):
+            far_round(h, entries, emap, j, None, [s] * entries, near=True)
+
+    # late producers, two producers of one tag and reused entries, one bank at a time
+    rounds = [bank_phase(h, entries, bank, emap) for bank in range(4)]
+
+    # writes in the first cycle after a reset
+    for pairs in (False, True):
+        reset_round(h, entries, pairs)
+    h.drain()
+    h.final_checks()
+
+    events, pairs, near, columns = mask_events(h, emap)
+    names = ("far", "near", "late_older", "late_younger", "two_producers", "reuse", "reset_write")
+    print(f"mask: events per bank and entry ({', '.join(names)}; for late wakeups the producer entries met "
+          f"on source 0/1); {rounds} column rounds in banks 0 to 3")
+    for bank in range(4):
+        for entry in range(entries):
+            cells = []
+            for name in names:
+                if name.startswith("late"):
+                    cells.append(f"{len(columns[name][(bank, entry, 0)])}/{len(columns[name][(bank, entry, 1)])}")
+                else:
+                    cells.append(str(events[name][(bank, entry)]))
+            print(f"    bank {bank} entry {entry:2d}: " + " ".join(f"{c:>5}" for c in cells))
+    total = entries * (entries - 1) * 2
+    for bank in range(4):
+        check(len(pairs[bank]) == total, f"{h.name}: bank {bank} met {len(pairs[bank])} of {total} far pairs")
+        check(len(near[bank]) == total, f"{h.name}: bank {bank} met {len(near[bank])} of {total} near pairs")
+        for entry in range(entries - 1):
+            for s in range(2):
+                older = columns["late_older"][(bank, entry, s)]
+                younger = columns["late_younger"][(bank, entry, s)]
+                check(older == set(range(entries)) - {entry} and younger == set(range(1, entries)) - {entry, 1 - entry},
+                      f"{h.name}: bank {bank} entry {entry} source {s} met producers written later in "
+                      f"{len(older)} and {len(younger)} entries (older, younger slot)")
+        check(sum(n for (b, _), n in events["two_producers"].items() if b == bank) >= 40,
+              f"{h.name}: few two-producer wakeups in bank {bank}")
+        check(all(events["reuse"][(bank, e)] >= 1 for e in range(entries - 1)),
+              f"{h.name}: entries of bank {bank} not reused under a waiting consumer")
+        check(sum(n for (b, _), n in events["reset_write"].items() if b == bank) >= 1,
+              f"{h.name}: bank {bank} not written in the first cycle after a reset")
+    h.summary = (f"{sum(len(p) for p in pairs)} and {sum(len(p) for p in near)} of {4 * total} far and near pairs, "
+                 f"{sum(rounds)} column rounds, "
+                 f"{sum(events['late_older'].values())} and {sum(events['late_younger'].values())} late wakeups "
+                 f"(older, younger slot), {sum(events['two_producers'].values())} with two producers, "
+                 f"{sum(events['reuse'].values())} reused entries")
+    return h
+
+
 CASES = {
     "workload": case_workload,
     "chains": case_chains,
@@ -2971,6 +3544,7 @@
     "cancel_full": case_cancel_full,
     "mode_traffic": case_mode_traffic,
     "mode_reset": case_mode_reset,
+    "mask": case_mask,
 }
 
 
