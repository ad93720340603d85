#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import pathlib
import random
import re
import subprocess

from figures import LEVELS, PARTITIONS, ROOT, CannotRun, need, run, signoff_out

LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CHAINS = {"vec_part": 5, "lampang_vec": 25}
RING_CHAINS = {"vec_part": {4}, "lampang_vec": {4, 9, 14, 19, 24}}
EXTRA_CYCLES = 256
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bits(name, declared):
    if name in declared and declared[name] is not None:
        msb, lsb = declared[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant(token):
    width, _, value = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    return ["1" if number >> index & 1 else "0" for index in reversed(range(int(width)))]


def expression(tokens, at, declared):
    """Bit names of the expression at tokens[at], most significant first, and the next position."""
    token = tokens[at]
    if token == "{":
        found, at = [], at + 1
        while tokens[at] != "}":
            part, at = expression(tokens, at, declared)
            found += part
            at += tokens[at] == ","
        return found, at + 1
    if "'" in token:
        return constant(token), at + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[at + 1] == "[":
        if tokens[at + 3] == ":":
            msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], at + 6
        return [f"{name}[{tokens[at + 2]}]"], at + 4
    return bits(name, declared), at + 1


def read_netlist(path, modules):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(need(path, "a netlist")).read(), flags=re.S)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        tokens = TOKEN.findall(body)
        module = Module(tokens[0].lstrip("\\"))
        at = tokens.index(";") + 1
        module.ports = [token.lstrip("\\") for token in tokens[1:at] if token not in "(),;"]
        while at < len(tokens):
            start = at
            at = tokens.index(";", at)
            statement = tokens[start:at]
            at += 1
            if statement[0] in ("input", "output", "inout", "wire"):
                span = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    span, rest = (int(rest[1]), int(rest[3])), rest[5:]
                for name in (token.lstrip("\\") for token in rest if token != ","):
                    module.ranges[name] = span if span else module.ranges.get(name)
                    if statement[0] != "wire":
                        module.directions[name] = statement[0]
            elif statement[0] == "assign":
                left, equal = expression(statement, 1, module.ranges)
                right, _ = expression(statement + [";"], equal + 1, module.ranges)
                module.assigns += zip(left, right)
            elif len(statement) > 2 and statement[2] == "(":
                pins, position = {}, 3
                while statement[position] == ".":
                    pin = statement[position + 1].lstrip("\\")
                    if statement[position + 3] == ")":
                        connected, position = [], position + 4
                    else:
                        connected, position = expression(statement + [";"], position + 3, module.ranges)
                        position += 1
                    pins[pin] = connected
                    position += statement[position] == ","
                module.instances.append((statement[0].lstrip("\\"), statement[1].lstrip("\\"), pins))
        modules[module.name] = module
    return modules


def read_cells(masters):
    """{master: {pin: (direction, function)}} of the kit's standard cells."""
    cells = {}
    flavours = {match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", master))}
    for flavour in sorted(flavours):
        for path in glob.glob(os.path.expandvars(LIBERTY.format(flavour=FLAVOURS[flavour]))):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
            for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
                if name not in masters:
                    continue
                pins = {}
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text[start:end]):
                    direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                    pins[pin.group(1)] = (direction.group(1) if direction else "input", function.group(1).replace(" ", "") if function else "")
                cells[name] = pins
    return cells


def kind_of(master, pins):
    if "SI" in pins and "SE" in pins:
        return "scan"
    if re.match(r"ICG", master):
        return "gate"
    if re.match(r"D[HL]L", master):
        return "latch"
    outputs = [function for direction, function in pins.values() if direction == "output"]
    if len(pins) == 2 and len(outputs) == 1:
        return {"A": "buffer", "(A)": "buffer", "!A": "inverter", "(!A)": "inverter"}.get(outputs[0], "logic")
    if re.match(r"DFF", master):
        return "register"
    return "logic"


