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
        return [op for op, flag in enumerate(self.pending) if flag]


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
    __slots__ = ("source", "landing")

    def __init__(self, index, landing):
        self.source = source_element(index)
        self.landing = landing


class Offer:
    """Reads that one lane offers from one element in one cycle."""
    __slots__ = ("lane", "element", "operands", "completes")

    def __init__(self, lane, element, operands, completes):
        self.lane = lane
        self.element = element
        self.operands = operands
        self.completes = completes


class Dispatch:
    def __init__(self, depth, address_depth=ADDRESS_DEPTH):
        self.depth = depth
        self.address_depth = address_depth
        self.rows = []
        self.head_done = False
        self.address = [[] for _ in range(LANES)]
        self.busy = [0] * LANES
        self.release = {}
        self.writes = {}
        self.completions = []
        self.collected = []

    # offers of one lane from the registered state: X is the address-unit
    # head or the oldest cell, Y the next cell's first read while X is single
    def offers(self, cycle, lane):
        blocked = {b for (b, flag) in self.writes.get(cycle + 1, []) if flag}
        free_entries = self.depth - self.busy[lane]
        free_addresses = self.address_depth - len(self.address[lane])
        cells = [(row.elements[lane], row.sequence) for row in self.rows
                 if row.elements[lane] is not None and any(row.elements[lane].pending)]
        heads = [a.source for a in self.address[lane]
                 if a.landing < cycle and any(a.source.pending)]

        def usable(x, op):
            return not (x.inplace[op] and x.banks[op] in blocked)

        x_offer = None
        x_entry = False
        x_index = False
        if heads:
            x = heads[0]
            age = -1
            if free_entries >= 1:
                x_offer = Offer(lane, x, (0,), True)
                x_entry = True
            later = cells
        elif cells:
            x, age = cells[0]
            later = cells[1:]
            remaining = x.remaining()
            operands = [op for op in remaining[:PORTS] if usable(x, op)]
            if (len(operands) == 2 and x.banks[operands[0]] is not None
                    and x.banks[operands[0]] == x.banks[operands[1]]):
                operands = operands[:1]
            needs_entry = x.kind == NORMAL and not x.started
            allowed = (free_addresses >= 1) if x.kind == INDEX else (not needs_entry or free_entries >= 1)
            if operands and allowed:
                x_offer = Offer(lane, x, tuple(operands),
                                x.kind == NORMAL and len(operands) == len(remaining))
                x_entry = needs_entry
                x_index = x.kind == INDEX
        else:
            return None, None, 1 << 30

        y_offer = None
        if later and (x_offer is None or len(x_offer.operands) == 1):
            y, _ = later[0]
            remaining = y.remaining()
            op = remaining[0]
            completes = y.kind == NORMAL and len(remaining) == 1
            if y.kind == INDEX:
                allowed = free_addresses >= 1 + x_index
            elif not y.started:
                allowed = free_entries >= 1 + x_entry
            else:
                allowed = True
            if not completes and allowed and usable(y, op):
                y_offer = Offer(lane, y, (op,), False)
        return x_offer, y_offer, age

    # one flat pick: banks and write slots to the oldest lane, X before Y
    def pick(self, cycle, store_banks=frozenset(), load_banks=frozenset()):
        lanes = []
        for lane in range(LANES):
            x_offer, y_offer, age = self.offers(cycle, lane)
            lanes.append((age, lane, x_offer, y_offer))
        lanes.sort(key=lambda item: (item[0], item[1]))

        bank_owner = {b: None for b in store_banks}
        slot_owner = {b: None for b in load_banks}
        for _, _, x_offer, y_offer in lanes:
            for offer in (x_offer, y_offer):
                if offer is None:
                    continue
                x = offer.element
                for op in offer.operands:
                    b = x.banks[op]
                    if b is not None and b not in bank_owner:
                        bank_owner[b] = (offer, op)
            if x_offer is not None and x_offer.completes:
                slot_owner.setdefault(x_offer.element.dest, x_offer)

        grants = []
        for _, lane, x_offer, y_offer in lanes:
            for offer in (x_offer, y_offer):
                if offer is None:
                    continue
                x = offer.element
                won = [op for op in offer.operands
                       if x.banks[op] is None or bank_owner.get(x.banks[op]) == (offer, op)]
                completes = False
                if offer.completes and len(won) == len(offer.operands):
                    if slot_owner.get(x.dest) is offer:
                        completes = True
                    else:
                        # keep one operand for later
                        won = won[:-1]
                if won:
                    grants.append(Offer(lane, x, tuple(won), completes))

        banks = [x.banks[op] for r in grants for x in [r.element]
                 for op in r.operands if x.banks[op] is not None]
        assert len(banks) == len(set(banks))
        dests = [r.element.dest for r in grants if r.completes]
        assert len(dests) == len(set(dests))
        for lane in range(LANES):
            assert sum(len(r.operands) for r in grants if r.lane == lane) <= PORTS
            assert sum(r.completes for r in grants if r.lane == lane) <= 1
        return grants

    def apply(self, cycle, grants):
        for r in grants:
            x = r.element
            lane = r.lane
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
                self.address[lane] = [a for a in self.address[lane] if a.source is not x]
            release = self.release.setdefault(cycle + 1, [0] * LANES)
            release[lane] += 1
            self.writes.setdefault(cycle + WRITE_DISTANCE, []).append((x.dest, x.dest_inplace))
            self.completions.append(cycle)
            self.collected.append((x.uop, cycle + READ_LATENCY))
            x.uop.unwritten -= 1
            if x.uop.unwritten == 0:
                x.uop.finish = cycle + WRITE_DISTANCE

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


def run(uops, depth, address_depth=ADDRESS_DEPTH):
    return run_unit(Dispatch(depth, address_depth), uops)


def run_unit(unit, uops):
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

        # the group handed over at the end of this cycle, seen in the next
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

        # edge at the end of the cycle
        unit.apply(cycle, grants)
        if unit.head_done:
            unit.rows.pop(0)
        if group is not None:
            unit.rows.append(group)
        unit.head_done = bool(unit.rows) and unit.row_done(unit.rows[0])

        cycle += 1
        if next_uop == len(uops) and not groups and not unit.rows and not any(unit.address):
            break
    return unit


def simulate(name, depth, seed, count, address_depth=ADDRESS_DEPTH):
    rng = random.Random(seed)
    unit = run(workload(name, count, rng), depth, address_depth)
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
            runs = [simulate(name, depth, args.seed + n, args.uops)
                    for n in range(args.runs)]
            figures.append(statistics.mean(runs))
        print("%-36s" % title + "".join("  %7.2f" % f for f in figures))
    print("gather, acceptance to first operand in its collector: %d cycles"
          % gather_latency(depths[0]))


if __name__ == "__main__":
    main()
