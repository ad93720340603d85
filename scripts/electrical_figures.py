#!/usr/bin/env python3
import argparse
import re

from figures import LEVELS, CannotRun, report, run

IR_LIMIT_PCT = 3.0
SKEW_LIMIT_PS = 30.0


def rail_drops(data):
    drops = {}
    for item in data["checks"].get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item["text"])
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    return drops


def main(verdict, folders):
    reports = {level: report(level, folders.get(level)) for level in LEVELS}

    # static drop, partition and top added
    total = 0.0
    for level, data in reports.items():
        if "ir_drop_pct" not in data["figures"]:
            raise CannotRun(f"the {level} run gives no ir_drop_pct (ir: {data['checks'].get('ir', {}).get('status', 'not run')})")
        verdict.figure(f"ir_drop_{level}_pct", data["figures"]["ir_drop_pct"])
        total += data["figures"]["ir_drop_pct"]
    rails = [rail_drops(data) for data in reports.values()]
    for rail in sorted(set(rails[0]) & set(rails[1])):
        verdict.figure(f"ir_drop_{rail}_pct", rails[0][rail] + rails[1][rail])
    verdict.at_most("ir_drop_pct", total, IR_LIMIT_PCT, "%")

    # clock tree of each level
    for level, data in reports.items():
        for name in ("clock_skew_ns", "clock_latency_ns"):
            if name not in data["figures"]:
                raise CannotRun(f"the {level} run gives no {name}")
        verdict.figure(f"clock_latency_{level}_ps", 1000 * data["figures"]["clock_latency_ns"])
        verdict.at_most(f"clock_skew_{level}_ps", 1000 * data["figures"]["clock_skew_ns"], SKEW_LIMIT_PS, " ps")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Static drop of both levels together, and each level's clock skew and insertion delay.")
    for level in LEVELS:
        parser.add_argument(f"--{level}", metavar="FOLDER", help=f"sign-off output of {level} (build/signoff/{level})")
    arguments = vars(parser.parse_args())
    run("electrical_figures", lambda verdict: main(verdict, {level: arguments[level] for level in LEVELS if arguments[level]}))
