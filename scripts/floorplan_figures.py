#!/usr/bin/env python3
import argparse
import glob
import itertools
import os
import re

from figures import LEVELS, PARTITIONS, CannotRun, need, run, signoff_out

UTILISATION_PCT = 54.0
UTILISATION_TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT_PCT = 35.0
KIT_LEFS = "$FLOW_HOME/platforms/asap7/lef/*.lef"


def read_lefs(paths):
    """{master: (class, width, height)} and {site: (width, height)}, in microns."""
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            box = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                sites[name] = box
            else:
                found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                masters[name] = (found.group(1).split() if found else ["CORE"], *box)
    return masters, sites


def read_def(path, sites):
    text = open(need(path, "a layout")).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = [value / units for value in (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))]
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + (int(count_x) - 1) * int(step_x or 0) / units + width, y + (int(count_y) - 1) * int(step_y or 0) / units + height))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS")
    components = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(1), re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        components.append((name.replace("\\", ""), master, place and (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))))
    return die, rows, components


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def slvt_share(verdict, level, components, masters):
    cells = [master for _, master, _ in components if master in masters and masters[master][0][0] == "CORE"
             and not {"SPACER", "WELLTAP"} & set(masters[master][0])]
    if not cells:
        raise CannotRun(f"the {level} layout holds no standard cell")
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    verdict.figure(f"cells_{level}", len(cells))
    verdict.at_most(f"slvt_{level}_pct", 100 * slvt / len(cells), SLVT_LIMIT_PCT, "%")


def main(verdict, layouts, lefs):
    masters, sites = read_lefs(lefs)
    if not sites:
        raise CannotRun("no LEF gives a SITE")
    part_die, part_rows, part_components = read_def(layouts["vec_part"], sites)
    top_die, _, top_components = read_def(layouts["lampang_vec"], sites)
    if unknown := {master for _, master, _ in part_components + top_components if master not in masters and master != "vec_part"}:
        raise CannotRun(f"no LEF gives the size of {', '.join(sorted(unknown)[:5])}")

    # partition utilisation: cells, taps and macros over the core
    if not part_rows:
        raise CannotRun("the partition layout has no rows")
    core = (min(row[0] for row in part_rows), min(row[1] for row in part_rows), max(row[2] for row in part_rows), max(row[3] for row in part_rows))
    used = sum(masters[master][1] * masters[master][2] for _, master, place in part_components
               if place and masters[master][0][0] in ("CORE", "BLOCK") and "SPACER" not in masters[master][0])
    utilisation = 100 * used / area(core)
    verdict.figure("core_vec_part_um2", area(core))
    verdict.figure("utilisation_vec_part_pct", utilisation)
    if abs(utilisation - UTILISATION_PCT) > UTILISATION_TOLERANCE_PCT:
        verdict.miss(f"utilisation_vec_part_pct {utilisation:.4g}% (target {UTILISATION_PCT:g} +- {UTILISATION_TOLERANCE_PCT:g}%)")

    # channels between the partitions at the top
    width, height = part_die[2] - part_die[0], part_die[3] - part_die[1]
    boxes = {}
    for name, master, place in top_components:
        if master == "vec_part":
            if not place:
                raise CannotRun(f"{name} is not placed")
            if place[2] not in ("N", "S", "FN", "FS"):
                raise CannotRun(f"{name} is turned ({place[2]}); the partition is placed as R0 or MY")
            boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
    if sorted(boxes) != sorted(PARTITIONS):
        raise CannotRun(f"the top places {', '.join(sorted(boxes)) or 'no partition'}, not {', '.join(PARTITIONS)}")
    columns = 0
    for (one, a), (other, b) in itertools.combinations(sorted(boxes.items()), 2):
        if min(a[2], b[2]) - max(a[0], b[0]) > 0:
            columns += 1
            gap = max(a[1], b[1]) - min(a[3], b[3])
            verdict.at_most(f"channel_{one[7:]}_{other[7:]}_um", gap, CHANNEL_LIMIT_UM, " um")
        elif min(a[3], b[3]) - max(a[1], b[1]) > 0:
            verdict.figure(f"spine_{one[7:]}_{other[7:]}_um", max(a[0], b[0]) - min(a[2], b[2]))
    if columns != 2:
        verdict.miss(f"{columns} pairs of partitions share a column, where the floorplan has two")

    # threshold flavour mix
    slvt_share(verdict, "vec_part", part_components, masters)
    slvt_share(verdict, "lampang_vec", top_components, masters)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Partition utilisation, channels between partitions, and SLVT share of each level.")
    for level in LEVELS:
        parser.add_argument(f"--{level}", metavar="DEF", default=signoff_out(level) / "layout" / "final.def", help=f"layout of {level}")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, for macros of the project's own")
    arguments = vars(parser.parse_args())
    lefs = sorted(glob.glob(os.path.expandvars(KIT_LEFS))) + arguments["lef"]
    run("floorplan_figures", lambda verdict: main(verdict, {level: arguments[level] for level in LEVELS}, lefs))
