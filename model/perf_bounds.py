#!/usr/bin/env python3
import argparse
import random
import statistics

import perf_model as pm
from perf_model import ADDRESS_DEPTH, INDEX, LANES, NORMAL, PORTS, SOURCE, Offer

WINDOW = 4


class Choice:
    """Collector, address-unit and completion room of one lane in one cycle."""

    def __init__(self, unit, lane):
        self.entries = unit.depth - unit.busy[lane]
        self.addresses = unit.address_depth - len(unit.address[lane])
        self.ports = PORTS
        self.completing = None
        self.reads = {}

    def admits(self, x, op, banks_taken=()):
        bank = x.banks[op]
        taken = self.reads.get(id(x), (x, []))[1]
        if op in taken or self.ports == 0:
            return False
        if bank is not None and bank in banks_taken:
            return False
        first = not taken
        if first and (x.kind == SOURCE or (x.kind == NORMAL and not x.started)) and self.entries < 1:
            return False
        if x.kind == INDEX and self.addresses < 1:
            return False
        if self.completes(x, op) and self.completing not in (None, x):
            return False
        return True

    def completes(self, x, op):
        taken = self.reads.get(id(x), (x, []))[1]
        return x.kind != INDEX and len(x.remaining()) == len(taken) + 1

    def take(self, x, op):
        first = id(x) not in self.reads
        if first and (x.kind == SOURCE or (x.kind == NORMAL and not x.started)):
            self.entries -= 1
        if x.kind == INDEX:
            self.addresses -= 1
        if self.completes(x, op):
            self.completing = x
        self.reads.setdefault(id(x), (x, []))[1].append(op)
        self.ports -= 1


