#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

SCAN_OUTPUTS = "scan_out"


def liberty_files():
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(glob.glob(f"{library}/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))
        files.append(f"{library}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    files.append(f"{library}/fakeregfile_128x64.lib")
    return files


def without_port(text, port):
    # The netlist keeps the net but loses the port, as the reference does.
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{port}\s*;)", r"\1wire\2", text, count=1, flags=re.M)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--stages")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", default="build/eq")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    with open(f"designs/{args.level}.json") as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    sources = [os.path.abspath(name) for name in design["files"]]

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, args.level)
    os.makedirs(inputs, exist_ok=True)
    libraries = liberty_files()

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads), "-o", reference,
               "--findings", reference + ".found", "--remove-port", SCAN_OUTPUTS]
    for library in libraries:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    subprocess.run(command + sources, check=True)

    with open(args.netlist) as handle:
        netlist = without_port(handle.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    boxes = f"{args.level}/ref.v.boxes"
    job = [
        f"input_paths:",
        f"  - ['{args.level}/ref.v', '{boxes}']",
        f"  - ['{args.level}/net.v', '{boxes}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        # Two asynchronous clocks: their crossings are judged by sign-off, not here.
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.level}/report.json'",
        f"log_file: '{args.level}/eqcheck.log'",
    ]
    if args.stages:
        stages = os.path.join(inputs, "stages")
        subprocess.run(["rm", "-rf", stages], check=True)
        subprocess.run(["cp", "-r", os.path.realpath(args.stages), stages], check=True)
        job.append(f"hints: ['{args.level}/stages']")
    with open(os.path.join(work, f"{args.level}.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", f"{args.level}.yaml"], cwd=work)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
