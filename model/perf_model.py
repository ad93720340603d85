#!/usr/bin/env python3
import argparse
import random
import statistics

LANES = 8
BANKS = 16
QUEUE_DEPTH = 8
SLOTS = 8
WRITE_DISTANCE = 10
READ_LATENCY = 3
ADDRESS_DEPTH = 4
CANDIDATES = 4
SLOT_CANDIDATES = 3
ADDRESS_CANDIDATES = 2
PORTS = 2

NORMAL = 0
INDEX = 1
SOURCE = 2


def bank_of(register, element):
    return ((element % 64) + register) % BANKS


class MicroOp:
    def __init__(self, kind, vd, sources, elements, index_values=None):
        self.kind = kind
        self.vd = vd
        self.sources = sources
        self.elements = elements
        self.index_values = index_values
        self.registers = {vd} | {r for r in sources if r is not None}
        self.unwritten = len(elements)
        self.accepted = None
        self.finish = None


class Element:
    __slots__ = ("uop", "number", "kind", "banks", "inplace", "pending",
                 "started", "dest", "dest_inplace")

    def __init__(self, uop, number, kind, banks, inplace, dest, dest_inplace):
        self.uop = uop
        self.number = number
        self.kind = kind
        self.banks = banks
        self.inplace = inplace
        self.pending = [True] * len(banks)
        self.started = False
        self.dest = dest
        self.dest_inplace = dest_inplace

    def remaining(self):
        return frozenset(op for op, flag in enumerate(self.pending) if flag)


def queue_element(uop, number):
    if uop.kind in ("gather", "scatter"):
        return Element(uop, number, INDEX, [bank_of(uop.sources[1], number)],
                       [False], None, False)
    banks = [None if r is None else bank_of(r, number) for r in uop.sources]
    inplace = [r == uop.vd for r in uop.sources]
    return Element(uop, number, NORMAL, banks, inplace,
                   bank_of(uop.vd, number), uop.vd in uop.sources)


def source_element(index_element):
    uop = index_element.uop
    number = index_element.number
    index = uop.index_values[number] % 128
    if uop.kind == "gather":
        bank = bank_of(uop.sources[0], index)
        dest = bank_of(uop.vd, number)
    else:
        bank = bank_of(uop.sources[0], number)
        dest = bank_of(uop.vd, index)
    return Element(uop, number, SOURCE, [bank], [False], dest, False)


class Row:
    __slots__ = ("elements", "sequence")

    def __init__(self, elements, sequence):
        self.elements = elements
        self.sequence = sequence


class Address:
    __slots__ = ("index", "source", "landing")

    def __init__(self, index, landing):
        self.index = index
        self.source = None
        self.landing = landing


class Candidate:
    """One entry of a lane's stage-1 register, with its three planned offers."""
    __slots__ = ("element", "operands", "remaining", "expected", "needs_entry",
                 "age", "first", "two_left", "one_left")

    def __init__(self, element, operands, remaining, expected, needs_entry, age):
        self.element = element
        self.operands = operands
        self.remaining = remaining
        self.expected = expected
        self.needs_entry = needs_entry
        self.age = age
        # (operands, completes) for round 1 and for round 2 with two or one
        # ports left
        self.first = ((), False)
        self.two_left = ((), False)
        self.one_left = ((), False)


class Request:
    __slots__ = ("lane", "candidate", "operands", "completes")

    def __init__(self, lane, candidate, operands, completes):
        self.lane = lane
        self.candidate = candidate
        self.operands = operands
        self.completes = completes

    def banks(self):
        x = self.candidate.element
        return {x.banks[op] for op in self.operands if x.banks[op] is not None}


def whole(c):
    return c.element.kind != INDEX and len(c.operands) == len(c.expected)


def plan(listed, slotted, ports, exclude, blocked=frozenset()):
    """Greedy offer set of up to `ports` reads, at most one completing."""
    offers = {}
    banks = set(blocked)
    completing = False
    for j, c in enumerate(listed):
        if ports == 0 or j in exclude:
            continue
        x = c.element
        operands = list(c.operands)
        completes = whole(c) and j in slotted
        if whole(c) and not completes:
            # no write slot: a partial read that leaves an operand, or nothing
            operands = operands[:1] if x.kind == NORMAL and len(operands) == 2 else []
        operands = [op for op in operands if x.banks[op] is None or x.banks[op] not in banks]
        if completes and (completing or len(operands) < len(c.operands) or len(operands) > ports):
            completes = False
            operands = operands[:1] if x.kind == NORMAL and len(c.operands) == 2 else []
        operands = operands[:ports]
        if not operands:
            continue
        offers[j] = (tuple(operands), completes)
        ports -= len(operands)
        completing |= completes
        banks |= {x.banks[op] for op in operands if x.banks[op] is not None}
    return offers


