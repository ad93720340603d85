#!/usr/bin/env python3
import argparse
import random
import statistics

LANES = 8
BANKS = 16
QUEUE_DEPTH = 8
WINDOW = 4
SLOTS = 8
WRITE_DISTANCE = 10
READ_LATENCY = 3
ADDRESS_DEPTH = 4
ADDRESS_REQUESTS = 2
ROUNDS = 3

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


def queue_element(uop, number):
    if uop.kind in ("gather", "scatter"):
        return Element(uop, number, INDEX, [bank_of(uop.sources[1], number)],
                       [False], None, False)
    inplace_op = uop.vd in uop.sources
    banks = [None if r is None else bank_of(r, number) for r in uop.sources]
    inplace = [r == uop.vd for r in uop.sources]
    return Element(uop, number, NORMAL, banks, inplace,
                   bank_of(uop.vd, number), inplace_op)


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
    __slots__ = ("elements",)

    def __init__(self, elements):
        self.elements = elements


class Dispatch:
    def __init__(self, depth):
        self.depth = depth
        self.rows = []
        self.head_done = False
        self.address = [[] for _ in range(LANES)]
        self.busy = [0] * LANES
        self.release = {}
        self.writes = {}
        self.completions = []

    # candidates of a lane in priority order, with their global key
    def candidates(self, lane, cycle):
        found = []
        landed = [x for (ready, x) in self.address[lane] if ready <= cycle]
        for position, x in enumerate(landed[:ADDRESS_REQUESTS]):
            found.append(((0, position, lane), x))
        taken = 0
        for index, row in enumerate(self.rows):
            x = row.elements[lane]
            if x is None or not any(x.pending):
                continue
            if taken == WINDOW:
                break
            found.append(((1, index, lane), x))
            taken += 1
        return found

    def arbitrate(self, cycle):
        inplace_writes = {b for (b, flag) in self.writes.get(cycle + 1, []) if flag}
        lanes = [self.candidates(lane, cycle) for lane in range(LANES)]

        # static eligibility
        allowed = []
        for lane in range(LANES):
            free_entries = self.depth - self.busy[lane]
            free_address = ADDRESS_DEPTH - len(self.address[lane])
            entry_rank = 0
            index_rank = 0
            flags = []
            for key, x in lanes[lane]:
                if x.kind == INDEX:
                    flags.append(index_rank < free_address)
                    index_rank += 1
                elif x.started:
                    flags.append(True)
                else:
                    flags.append(entry_rank < free_entries)
                    entry_rank += 1
            allowed.append(flags)

        def usable(x, op, busy_banks):
            b = x.banks[op]
            if b is None:
                return True
            if x.inplace[op] and b in inplace_writes:
                return False
            return b not in busy_banks

        ports = [2] * LANES
        completed = [False] * LANES
        busy_banks = set()
        used_writes = set()
        granted = [[[] for _ in lanes[lane]] for lane in range(LANES)]

        for _ in range(ROUNDS):
            # each lane offers no more reads than it has ports left
            nominated = []
            candidate = {}
            for lane in range(LANES):
                budget = ports[lane]
                for k, (key, x) in enumerate(lanes[lane]):
                    if budget == 0:
                        break
                    if not allowed[lane][k]:
                        continue
                    remaining = [op for op in range(len(x.banks))
                                 if x.pending[op] and op not in granted[lane][k]]
                    if not remaining:
                        continue
                    free = [op for op in remaining if usable(x, op, busy_banks)]
                    if x.kind == INDEX:
                        offer = free[:budget]
                    elif (not completed[lane] and len(remaining) <= budget
                          and len(free) == len(remaining)
                          and x.dest not in used_writes):
                        candidate[(lane, k)] = key
                        offer = free
                    else:
                        offer = free[:min(budget, len(remaining) - 1)]
                    budget -= len(offer)
                    for op in offer:
                        nominated.append(((key, op), lane, k, op))

            # write slot pick among completion candidates
            write_won = set()
            claimed = set()
            for key, lane, k in sorted((key, lane, k) for (lane, k), key in candidate.items()):
                dest = lanes[lane][k][1].dest
                if dest not in claimed:
                    claimed.add(dest)
                    write_won.add((lane, k))

            # bank pick by age
            best = {}
            won = [[[] for _ in lanes[lane]] for lane in range(LANES)]
            for order, lane, k, op in nominated:
                b = lanes[lane][k][1].banks[op]
                if b is None:
                    won[lane][k].append(op)
                elif b not in best or order < best[b][0]:
                    best[b] = (order, lane, k, op)
            for order, lane, k, op in best.values():
                won[lane][k].append(op)

            # lane accept: every won read is taken, but a completion needs
            # the write slot and is the lane's only one
            for lane in range(LANES):
                for k, (key, x) in enumerate(lanes[lane]):
                    ops = sorted(won[lane][k])
                    if not ops:
                        continue
                    remaining = [op for op in range(len(x.banks))
                                 if x.pending[op] and op not in granted[lane][k]]
                    if x.kind == INDEX or len(ops) < len(remaining):
                        take = ops
                    elif (lane, k) in write_won and not completed[lane]:
                        take = ops
                        completed[lane] = True
                        used_writes.add(x.dest)
                    else:
                        take = ops[:-1]
                    for op in take:
                        granted[lane][k].append(op)
                        ports[lane] -= 1
                        if x.banks[op] is not None:
                            busy_banks.add(x.banks[op])
        return lanes, granted

    def apply(self, cycle, lanes, granted):
        for lane in range(LANES):
            for k, (key, x) in enumerate(lanes[lane]):
                ops = granted[lane][k]
                if not ops:
                    continue
                for op in ops:
                    x.pending[op] = False
                if x.kind != INDEX and not x.started:
                    x.started = True
                    self.busy[lane] += 1
                if any(x.pending):
                    continue
                if x.kind == INDEX:
                    self.address[lane].append((cycle + READ_LATENCY + 1, source_element(x)))
                    continue
                if x.kind == SOURCE:
                    self.address[lane] = [(r, y) for (r, y) in self.address[lane] if y is not x]
                release = self.release.setdefault(cycle + 1, [0] * LANES)
                release[lane] += 1
                self.writes.setdefault(cycle + WRITE_DISTANCE, []).append((x.dest, x.dest_inplace))
                self.completions.append(cycle)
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