class Level:
    def __init__(self, module, modules, cells):
        self.module, self.cells, self.modules = module, cells, modules
        parent = {}

        def find(key):
            while parent.get(key, key) != key:
                key = parent[key] = parent.get(parent[key], parent[key])
            return key

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, {})
            for pin, connected in pins.items():
                names = bits(pin, modules[master].ranges) if master in modules else [pin] if len(connected) == 1 else \
                    [f"{pin}[{index}]" for index in reversed(range(len(connected)))]
                for pin_bit, net in zip(names, connected):
                    net = find(net)
                    self.instances[name][1][pin_bit] = net
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.ports = {}
        for port in module.ports:
            for bit in bits(port, module.ranges):
                net = find(bit)
                if module.directions[port] == "input":
                    self.driver[net] = ("", bit)
                else:
                    self.ports.setdefault(net, []).append(bit)

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin, "input")
        return self.cells.get(master, {}).get(pin, ("input", ""))[0]

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.modules:
            return "partition"
        return kind_of(master, self.cells.get(master, {}))

    def output(self, name, parity):
        master, pins = self.instances[name]
        outputs = [net for pin, net in pins.items() if self.direction(master, pin) == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def sinks(self, net):
        """Chain inputs reached from net through buffers, inverters and lockup latches, with the inversion on the way."""
        found, seen, frontier = [], set(), [(net, 0)]
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", bit, parity) for bit in self.ports.get(net, []) if bit.startswith("scan_out[")]
            for name, pin in self.loads[net]:
                kind = self.kind(name)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", name, parity))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append(("partition", (name, int(pin[8:-1])), parity))
                elif kind in ("buffer", "inverter") or kind == "latch" and pin == "D":
                    if (following := self.output(name, parity)) is not None:
                        frontier.append((following, parity ^ (kind == "inverter")))
        return found

    def source(self, net, memo):
        """The input port that drives net through buffers, inverters and clock gates."""
        path = []
        while net not in memo:
            path.append(net)
            name, pin = self.driver.get(net, (None, None))
            if name == "" or name is None or len(path) > 64:
                memo[net] = pin if name == "" else "?"
                break
            kind, pins = self.kind(name), self.instances[name][1]
            upstream = pins.get("A") if kind in ("buffer", "inverter") else pins.get("CLK") if kind == "gate" else None
            if upstream is None:
                memo[net] = "?"
                break
            net = upstream
        for step in path:
            memo[step] = memo[net]
        return memo[net]

    def enabled(self):
        """Nets that carry scan_en through buffers and an even number of inverters."""
        plain, seen, frontier = set(), set(), [(self.find("scan_en"), 0)]
        while frontier:
            net, parity = frontier.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if not parity:
                plain.add(net)
            for name, pin in self.loads[net]:
                if self.kind(name) in ("buffer", "inverter") and (following := self.output(name, parity)) is not None:
                    frontier.append((following, parity ^ (self.kind(name) == "inverter")))
        return plain


def trace(verdict, level_name, level, partition_chains):
    chains, on_chain, memo, enabled = [], set(), {}, level.enabled()
    ring = RING_CHAINS[level_name]
    for index in range(CHAINS[level_name]):
        net, length, inversions, domains, problem, passed = level.find(f"scan_in[{index}]"), 0, 0, set(), None, []
        while problem is None:
            sinks = level.sinks(net)
            if len(sinks) != 1:
                problem = f"ends after {length} registers: " + (f"forks to {', '.join(str(sink[1]) for sink in sinks[:3])}" if sinks else "drives no scan input or scan_out")
                break
            kind, where, parity = sinks[0]
            inversions += parity
            if kind == "port":
                if where != f"scan_out[{index}]":
                    problem = f"comes out on {where}"
                break
            if kind == "flop":
                if where in on_chain:
                    problem = f"meets {where} a second time"
                    break
                on_chain.add(where)
                length += 1
                inversions += 1
                pins = level.instances[where][1]
                domains.add(level.source(pins.get("CLK"), memo))
                if pins.get("SE") not in enabled:
                    problem = f"{where} has SE off scan_en"
                    break
                net = level.output(where, 0)
            else:
                name, chain = where
                if partition_chains is None or chain not in partition_chains:
                    problem = f"enters {name}, whose chain {chain} is unknown"
                    break
                part_length, part_inversions, part_domain = partition_chains[chain]
                length += part_length
                inversions += part_inversions
                domains.add(part_domain)
                passed.append(f"{name}:{chain}")
                if level.instances[name][1].get("scan_en") not in enabled:
                    problem = f"{name} has scan_en off the port"
                    break
                net = level.instances[name][1][f"scan_out[{chain}]"]
        expected = "ring_clk" if index in ring else "core_clk"
        if problem is None and domains != {expected}:
            problem = f"is clocked by {', '.join(sorted(map(str, domains))) or 'nothing'}, not {expected} alone"
        if problem is None and level_name == "lampang_vec" and index < 20 and passed[:1] != [f"{PARTITIONS[index // 5]}:{index % 5}"]:
            problem = f"passes {', '.join(passed) or 'no partition'}, not {PARTITIONS[index // 5]} chain {index % 5}"
        if problem is None and length == 0:
            problem = "holds no register"
        verdict.figure(f"scan_{level_name}_chain{index}_length", length)
        verdict.figure(f"scan_{level_name}_chain{index}_inverts", inversions % 2)
        if problem:
            verdict.miss(f"{level_name} chain {index} {problem}")
        chains.append((length, inversions % 2, expected, problem))
    scan = [name for name in level.instances if level.kind(name) == "scan"]
    verdict.figure(f"scan_{level_name}_unstitched", len(set(scan) - on_chain))
    verdict.figure(f"scan_{level_name}_plain_registers", sum(level.kind(name) == "register" for name in level.instances))
    if set(scan) - on_chain:
        verdict.miss(f"{level_name} has {len(set(scan) - on_chain)} scan flops on no chain, such as {sorted(set(scan) - on_chain)[0]}")
    return chains


def cell_models(folder, masters, modules):
    """Verilog models of the cells that the netlists use, written from the kit's Liberty."""
    used = {master for module in modules.values() for master, _, _ in module.instances}
    flavours = sorted({match.group(1) for master in used if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", master))})
    script = folder / "cells.ys"
    lines = [f"read_liberty -overwrite -ignore_miss_func -ignore_miss_data_latch {path}"
             for flavour in flavours for path in sorted(glob.glob(os.path.expandvars(LIBERTY.format(flavour=FLAVOURS[flavour]))))]
    script.write_text("\n".join(lines + [f"write_verilog -noattr {folder / 'cells.v'}", ""]))
    subprocess.run(["yosys", "-q", "-l", str(folder / "cells.log"), str(script)], check=True, stdout=subprocess.DEVNULL)
    written = set(re.findall(r"^module\s+(\S+?)\s*\(", (folder / "cells.v").read_text(), re.M))
    extra = []
    for master in sorted(used - written - set(modules)):
        if master.startswith("ICG"):
            # the Liberty reader leaves clock gates out
            extra.append(f"module {master}(input CLK, input ENA, input SE, output GCLK);\n  reg open;\n"
                         "  always @(CLK or ENA or SE)\n    if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n")
        else:
            # macros and physical cells play no part in shift: inputs alone
            widths = {}
            for module in modules.values():
                for other, _, pins in module.instances:
                    if other == master:
                        widths |= {pin: len(connected) for pin, connected in pins.items()}
            ports = ", ".join(f"input [{width - 1}:0] {pin}" if width > 1 else f"input {pin}" for pin, width in widths.items())
            extra.append(f"module {master}({ports});\nendmodule\n")
    (folder / "extra.v").write_text("\n".join(extra))
    return [folder / "cells.v", folder / "extra.v"]


def simulate(verdict, level_name, files, modules, chains, folder, threads, seed):
    top = modules[level_name]
    count = len(chains)
    cycles = max(length for length, _, _, _ in chains) + EXTRA_CYCLES
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    (folder / "pattern.mem").write_text("".join("".join(map(str, reversed(row))) + "\n" for row in pattern))
    clocks = [port for port in ("core_clk", "ring_clk") if port in top.ports]
    resets = [port for port in ("core_rst_n", "ring_rst_n") if port in top.ports]
    connections = [f".{port}(clock)" for port in clocks] + [f".{port}(1'b1)" for port in resets]
    (folder / "tb.sv").write_text(f"""module tb;
  logic clock = 0;
  logic [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  logic [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle, file;

  {level_name} dut ({", ".join(connections)}, .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  initial begin
    $readmemb("{folder / 'pattern.mem'}", pattern);
    file = $fopen("{folder / 'shifted.txt'}", "w");
    scan_in = pattern[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      #5 clock = 1;
      #5 clock = 0;
      $fdisplay(file, "%b", scan_out);
      if (cycle < {cycles}) scan_in = pattern[cycle];
    end
    $fclose(file);
    $finish;
  end
endmodule
""")
    build = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-O1", "-j", str(threads), "--Mdir", str(build),
               "--top-module", "tb", "-o", "shift", str(folder / "tb.sv"), *map(str, files)]
    log = folder / "verilator.log"
    with open(log, "w") as stream:
        if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode:
            raise CannotRun(f"the {level_name} netlist did not build for simulation; see {log}")
        if subprocess.run([str(build / "shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], stdout=stream, stderr=subprocess.STDOUT).returncode:
            raise CannotRun(f"the {level_name} shift simulation stopped; see {log}")
    shifted = [line.strip() for line in (folder / "shifted.txt").read_text().splitlines()]
    if len(shifted) != cycles or any(len(line) != count for line in shifted):
        raise CannotRun(f"the {level_name} simulation wrote {len(shifted)} of {cycles} cycles")

    # cycle m shows the bit driven before edge m - length, inverted along the chain
    for index, (length, inverts, _, problem) in enumerate(chains):
        seen = [line[count - 1 - index] for line in shifted]
        driven = [row[index] for row in pattern]

        def agree(delay, flip):
            return all(seen[cycle - 1] == str(driven[cycle - delay] ^ flip) for cycle in range(max(delay, 1), cycles + 1))

        if problem or length == 0:
            continue
        if agree(length, inverts):
            verdict.figure(f"scan_{level_name}_chain{index}_bits", cycles - length)
            continue
        found = [f"{delay} cycles{' inverted' if flip else ''}" for delay in range(1, cycles - 16) for flip in (0, 1) if agree(delay, flip)]
        verdict.figure(f"scan_{level_name}_chain{index}_bits", 0)
        verdict.miss(f"{level_name} chain {index} does not return the pattern after {length} cycles"
                     + (f"{' inverted' if inverts else ''}; it comes out after {found[0]}" if found else "; it never comes out"))


def main(verdict, netlists, levels, folder, threads, seed):
    modules = {}
    read_netlist(netlists["vec_part"], modules)
    if "lampang_vec" in levels:
        top = read_netlist(netlists["lampang_vec"], {})
        modules |= {name: module for name, module in top.items() if name != "vec_part" or "vec_part" not in modules}
    for name in levels:
        if name not in modules:
            raise CannotRun(f"no module {name} in {netlists[name]}")
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    cells = read_cells(masters)
    partition_chains = None
    for level_name in levels:
        used = {name: modules[name] for name in ([level_name, "vec_part"] if level_name == "lampang_vec" else [level_name])}
        level = Level(modules[level_name], {name: module for name, module in used.items() if name != level_name}, cells)
        if f"scan_in[{CHAINS[level_name] - 1}]" not in [bit for port in ("scan_in",) for bit in bits(port, modules[level_name].ranges)]:
            raise CannotRun(f"{level_name} has no scan_in[{CHAINS[level_name] - 1}:0]")
        chains = trace(verdict, level_name, level, partition_chains)
        if level_name == "vec_part":
            partition_chains = {index: (length, inverts, expected) for index, (length, inverts, expected, problem) in enumerate(chains) if not problem}
        place = folder / level_name
        place.mkdir(parents=True, exist_ok=True)
        files = cell_models(place, masters, used) + [netlists[name] for name in used]
        simulate(verdict, level_name, files, modules, chains, place, threads, seed)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Trace every scan chain of the final netlists and shift a pattern through it.")
    for name in LEVELS:
        parser.add_argument(f"--{name}", metavar="NETLIST", default=signoff_out(name) / "layout" / "final.v", help=f"netlist of {name}")
    parser.add_argument("--level", choices=LEVELS, action="append", help="check this level alone (default: both)")
    parser.add_argument("--build", default=ROOT / "build" / "checks" / "scan", type=pathlib.Path, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--seed", type=int, default=1)
    arguments = vars(parser.parse_args())
    run("scan_shift", lambda verdict: main(verdict, {name: arguments[name] for name in LEVELS}, arguments["level"] or list(LEVELS),
                                           arguments["build"], arguments["threads"], arguments["seed"]))
