#!/usr/bin/env python3
"""Where a level's cells go: flip-flops, inverters on their outputs, other
inverters, buffers and ties, and the rest of the logic.

The kit's flip-flops and scan flip-flops have only an inverted output (QN),
so a flop whose value the logic needs true is read through an inverter.
This counts those inverters in a gate-level netlist, and the flops that are
read through nothing else.

    python3 scripts/cell_census.py build/lampang_vec/1_synth.v
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def census(text):
    flops, inverters, drivers, loads = {}, {}, {}, collections.defaultdict(int)
    counts = collections.Counter()
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = dict(CONNECTION.findall(body))
        if not pins:
            sys.exit(f"cell_census: no connections parsed for {name} ({master})")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = master
            else:
                loads[net] += 1
        if "_ASAP7_" not in master:
            counts["macros and blocks"] += 1
        elif master.startswith(("DFF", "SDF")):
            counts["flip-flops"] += 1
            flops[name] = pins.get("QN") or pins.get("Q")
        elif master.startswith("INV"):
            inverters[name] = pins.get("A")
        elif master.startswith(("BUF", "HB", "TIE")):
            counts["buffers and ties"] += 1
        else:
            counts["other logic"] += 1
    if not flops:
        sys.exit("cell_census: no flip-flop found; is this a gate-level netlist of the kit?")
    flop_outputs = {net for net in flops.values() if net}
    read_by_inverter = collections.Counter()
    for name, net in inverters.items():
        if net in flop_outputs:
            counts["inverters on flop outputs"] += 1
            read_by_inverter[net] += 1
        else:
            counts["other inverters"] += 1
    only_inverted = sum(1 for net, n in read_by_inverter.items() if loads[net] == n)
    return counts, only_inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    counts, only_inverted = census(open(args.netlist).read())
    total = sum(counts.values()) - counts["macros and blocks"]
    figures = [
        ("flip_flops", counts["flip-flops"]),
        ("inverters_on_flop_outputs", counts["inverters on flop outputs"]),
        ("other_inverters", counts["other inverters"]),
        ("buffers_and_ties", counts["buffers and ties"]),
        ("other_logic", counts["other logic"]),
        ("macros_and_blocks", counts["macros and blocks"]),
        ("cells", total),
        ("cells_without_buffers_and_ties", total - counts["buffers and ties"]),
        ("flops_read_only_inverted", only_inverted),
    ]
    for name, value in figures:
        print(f"FIGURE {name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
