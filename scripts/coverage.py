#!/usr/bin/env python3
"""Line and branch coverage of the RTL over every bench run, at both levels.

Exits 1 when a level is below the target or when anything fails to run.
"""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["lampang_vec", "vec_part"]

# a behavioural stand-in for the kit's clock gate, latch open while the clock is low
GATE_MODEL = """module ICGx1_ASAP7_75t_R(input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def design(level):
    return json.loads((ROOT / "designs" / (level + ".json")).read_text())


def module_names(files):
    names = set()
    for name in files:
        text = (ROOT / name).read_text()
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return names


def build(out, threads):
    top = design("lampang_vec")
    (out / "gate_model.sv").write_text(GATE_MODEL)
    command = ["verilator", "--binary", "--timing", "--coverage-line", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--top-module", top["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               str(out / "gate_model.sv"), str(ROOT / "models" / "fakeregfile_128x64.sv")]
    command += [str(ROOT / name) for name in top["files"] + top["bench"]["files"]]
    with open(out / "build.log", "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)


def run(out, plusargs):
    name = re.sub(r"[^\w]+", "_", plusargs).strip("_")
    data = out / (name + ".dat")
    data.unlink(missing_ok=True)
    command = [str(out / "obj" / "bench")] + plusargs.split() + [
        "+period_ns=1.0", "+verilator+coverage+file+" + str(data)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    (out / (name + ".log")).write_text(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        # verilator prints its report after the bench's last line
        if "BENCH PASS" not in result.stdout or "BENCH FAIL" in result.stdout:
            raise RuntimeError("bench run %s did not pass, see %s.log" % (plusargs, name))
    if not data.exists():
        raise RuntimeError("bench run %s wrote no coverage data" % plusargs)
    return data


FIELD = re.compile(r"\x01(\w+)\x02([^\x01]*)")


def read_points(paths):
    """Coverage points keyed by place, with counts summed over runs and instances."""
    points = {}
    for path in paths:
        for line in path.read_text().splitlines():
            if not line.startswith("C '"):
                continue
            key, count = line[3:].rsplit("' ", 1)
            fields = dict(FIELD.findall(key))
            if fields.get("t") not in ("line", "branch"):
                continue
            # copies of a module built for other parameters carry a suffix
            page = fields["page"].split("/", 1)[1].split("__", 1)[0]
            source = Path(fields["f"])
            file = str(source.relative_to(ROOT)) if source.is_relative_to(ROOT) else str(source)
            place = (page, file, int(fields["l"]), int(fields["n"]), fields["t"],
                     fields["o"], fields.get("S", fields["l"]))
            points[place] = points.get(place, 0) + int(count)
    return points


def span(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def measure(points, modules):
    line_hits = {}
    branches = {}
    for (module, file, line, column, kind, comment, source), count in points.items():
        if module not in modules:
            continue
        for number in span(source):
            place = (file, number)
            line_hits[place] = line_hits.get(place, 0) + count
        if kind == "branch" or comment == "case":
            branches[(file, line, column, comment)] = count
    return line_hits, branches


def source_line(file, number):
    lines = (ROOT / file).read_text().splitlines() if (ROOT / file).exists() else []
    return lines[number - 1].strip() if 0 < number <= len(lines) else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "tbwork" / "cov"))
    parser.add_argument("--target", type=float, default=90.0, help="percent of lines and of branches")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--data", nargs="*", help="coverage files of earlier runs, in place of a new build")
    arguments = parser.parse_args()
    if not 0 < arguments.target <= 100:
        print("coverage: target %.1f%% cannot be met" % arguments.target)
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        if arguments.data is not None:
            data = [Path(name) for name in arguments.data]
            missing = [str(path) for path in data if not path.exists()]
            if missing or not data:
                raise RuntimeError("no coverage data: %s" % (" ".join(missing) or "none given"))
        else:
            build(out, arguments.threads)
            plusargs = design("lampang_vec")["bench"]["plusargs"]
            with ThreadPoolExecutor(arguments.threads) as pool:
                data = list(pool.map(lambda entry: run(out, entry), plusargs))
        points = read_points(data)
    except (RuntimeError, subprocess.SubprocessError, OSError, ValueError) as error:
        print("coverage: FAIL, %s" % error)
        return 1
    if not points:
        print("coverage: FAIL, the data holds no line or branch points")
        return 1

    partition = module_names(design("vec_part")["files"])
    top = module_names(design("lampang_vec")["files"]) - partition
    status = 0
    report = []
    for level, modules in (("lampang_vec", top), ("vec_part", partition)):
        line_hits, branches = measure(points, modules)
        if not line_hits:
            print("coverage: FAIL, no points for %s" % level)
            return 1
        lines_hit = sum(1 for count in line_hits.values() if count)
        branches_hit = sum(1 for count in branches.values() if count)
        line_pct = 100.0 * lines_hit / len(line_hits)
        branch_pct = 100.0 * branches_hit / len(branches) if branches else 100.0
        verdict = "PASS" if min(line_pct, branch_pct) >= arguments.target else "FAIL"
        if verdict == "FAIL":
            status = 1
        print("%-12s lines %5.1f%% (%d of %d)  branches %5.1f%% (%d of %d)  %s"
              % (level, line_pct, lines_hit, len(line_hits), branch_pct, branches_hit,
                 len(branches), verdict))
        for (file, number), count in sorted(line_hits.items()):
            if not count:
                report.append("%s line %s:%d  %s" % (level, file, number, source_line(file, number)))
        for (file, number, column, comment), count in sorted(branches.items()):
            if not count:
                report.append("%s %s %s:%d:%d  %s" % (level, comment, file, number, column,
                                                     source_line(file, number)))
    (out / "uncovered.txt").write_text("\n".join(report) + "\n")
    print("uncovered points listed in %s" % (out / "uncovered.txt"))
    return status


if __name__ == "__main__":
    sys.exit(main())
