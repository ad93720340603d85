#!/usr/bin/env python3

import argparse
import random
import statistics

import perf_model as pm
from perf_model import INDEX, LANES, NORMAL, Offer

WINDOW = 4


class RankedDispatch(pm.Dispatch):
    def __init__(self, depth, address_depth, alternates, pairs, last_reads):
        super().__init__(depth, address_depth)
        self.alternates = alternates
        self.pairs = pairs
        self.last_reads = last_reads
        self.cycles = 0
        self.left = 0

    def further(self, cycle, lane, x_offer, y_offer):
        """Rank-1 offers of one lane, oldest first: (element, operands)."""
        blocked = {b for (b, flag) in self.writes.get(cycle + 1, []) if flag}
        used = {o.element for o in (x_offer, y_offer) if o is not None}
        offers = []
        for entry in self.address[lane]:
            source = entry.source
            if entry.landing < cycle and any(source.pending) and source not in used:
                offers.append((source, (0,)))
        cells = [row.elements[lane] for row in self.rows
                 if row.elements[lane] is not None and any(row.elements[lane].pending)]
        for cell in cells[:WINDOW]:
            if cell in used:
                continue
            remaining = cell.remaining()
            usable = [op for op in remaining
                      if not (cell.inplace[op] and cell.banks[op] in blocked)]
            if not usable:
                continue
            if cell.kind == NORMAL and len(remaining) == 1 and not self.last_reads:
                continue
            if (self.pairs and cell.kind == NORMAL and len(usable) == 2
                    and len(remaining) == 2
                    and cell.banks[usable[0]] != cell.banks[usable[1]]):
                offers.append((cell, tuple(usable)))
            else:
                offers.append((cell, (usable[0],)))
        return offers[:self.alternates]

    def pick(self, cycle, store_banks=frozenset(), load_banks=frozenset()):
        lanes = []
        for lane in range(LANES):
            x_offer, y_offer, age = self.offers(cycle, lane)
            ranked = [(o.element, o.operands) for o in (x_offer, y_offer) if o is not None]
            lanes.append((age, lane, ranked, self.further(cycle, lane, x_offer, y_offer)))
        lanes.sort(key=lambda item: (item[0], item[1]))

        # A bank won by a further read that its lane then leaves stays idle,
        # since every bank decides at once.
        bank_owner = {b: None for b in store_banks}
        slot_owner = {b: None for b in load_banks}
        for rank in (2, 3):
            for item in lanes:
                for element, operands in item[rank]:
                    for op in operands:
                        bank = element.banks[op]
                        if bank is not None and bank not in bank_owner:
                            bank_owner[bank] = (element, op)
                    if element.kind != INDEX and len(operands) == len(element.remaining()):
                        slot_owner.setdefault(element.dest, element)

        grants = []
        for _, lane, ranked, further in lanes:
            ports = pm.PORTS
            completed = False
            free_entries = self.depth - self.busy[lane]
            free_addresses = self.address_depth - len(self.address[lane])
            for element, operands in ranked + further:
                if ports == 0:
                    break
                won = [op for op in operands if element.banks[op] is None
                       or bank_owner.get(element.banks[op]) == (element, op)][:ports]
                if not won:
                    continue
                completes = element.kind != INDEX and len(won) == len(element.remaining())
                if completes and (completed or slot_owner.get(element.dest) is not element):
                    won = won[:-1]
                    completes = False
                    if not won:
                        continue
                if element.kind == INDEX:
                    if free_addresses < 1:
                        continue
                    free_addresses -= 1
                elif not element.started:
                    if free_entries < 1:
                        continue
                    free_entries -= 1
                grants.append(Offer(lane, element, tuple(won), completes))
                ports -= len(won)
                completed |= completes

        banks = [g.element.banks[op] for g in grants for op in g.operands
                 if g.element.banks[op] is not None]
        assert len(banks) == len(set(banks))
        self.cycles += 1
        self.left += sum(1 for owner in bank_owner.values() if owner is not None) - len(banks)
        dests = [g.element.dest for g in grants if g.completes]
        assert len(dests) == len(set(dests))
        for lane in range(LANES):
            assert sum(len(g.operands) for g in grants if g.lane == lane) <= pm.PORTS
            assert sum(g.completes for g in grants if g.lane == lane) <= 1
        return grants


def figure(name, setting, depth, seed, count, runs):
    alternates, pairs, last_reads, address_depth, ports = setting
    rates = []
    idle = []
    built = pm.PORTS
    pm.PORTS = ports
    try:
        for n in range(runs):
            rng = random.Random(seed + n)
            unit = RankedDispatch(depth, address_depth, alternates, pairs, last_reads)
            pm.run_unit(unit, pm.workload(name, count, rng))
            done = unit.completions
            low, high = len(done) // 10, len(done) * 9 // 10
            rates.append((high - low) / (done[high] - done[low]))
            idle.append(unit.left / unit.cycles)
    finally:
        pm.PORTS = built
    return statistics.mean(rates), statistics.mean(idle)


def main():
    parser = argparse.ArgumentParser(
        description="Listed elements per cycle with ranked further offers (a modelled organisation).")
    parser.add_argument("--depth", type=int, default=8, choices=range(3, 9))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--uops", type=int, default=200)
    parser.add_argument("--runs", type=int, default=2)
    args = parser.parse_args()

    # further offers, both reads of a cell as one offer, a cell's last read
    # offered, address-unit entries, operand ports a lane
    settings = [
        (0, False, True, 4, 2),
        (1, False, True, 4, 2),
        (2, False, True, 4, 2),
        (2, False, False, 4, 2),
        (2, False, True, 8, 2),
        (2, False, False, 8, 2),
        (4, False, True, 8, 2),
        (4, True, True, 8, 2),
        (6, False, True, 8, 2),
        (4, False, True, 8, 3),
    ]
    print("further  pairs  last reads  address  ports  two-source  idle banks  gather  idle banks")
    for setting in settings:
        alternates, pairs, last_reads, address_depth, ports = setting
        two_source = figure("fp2", setting, args.depth, args.seed, args.uops, args.runs)
        gather = figure("gather", setting, args.depth, args.seed, args.uops, args.runs)
        print("%7d  %5s  %10s  %7d  %5d  %10.2f  %10.2f  %6.2f  %10.2f"
              % (alternates, "yes" if pairs else "no", "yes" if last_reads else "no",
                 address_depth, ports, *two_source, *gather))


if __name__ == "__main__":
    main()