class Dispatch:
    def __init__(self, depth, candidates=CANDIDATES, address_depth=ADDRESS_DEPTH):
        self.depth = depth
        self.candidates = candidates
        self.address_depth = address_depth
        self.rows = []
        self.head_done = False
        self.address = [[] for _ in range(LANES)]
        self.busy = [0] * LANES
        self.release = {}
        self.writes = {}
        self.completions = []
        self.collected = []
        # boundary registers between the two stages
        self.stage_q = [[] for _ in range(LANES)]
        self.asked_q = set()
        self.lane_order = list(range(LANES))
        self.lane_order_next = list(range(LANES))
        self.granted_q = {}

    # stage 1: each lane's candidates for the next cycle, from the state
    # registered at the last edge plus the two bypasses, with write slots
    # given out and the offers of both rounds planned
    def select(self, cycle, group):
        inplace_writes = {b for (b, flag) in self.writes.get(cycle + 2, []) if flag}
        chosen = []
        for lane in range(LANES):
            # the round-1 reads of the pick running now are taken as granted
            offered_now = {id(c.element): set(c.first[0])
                           for c in self.stage_q[lane] if c.first[0]}
            sources = [e.source for e in self.address[lane]
                       if e.source is not None and e.landing < cycle]
            for entry in self.address[lane]:
                if entry.landing == cycle:
                    # built from the read crossbar output in its landing cycle
                    entry.source = source_element(entry.index)
                    sources.append(entry.source)
            found = [(x, 0) for x in sources if any(x.pending)][:ADDRESS_CANDIDATES]
            for row in self.rows:
                x = row.elements[lane]
                if x is not None:
                    found.append((x, 1 + row.sequence))
            if group is not None and group.elements[lane] is not None:
                found.append((group.elements[lane], 1 + group.sequence))

            listed = []
            for x, age in found:
                remaining = x.remaining()
                expected = remaining - offered_now.get(id(x), set())
                if not expected:
                    continue
                usable = [op for op in sorted(expected)
                          if not (x.inplace[op] and x.banks[op] in inplace_writes)]
                operands = tuple(usable[:PORTS])
                if len(operands) == 2 and x.banks[operands[0]] == x.banks[operands[1]] is not None:
                    operands = operands[:1]
                needs_entry = x.kind != INDEX and not x.started
                listed.append(Candidate(x, operands, remaining, expected, needs_entry, age))
                if len(listed) == self.candidates:
                    break
            chosen.append(listed)

        chosen = [[c for c in listed if c.operands] for listed in chosen]

        # write slots of the pick cycle: by candidate position, then lane order
        rank = {lane: n for n, lane in enumerate(self.lane_order)}
        wanted = sorted((j, rank[lane], lane) for lane in range(LANES)
                        for j, c in enumerate(chosen[lane][:SLOT_CANDIDATES])
                        if c.operands and whole(c))
        taken = set()
        slotted = [set() for _ in range(LANES)]
        for j, _, lane in wanted:
            dest = chosen[lane][j].element.dest
            if dest not in taken:
                taken.add(dest)
                slotted[lane].add(j)

        asked = set()
        firsts = []
        for lane in range(LANES):
            listed = chosen[lane]
            first = plan(listed, slotted[lane], PORTS, set())
            firsts.append(first)
            for j, (operands, completes) in first.items():
                listed[j].first = (operands, completes)
                asked |= {listed[j].element.banks[op] for op in operands
                          if listed[j].element.banks[op] is not None}
        # round 2 is planned on the banks that no lane asks for in round 1
        for lane in range(LANES):
            listed = chosen[lane]
            two_left = plan(listed, slotted[lane], 2, set(firsts[lane]), asked)
            one_left = plan(listed, slotted[lane], 1, set(firsts[lane]), asked)
            for j, c in enumerate(listed):
                c.two_left = two_left.get(j, ((), False))
                c.one_left = one_left.get(j, ((), False))
        self.asked_next = asked

        # lane order for the bank pickers, by the age of each lane's first candidate
        self.lane_order_next = sorted(range(LANES), key=lambda lane: (
            chosen[lane][0].age if chosen[lane] else 1 << 30, lane))
        return chosen

    # stage 2: kills and copy limits, round 1 on every bank, round 2 on the
    # banks that round 1 left unasked; no read is ever given back
    def pick(self, cycle):
        rank = {lane: n for n, lane in enumerate(self.lane_order)}
        offers = []
        for lane in range(LANES):
            entries_free = self.depth - self.busy[lane]
            addresses_free = self.address_depth - len(self.address[lane])
            entry_rank = 0
            address_rank = 0
            live = []
            for c in self.stage_q[lane]:
                x = c.element
                killed = self.granted_q.get(id(x), frozenset())
                remaining = c.remaining - killed
                if x.kind == INDEX:
                    address_rank += 1
                    if address_rank > addresses_free:
                        continue
                elif c.needs_entry and not killed:
                    entry_rank += 1
                    if entry_rank > entries_free:
                        continue
                roles = []
                for operands, completes in (c.first, c.two_left, c.one_left):
                    operands = tuple(op for op in operands if op not in killed)
                    covers = x.kind != INDEX and operands and set(operands) == remaining
                    if covers and not completes:
                        operands = ()
                    roles.append((operands, bool(covers)))
                live.append((c, roles))
            offers.append(live)

        def award(requests, blocked):
            winner = {}
            for r in sorted(requests, key=lambda r: rank[r.lane]):
                for b in r.banks():
                    if b not in blocked:
                        winner.setdefault(b, r)
            won = []
            for r in requests:
                x = r.candidate.element
                kept = tuple(op for op in r.operands
                             if x.banks[op] is None or winner.get(x.banks[op]) is r)
                if kept:
                    won.append(Request(r.lane, r.candidate, kept,
                                       r.completes and len(kept) == len(r.operands)))
            return won

        first = [Request(lane, c, roles[0][0], roles[0][1])
                 for lane in range(LANES) for c, roles in offers[lane] if roles[0][0]]
        grants = award(first, set())
        reads = [0] * LANES
        completed = [False] * LANES
        for r in grants:
            reads[r.lane] += len(r.operands)
            completed[r.lane] |= r.completes
        second = []
        for lane in range(LANES):
            if reads[lane] == PORTS:
                continue
            role = 1 if reads[lane] == 0 else 2
            for c, roles in offers[lane]:
                operands, completes = roles[role]
                if operands and not (completes and completed[lane]):
                    second.append(Request(lane, c, operands, completes))
        grants += award(second, self.asked_q)

        # the rules the organisation guarantees
        banks = [b for r in grants for b in r.banks()]
        assert len(banks) == len(set(banks))
        dests = [r.candidate.element.dest for r in grants if r.completes]
        assert len(dests) == len(set(dests))
        for lane in range(LANES):
            assert sum(len(r.operands) for r in grants if r.lane == lane) <= PORTS
            assert sum(r.completes for r in grants if r.lane == lane) <= 1
        return grants

    def apply(self, cycle, grants):
        granted = {}
        for r in grants:
            x = r.candidate.element
            lane = r.lane
            granted[id(x)] = frozenset(r.operands)
            for op in r.operands:
                assert x.pending[op]
                x.pending[op] = False
            if x.kind != INDEX and not x.started:
                x.started = True
                self.busy[lane] += 1
                assert self.busy[lane] <= self.depth
            assert r.completes == (x.kind != INDEX and not any(x.pending))
            if any(x.pending):
                continue
            if x.kind == INDEX:
                self.address[lane].append(Address(x, cycle + READ_LATENCY))
                assert len(self.address[lane]) <= self.address_depth
                continue
            if x.kind == SOURCE:
                self.address[lane] = [e for e in self.address[lane] if e.source is not x]
            release = self.release.setdefault(cycle + 1, [0] * LANES)
            release[lane] += 1
            self.writes.setdefault(cycle + WRITE_DISTANCE, []).append((x.dest, x.dest_inplace))
            self.completions.append(cycle)
            self.collected.append((x.uop, cycle + READ_LATENCY))
            x.uop.unwritten -= 1
            if x.uop.unwritten == 0:
                x.uop.finish = cycle + WRITE_DISTANCE
        return granted

    def row_done(self, row):
        return all(x is None or not any(x.pending) for x in row.elements)


