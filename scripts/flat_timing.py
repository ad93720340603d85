#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import pathlib
import re
import subprocess

from figures import LEVELS, PARTITIONS, ROOT, CannotRun, configuration, need, run, signoff_out

CORNERS = {"SS": "slow", "FF": "fast"}
KIT = "$FLOW_HOME/platforms/asap7/lib/NLDM"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def cell_libraries(corner, netlists):
    text = " ".join(pathlib.Path(netlist).read_text() for netlist in netlists)
    flavours = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", text)))
    found = []
    for flavour in flavours:
        for group in CELL_GROUPS:
            matches = sorted(glob.glob(os.path.expandvars(f"{KIT}/asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*")))
            if not matches:
                raise CannotRun(f"the kit has no {group} {FLAVOURS[flavour]} library at {corner}")
            found.append(matches[-1])
    return found


def macro_libraries(corner, given):
    """Liberty of every macro that the levels name, for one corner; the partition itself is read as a netlist."""
    found = dict(given)
    for level in LEVELS if not given else ():
        for macro in configuration(level).get("macro", []):
            name = macro["name"]
            if name in LEVELS or name in found:
                continue
            lib = macro.get("lib") or {}
            chosen = lib.get(corner) or lib.get(CORNERS[corner]) or lib.get("typical")
            found[name] = ROOT / os.path.expandvars(chosen) if chosen else os.path.expandvars(f"{KIT}/{name}.lib")
    return [need(ROOT / os.path.expandvars(str(path)), f"the Liberty of a macro at {corner}") for path in found.values()]


def modes(given):
    if given:
        return {name: {"sdc": files, "vars": {}} for name, files in given.items()}
    found = {}
    for mode in configuration("lampang_vec").get("mode", []):
        files = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
        found[mode["name"]] = {"sdc": [ROOT / file for file in files], "vars": mode.get("vars", {})}
    if not found:
        raise CannotRun("signoff/lampang_vec.toml names no [[mode]]")
    return found


def session(mode, corner, settings, folder, shell):
    script = folder / f"{mode}_{corner}.tcl"
    lines = [f"set {name} {value}" for name, value in settings.items()]
    script.write_text("\n".join(lines + [f"source {{{ROOT / 'scripts' / 'flat_timing.tcl'}}}", ""]))
    log = folder / f"{mode}_{corner}.log"
    with open(log, "w") as stream:
        code = subprocess.run([shell, "-no_init", "-exit", str(script)], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    if code or not re.search(r"^DONE$", text, re.M):
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)] or text.splitlines()[-3:]
        raise CannotRun(f"the {mode} {corner} session stopped ({'; '.join(errors[:2])}); see {log}")
    return text


def main(verdict, arguments):
    folder = arguments.build
    folder.mkdir(parents=True, exist_ok=True)
    netlists = [need(getattr(arguments, f"{level}_netlist"), f"the final netlist of {level}") for level in ("vec_part", "lampang_vec")]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in arguments.corners:
            spefs = {level: need(pathlib.Path(getattr(arguments, f"{level}_parasitics")) / f"{corner}.spef", f"the {corner} parasitics of {level}")
                     for level in LEVELS}
            libraries = cell_libraries(corner, netlists) + macro_libraries(corner, arguments.macro_lib)
            for mode, setting in modes(arguments.sdc).items():
                settings = {
                    "mode": mode, "corner": corner, "libraries": tcl_list(libraries), "netlists": tcl_list(netlists),
                    "top_spef": "{" + str(spefs["lampang_vec"]) + "}", "partition_spef": "{" + str(spefs["vec_part"]) + "}",
                    "partitions": tcl_list(PARTITIONS), "sdc_files": tcl_list(need(file, f"an SDC of mode {mode}") for file in setting["sdc"]),
                    "mode_variables": tcl_list(item for pair in setting["vars"].items() for item in pair), "report_folder": "{" + str(folder) + "}"}
                jobs[(mode, corner)] = pool.submit(session, mode, corner, settings, folder, arguments.shell)
        for (mode, corner), job in jobs.items():
            text = job.result()
            for line in text.splitlines():
                if line.startswith("FIGURE "):
                    verdict.figure(*line.split()[1:3])
                elif line.startswith("MISS "):
                    verdict.miss(line[5:])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Time both levels flat, at each corner and mode, and split the paths across partition ports.")
    for level in LEVELS:
        parser.add_argument(f"--{level}-netlist", default=signoff_out(level) / "layout" / "final.v")
        parser.add_argument(f"--{level}-parasitics", metavar="FOLDER", default=signoff_out(level) / "parasitics", help="holds CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--sdc", metavar="MODE=FILE,FILE", action="append", default=[], help="in place of the top's sign-off modes")
    parser.add_argument("--macro-lib", metavar="NAME=FILE", action="append", default=[], help="in place of a macro's Liberty")
    parser.add_argument("--shell", default="sta", help="OpenSTA or OpenROAD")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "flat_timing")
    arguments = parser.parse_args()
    arguments.sdc = {name: [ROOT / file for file in files.split(",")] for name, files in (entry.split("=", 1) for entry in arguments.sdc)}
    arguments.macro_lib = dict(entry.split("=", 1) for entry in arguments.macro_lib)
    run("flat_timing", lambda verdict: main(verdict, arguments))