class BoundDispatch(pm.Dispatch):
    def __init__(self, depth, organisation, further=0):
        super().__init__(depth, ADDRESS_DEPTH)
        self.organisation = organisation
        self.further = further

    # reads a lane can offer, oldest first: landed address-unit entries, then
    # the reads of its oldest cells
    def candidates(self, cycle, lane):
        blocked = {b for (b, flag) in self.writes.get(cycle + 1, []) if flag}
        heads = [(a.source, -1) for a in self.address[lane]
                 if a.landing < cycle and any(a.source.pending)]
        cells = [(row.elements[lane], row.sequence) for row in self.rows
                 if row.elements[lane] is not None and any(row.elements[lane].pending)]
        reads = []
        for x, age in heads + cells[:WINDOW]:
            for op in x.remaining():
                if not (x.inplace[op] and x.banks[op] in blocked):
                    reads.append((x, op, age))
        return reads

    def pick(self, cycle, store_banks=frozenset(), load_banks=frozenset()):
        if self.organisation == "serial":
            return self.serial(cycle, 1)
        if self.organisation == "serial-split":
            return self.serial(cycle, 2)
        return self.parallel(cycle)

    # one round: every bank to the oldest of the lanes' two offered reads;
    # banks that no offered read asks for go to the oldest further read, which
    # its lane takes only with a port left
    def parallel(self, cycle):
        offered, further, choices = [], [], []
        for lane in range(LANES):
            choice = Choice(self, lane)
            own_banks = set()
            spare = []
            for x, op, age in self.candidates(cycle, lane):
                bank = x.banks[op]
                if choice.ports > 0:
                    if choice.admits(x, op, own_banks):
                        choice.take(x, op)
                        own_banks.add(bank)
                        offered.append((x, op, (age, lane)))
                    continue
                if len(spare) >= self.further or bank is None or id(x) in choice.reads:
                    continue
                if any(c is x for c, _, _ in spare):
                    continue
                if x.kind == SOURCE or (x.kind == NORMAL and len(x.remaining()) == 1):
                    continue
                room = choice.entries - sum(1 for c, _, _ in spare if c.kind == NORMAL and not c.started)
                address_room = choice.addresses - sum(1 for c, _, _ in spare if c.kind == INDEX)
                if x.kind == NORMAL and not x.started and room < 1:
                    continue
                if x.kind == INDEX and address_room < 1:
                    continue
                spare.append((x, op, (age, lane)))
            further.extend(spare)
            choices.append(choice)

        owner = {}
        for x, op, rank in sorted(offered, key=lambda item: item[2]):
            if x.banks[op] is not None:
                owner.setdefault(x.banks[op], (x, op))
        slot = {}
        for x, op, rank in sorted(offered, key=lambda item: item[2]):
            if choices[rank[1]].completing is x:
                slot.setdefault(x.dest, x)
        spare_owner = {}
        for x, op, rank in sorted(further, key=lambda item: item[2]):
            if x.banks[op] not in owner:
                spare_owner.setdefault(x.banks[op], (x, op))

        grants = []
        for lane in range(LANES):
            won = {}
            for x, op, rank in offered:
                if rank[1] == lane and (x.banks[op] is None or owner.get(x.banks[op]) == (x, op)):
                    won.setdefault(id(x), (x, []))[1].append(op)
            used = 0
            for x, ops in won.values():
                completes = x.kind != INDEX and len(ops) == len(x.remaining())
                if completes and slot.get(x.dest) is not x:
                    ops = ops[:-1]
                    completes = False
                if ops:
                    grants.append(Offer(lane, x, tuple(ops), completes))
                    used += len(ops)
            for x, op, rank in further:
                if rank[1] == lane and spare_owner.get(x.banks[op]) == (x, op) and used < PORTS:
                    grants.append(Offer(lane, x, (op,), False))
                    used += 1
        return grants

    # a bound, not an organisation: lanes by age take their reads one lane
    # after another, in one pass or in two (one read a lane in the first)
    def serial(self, cycle, passes):
        candidates = [self.candidates(cycle, lane) for lane in range(LANES)]
        order = sorted(range(LANES), key=lambda lane: (min([c[2] for c in candidates[lane]] or [1 << 30]), lane))
        choices = [Choice(self, lane) for lane in range(LANES)]
        banks, slots = set(), set()
        for number in range(passes):
            limit = 1 if passes == 2 and number == 0 else PORTS
            for lane in order:
                choice = choices[lane]
                taken = 0
                for x, op, age in candidates[lane]:
                    if taken == limit:
                        break
                    if not choice.admits(x, op, banks):
                        continue
                    if choice.completes(x, op) and x.dest in slots:
                        continue
                    if choice.completes(x, op):
                        slots.add(x.dest)
                    if x.banks[op] is not None:
                        banks.add(x.banks[op])
                    choice.take(x, op)
                    taken += 1
        grants = []
        for lane, choice in enumerate(choices):
            for x, ops in choice.reads.values():
                grants.append(Offer(lane, x, tuple(ops), x.kind != INDEX and len(ops) == len(x.remaining())))
        return grants


def simulate(name, depth, seed, count, organisation, further):
    rng = random.Random(seed)
    unit = pm.run_unit(BoundDispatch(depth, organisation, further), pm.workload(name, count, rng))
    done = unit.completions
    low, high = len(done) // 10, len(done) * 9 // 10
    return (high - low) / (done[high] - done[low])


def main():
    parser = argparse.ArgumentParser(
        description="Listed elements per cycle of other dispatch organisations and of a serial bound.")
    parser.add_argument("--uops", type=int, default=200)
    parser.add_argument("--runs", type=int, default=2)
    args = parser.parse_args()
    rows = [
        ("two reads from the window", "parallel", 0),
        ("two reads, two further reads", "parallel", 2),
        ("two reads, four further reads", "parallel", 4),
        ("serial bound, one pass", "serial", 0),
        ("serial bound, two passes", "serial-split", 0),
    ]
    print("%-32s %21s %21s" % ("organisation", "two-source d3 / d4", "gather d3 / d4"))
    for title, organisation, further in rows:
        figures = []
        for name in ("fp2", "gather"):
            for depth in (3, 4):
                runs = [simulate(name, depth, 1 + n, args.uops, organisation, further) for n in range(args.runs)]
                figures.append(statistics.mean(runs))
        print("%-32s %10.2f / %4.2f %10.2f / %4.2f" % (title, *figures))


if __name__ == "__main__":
    main()