def simulate(name, depth, seed, count):
    rng = random.Random(seed)
    uops = workload(name, count, rng)
    unit = Dispatch(depth)
    in_flight = []
    groups = []
    next_uop = 0
    cycle = 0
    while True:
        for lane, n in enumerate(unit.release.pop(cycle, [0] * LANES)):
            unit.busy[lane] -= n

        # issue: one micro-op a cycle, its groups from the next cycle
        in_flight = [u for u in in_flight if u.finish is None or u.finish >= cycle]
        if next_uop < len(uops) and len(in_flight) < SLOTS and len(groups) <= 1:
            uop = uops[next_uop]
            if not any(uop.registers & u.registers for u in in_flight):
                in_flight.append(uop)
                next_uop += 1
                for w in range(0, len(uop.elements), 8):
                    groups.append((uop, uop.elements[w:w + 8], cycle + 1))

        ready = len(unit.rows) < QUEUE_DEPTH or unit.head_done
        retire = unit.head_done
        lanes, granted = unit.arbitrate(cycle)
        unit.apply(cycle, lanes, granted)

        if retire:
            unit.rows.pop(0)
        if groups and groups[0][2] <= cycle and ready:
            uop, numbers, _ = groups.pop(0)
            elements = [None] * LANES
            for lane, number in enumerate(numbers):
                elements[lane] = queue_element(uop, number)
            unit.rows.append(Row(elements))
        unit.head_done = bool(unit.rows) and unit.row_done(unit.rows[0])

        cycle += 1
        if (next_uop == len(uops) and not groups and not unit.rows
                and not any(unit.address)):
            break

    done = unit.completions
    low, high = len(done) // 10, len(done) * 9 // 10
    return (high - low) / (done[high] - done[low])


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
            runs = [simulate(name, depth, args.seed + n, args.uops) for n in range(args.runs)]
            figures.append(statistics.mean(runs))
        print("%-36s" % title + "".join("  %7.2f" % f for f in figures))


if __name__ == "__main__":
    main()