def pick_registers(rng, recent, count):
    used = {r for registers in recent[-(SLOTS - 1):] for r in registers}
    registers = rng.sample([r for r in range(32) if r not in used], count)
    recent.append(registers)
    return registers


def workload(name, count, rng):
    uops = []
    recent = []
    for _ in range(count):
        mask = [e for e in range(128) if rng.random() < 0.5]
        if name == "fp2":
            r = pick_registers(rng, recent, 3)
            uops.append(MicroOp("fp", r[0], [r[1], r[2]], mask))
        elif name == "fma":
            r = pick_registers(rng, recent, 4)
            uops.append(MicroOp("fp", r[0], [r[1], r[2], r[3]], mask))
        else:
            r = pick_registers(rng, recent, 3)
            values = [rng.randrange(128) for _ in range(128)]
            elements = list(range(128)) if name == "gather" else mask
            uops.append(MicroOp("gather", r[0], [r[1], r[2]], elements, values))
    return uops


def run(uops, depth, candidates=CANDIDATES, address_depth=ADDRESS_DEPTH):
    unit = Dispatch(depth, candidates, address_depth)
    in_flight = []
    groups = []
    next_uop = 0
    sequence = 0
    cycle = 0
    while True:
        for lane, n in enumerate(unit.release.pop(cycle, [0] * LANES)):
            unit.busy[lane] -= n

        # issue: a micro-op accepted at the end of this cycle hands its first
        # group over two edges later, then one group a cycle
        in_flight = [u for u in in_flight if u.finish is None or u.finish >= cycle]
        if next_uop < len(uops) and len(in_flight) < SLOTS and len(groups) <= 1:
            uop = uops[next_uop]
            if not any(uop.registers & u.registers for u in in_flight):
                in_flight.append(uop)
                uop.accepted = cycle
                next_uop += 1
                for w in range(0, len(uop.elements), 8):
                    groups.append((uop, uop.elements[w:w + 8], cycle + 2 + w // 8))

        # the group handed over at the end of this cycle
        ready = len(unit.rows) < QUEUE_DEPTH or unit.head_done
        group = None
        if groups and groups[0][2] <= cycle and ready:
            uop, numbers, _ = groups.pop(0)
            elements = [None] * LANES
            for lane, number in enumerate(numbers):
                elements[lane] = queue_element(uop, number)
            group = Row(elements, sequence)
            sequence += 1

        grants = unit.pick(cycle)
        chosen = unit.select(cycle, group)

        # edge at the end of the cycle
        unit.granted_q = unit.apply(cycle, grants)
        unit.stage_q = chosen
        unit.lane_order = unit.lane_order_next
        unit.asked_q = unit.asked_next
        if unit.head_done:
            unit.rows.pop(0)
        if group is not None:
            unit.rows.append(group)
        unit.head_done = bool(unit.rows) and unit.row_done(unit.rows[0])

        cycle += 1
        if (next_uop == len(uops) and not groups and not unit.rows
                and not any(unit.address) and not any(unit.stage_q)):
            break
    return unit


def simulate(name, depth, seed, count, candidates=CANDIDATES, address_depth=ADDRESS_DEPTH):
    rng = random.Random(seed)
    unit = run(workload(name, count, rng), depth, candidates, address_depth)
    done = unit.completions
    low, high = len(done) // 10, len(done) * 9 // 10
    return (high - low) / (done[high] - done[low])


def gather_latency(depth):
    """Edges from acceptance to the first source operand in its collector."""
    uop = MicroOp("gather", 1, [2, 3], list(range(8)), list(range(8)))
    unit = run([uop], depth)
    first = min(edge for (owner, edge) in unit.collected if owner is uop)
    return first - uop.accepted


def main():
    parser = argparse.ArgumentParser(
        description="Listed elements per cycle of the dispatch unit, in steady state.")
    parser.add_argument("--depth", type=int, choices=range(3, 9),
                        help="collector depth (default: 3 to 8)")
    parser.add_argument("--candidates", type=int, default=CANDIDATES,
                        help="stage-1 candidates per lane")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--uops", type=int, default=200,
                        help="micro-ops per run")
    parser.add_argument("--runs", type=int, default=2,
                        help="runs per figure, with seeds from --seed on")
    args = parser.parse_args()

    depths = [args.depth] if args.depth else list(range(3, 9))
    workloads = [
        ("fp2", "two-source FP, 50% masks"),
        ("gather", "gather, dense, random indices"),
        ("gather_listed", "gather, 50% masks, random indices"),
        ("fma", "three-source FMA, 50% masks"),
    ]
    print("%-36s" % "listed elements per cycle" + "".join("  depth %d" % d for d in depths))
    for name, title in workloads:
        figures = []
        for depth in depths:
            runs = [simulate(name, depth, args.seed + n, args.uops, args.candidates)
                    for n in range(args.runs)]
            figures.append(statistics.mean(runs))
        print("%-36s" % title + "".join("  %7.2f" % f for f in figures))
    print("gather, acceptance to first operand in its collector: %d cycles"
          % gather_latency(depths[0]))


if __name__ == "__main__":
    main()
