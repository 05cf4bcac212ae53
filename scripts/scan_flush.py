#!/usr/bin/env python3
"""Scan chain trace and flush"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HELPERS = ROOT / "scripts" / "scan"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib"
DEFAULT_DATABASE = "build/flow/results/ihp-sg13g2/l2corr/base/6_final.odb"
MAX_CHAIN_FLOPS = 700
COMPARED_BITS = 1024
TOOL_SECONDS = 3600


class FlushError(Exception):
    pass


def say(text):
    print("scan_flush: " + text, flush=True)


def run(command, log, env=None):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                    timeout=TOOL_SECONDS)
        except FileNotFoundError:
            raise FlushError("%s is not installed" % command[0])
        except subprocess.TimeoutExpired:
            raise FlushError("%s ran past %d s, see %s" % (command[0], TOOL_SECONDS, log))
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise FlushError("%s exited with %d, see %s\n%s" % (command[0], result.returncode, log, "\n".join(tail)))
    return time.time() - started


# Design settings

def chain_clocks():
    command = ["make", "-s", "--no-print-directory", "-f", "flow/config.mk",
               "--eval", "scan-chain-clocks: ; @echo $(SCAN_CHAIN_CLOCKS)", "scan-chain-clocks"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    clocks = result.stdout.split()
    if result.returncode != 0 or not clocks:
        raise FlushError("cannot read SCAN_CHAIN_CLOCKS from flow/config.mk: " + result.stderr.strip())
    return clocks


def package_chains():
    text = (ROOT / "rtl" / "l2corr_pkg.sv").read_text()
    match = re.search(r"SCAN_CHAINS\s*=\s*(\d+)", text)
    if not match:
        raise FlushError("SCAN_CHAINS not found in rtl/l2corr_pkg.sv")
    return int(match.group(1))


def synchronizer_instances():
    design = json.loads((ROOT / "design.json").read_text())
    names = set()
    for name in design["files"]:
        text = (ROOT / name).read_text()
        names.update(re.findall(r"^\s*sync_cell\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text, re.M | re.S))
    if not names:
        raise FlushError("no sync_cell instance found in the RTL")
    return names


# Netlist and models

def write_netlist(database, work):
    netlist = work / "netlist_raw.v"
    if database.suffix == ".odb":
        say("writing the gate netlist of %s" % database)
        env = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
        seconds = run(["openroad", "-no_init", "-threads", "1", "-exit", str(HELPERS / "write_netlist.tcl")],
                      work / "write_netlist.log", env=env)
        say("netlist written in %.0f s" % seconds)
    elif database.suffix == ".v":
        shutil.copyfile(database, netlist)
    else:
        raise FlushError("%s is neither an .odb database nor a .v netlist" % database)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise FlushError("no netlist was written from %s" % database)
    return netlist


def liberty_cells(path):
    text = path.read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:stop]
    return cells


def clock_gate_model(name, body):
    # Build the integrated clock gate from its Liberty attributes, which read_liberty skips
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body).group(1)
    if kind != "latch_posedge_precontrol" and kind != "latch_posedge":
        raise FlushError("clock gate %s of kind %s has no model here" % (name, kind))
    roles = {}
    for pin, pin_body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if re.search(role + r"\s*:\s*\"?true", pin_body):
                roles[role] = pin
    if "clock_gate_clock_pin" not in roles or "clock_gate_enable_pin" not in roles or "clock_gate_out_pin" not in roles:
        raise FlushError("clock gate %s: pins not recognised in Liberty" % name)
    clock = roles["clock_gate_clock_pin"]
    enable = roles["clock_gate_enable_pin"]
    test = roles.get("clock_gate_test_pin")
    output = roles["clock_gate_out_pin"]
    inputs = [clock, enable] + ([test] if test else [])
    latch_input = enable + (" | " + test if test else "")
    return ("module %s (%s, %s);\n" % (name, output, ", ".join(inputs))
            + "  output %s;\n" % output
            + "".join("  input %s;\n" % pin for pin in inputs)
            + "  reg enable_latch;\n"
            + "  always @* if (!%s) enable_latch = %s;\n" % (clock, latch_input)
            + "  assign %s = %s & enable_latch;\n" % (output, clock)
            + "endmodule\n\n")


def write_models(work, macros):
    say("writing cell models from %s" % CELL_LIBERTY.name)
    if not CELL_LIBERTY.is_file():
        raise FlushError("Liberty file %s is missing" % CELL_LIBERTY)
    models = work / "models"
    models.mkdir(exist_ok=True)
    cells = models / "cells.v"
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (CELL_LIBERTY, cells)],
        models / "cells.log")

    # Check that every cell output has a function, since -ignore_miss_func is needed for the clock gates
    written = set()
    for module in re.findall(r"^module .*?^endmodule", cells.read_text(), re.M | re.S):
        name = re.match(r"module\s+(\w+)", module).group(1)
        written.add(name)
        for output in re.findall(r"^\s*output\s+(\w+);", module, re.M):
            if not re.search(r"^\s*assign %s = " % output, module, re.M):
                raise FlushError("read_liberty wrote %s without a function for %s" % (name, output))

    # Add the clock gates
    gates = models / "clock_gates.v"
    text = ""
    for name, body in liberty_cells(CELL_LIBERTY).items():
        if name in written:
            continue
        if "clock_gating_integrated_cell" not in body:
            raise FlushError("read_liberty left out %s, which is no clock gate" % name)
        text += clock_gate_model(name, body)
    gates.write_text(text)

    # Stub the SRAMs with their outputs low, since no chain passes through them
    srams = models / "srams.v"
    libraries = []
    for name in macros:
        library = SRAM_LIBERTY / (name + "_typ_1p20V_25C.lib")
        if not library.is_file():
            raise FlushError("Liberty file %s is missing" % library)
        libraries.append(str(library))
    boxes = models / "sram_boxes.v"
    run(["yosys", "-q", "-p", "read_liberty -lib %s; write_verilog -blackboxes -noattr %s" % (" ".join(libraries), boxes)],
        models / "srams.log")
    text = boxes.read_text()
    stubs = []
    for module in re.findall(r"^module .*?^endmodule", text, re.M | re.S):
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+);", module, re.M)
        assigns = "".join("  assign %s = '0;\n" % name for name in outputs)
        stubs.append(module.replace("endmodule", assigns + "endmodule"))
    srams.write_text("\n".join(stubs) + "\n")
    return [cells, gates, srams]


def model_pins(paths):
    pins = {}
    flops = set()
    for path in paths:
        for module in re.findall(r"^module .*?^endmodule", path.read_text(), re.M | re.S):
            name = re.match(r"module\s+(\w+)", module).group(1)
            pins[name] = {}
            for direction, width, pin in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", module, re.M):
                pins[name][pin] = direction
            if re.search(r"always\s*@\(\s*posedge", module):
                flops.add(name)
    return pins, flops


# Netlist reading

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return re.findall(NAME, text[1:-1])


class Netlist:
    def __init__(self, path, pins):
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.kept = []
        self.physical = 0
        self.read(path, pins)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def read(self, path, pins):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise FlushError("%s holds %d modules, expected one flat module" % (path, len(modules)))
        text = re.sub(r"^\s*endmodule\s*$", "", text, flags=re.M)
        aliases = []
        for statement in text.split(";"):
            body = statement.strip()
            if not body:
                continue
            word = body.split(None, 1)[0]
            if word in ("module", "wire"):
                self.kept.append(statement)
            elif word in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", body, re.S)
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    self.ports[net_name(name)] = (word, width)
                self.kept.append(statement)
            elif word == "assign":
                match = re.match(r"assign\s+(%s)\s*=\s*(%s)\s*$" % (NAME, NAME), body + " ", re.S)
                if not match:
                    raise FlushError("unparsed assignment: " + body[:120])
                aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                self.kept.append(statement)
            else:
                match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", body, re.S)
                if not match:
                    raise FlushError("unparsed statement: " + body[:120])
                master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
                if master not in pins:
                    raise FlushError("no model for cell %s (instance %s)" % (master, name))
                if not pins[master]:
                    self.physical += 1
                    continue
                self.kept.append(statement)
                joined = {}
                for pin, value in CONNECTION.findall(connections):
                    items = split_concatenation(value)
                    if len(items) == 1:
                        if items[0]:
                            joined[pin] = net_name(items[0])
                    else:
                        for bit, item in enumerate(reversed(items)):
                            joined["%s[%d]" % (pin, bit)] = net_name(item)
                self.instances[name] = (master, joined)
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def connect(self, pins):
        self.sinks = {}
        self.driver = {}
        self.port_bits = {}
        for name, (direction, width) in self.ports.items():
            bits = [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]
            for bit in bits:
                net = self.find(bit)
                self.port_bits.setdefault(net, []).append(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
        for name, (master, joined) in self.instances.items():
            directions = pins[master]
            for pin, net in joined.items():
                if re.match(r"\d+'", net):
                    continue
                net = self.find(net)
                direction = directions.get(pin.split("[")[0])
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def write(self, path):
        path.write_text(";".join(self.kept) + ";\nendmodule\n")


# Chain tracing

def buffer_pins(master, pins):
    ports = pins.get(master, {})
    if re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", master) and set(ports) == {"A", "X"}:
        return "A", "X", 0
    if re.match(r"sg13g2_inv_\d+$", master) and set(ports) == {"A", "Y"}:
        return "A", "Y", 1
    return None


class Tracer:
    def __init__(self, netlist, pins, flops):
        self.netlist = netlist
        self.pins = pins
        self.flops = flops
        self.clock_of = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def net_of(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return self.netlist.find(net) if net else None

    def next_stops(self, net):
        # Follow a net through buffers and inverters to scan inputs and scan_out bits
        stops = []
        pending = [(self.netlist.find(net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.netlist.port_bits.get(net, []):
                if bit.startswith("scan_out["):
                    stops.append(("port", bit, parity))
            for name, pin in self.netlist.sinks.get(net, []):
                master = self.master(name)
                if pin == "SCD" and master in self.flops:
                    stops.append(("flop", name, parity))
                    continue
                buffer = buffer_pins(master, self.pins)
                if buffer and pin == buffer[0]:
                    output = self.net_of(name, buffer[1])
                    if output:
                        pending.append((output, parity ^ buffer[2]))
        return stops

    def source(self, net, through_gates):
        # Walk back through buffers, inverters and clock gates to a port
        parity = 0
        for _ in range(200):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, parity, "undriven net %s" % net
            name, pin = driver
            if name == "port":
                return pin, parity, None
            master = self.master(name)
            buffer = buffer_pins(master, self.pins)
            if buffer:
                net = self.net_of(name, buffer[0])
                parity ^= buffer[2]
            elif through_gates and "GCLK" in self.pins[master]:
                net = self.net_of(name, "CLK")
            else:
                return None, parity, "%s (%s)" % (name, master)
            if net is None:
                return None, parity, "open input on %s" % name
        return None, parity, "path too deep"

    def clock(self, name):
        net = self.net_of(name, "CLK")
        if net not in self.clock_of:
            self.clock_of[net] = self.source(net, True)
        return self.clock_of[net]

    def trace(self, chain):
        start = "scan_in[%d]" % chain
        members = []
        parity = 0
        errors = []
        end = None
        net = self.netlist.find(start)
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = members[-1] if members else start
                found = ", ".join(stop[1] for stop in stops) or "nothing"
                errors.append("after %s the chain reaches %s" % (where, found))
                break
            kind, name, step_parity = stops[0]
            parity ^= step_parity
            if kind == "port":
                end = name
                break
            if name in visited:
                errors.append("loop at %s" % name)
                break
            visited.add(name)
            members.append(name)
            net = self.net_of(name, "Q")
            if net is None:
                errors.append("%s has no Q net" % name)
                break
        return members, parity, end, errors


def check_chain(tracer, chain, expected_clock, members, end, synchronizer_first):
    errors = []
    if end != "scan_out[%d]" % chain:
        errors.append("ends at %s, not scan_out[%d]" % (end, chain))
    if not members:
        errors.append("holds no flop")
        return errors, None
    if len(members) > MAX_CHAIN_FLOPS:
        errors.append("%d flops, over %d" % (len(members), MAX_CHAIN_FLOPS))

    # Check clock domain and edge
    clocks = {}
    for name in members:
        port, parity, problem = tracer.clock(name)
        key = problem and "clock from " + problem or "%s%s" % (port, " inverted" if parity else "")
        clocks.setdefault(key, []).append(name)
    if len(clocks) > 1 or expected_clock not in clocks:
        summary = ", ".join("%s on %d" % (key, len(names)) for key, names in sorted(clocks.items()))
        errors.append("clocks %s, expected %s" % (summary, expected_clock))

    # Check the shift enable
    enables = set()
    for name in members:
        port, parity, problem = tracer.source(tracer.net_of(name, "SCE"), False)
        enables.add(problem or (port if not parity else port + " inverted"))
    if enables != {"scan_en"}:
        errors.append("scan enables from %s" % ", ".join(sorted(enables)))

    if synchronizer_first.search(members[-1]):
        errors.append("ends on synchronizer first stage %s" % members[-1])
    return errors, ",".join(sorted(clocks))


# Patterns and simulation

def chain_pattern(chain, cycles):
    # Start with 0011 runs, then a PRBS-15 seeded by the chain number
    bits = [int(bit) for bit in "0011" * 8]
    state = (0x1ACE + 977 * chain) & 0x7FFF or 1
    while len(bits) < cycles:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits[:cycles]


def simulate(work, netlist_path, models, chains, cycles, patterns):
    pattern_file = work / "pattern.txt"
    with open(pattern_file, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    say("building the Verilator model (%d chains, %d cycles)" % (chains, cycles))
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "flush_tb", "-GCHAINS=%d" % chains, "-GCYCLES=%d" % cycles,
               "--x-assign", "unique", "--x-initial", "unique", "-j", "3", "--Mdir", str(build),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               str(HELPERS / "flush_tb.sv"), str(netlist_path)] + [str(model) for model in models]
    seconds = run(command, work / "verilator.log")
    say("model built in %.0f s" % seconds)

    result_file = work / "result.txt"
    if result_file.exists():
        result_file.unlink()
    seconds = run([str(build / "Vflush_tb"), "+pattern=" + str(pattern_file), "+result=" + str(result_file),
                   "+verilator+rand+reset+2", "+verilator+seed+11"], work / "simulation.log")
    say("shifted %d cycles in %.0f s" % (cycles, seconds))
    lines = result_file.read_text().split() if result_file.exists() else []
    if len(lines) != cycles or any(len(line) != chains or set(line) - {"0", "1"} for line in lines):
        raise FlushError("simulation result %s is incomplete or unreadable" % result_file)
    return [[int(line[chains - 1 - chain]) for line in lines] for chain in range(chains)]


def flush_result(pattern, stream, length, parity):
    # The bit shifted in at cycle k leaves after the clock of cycle k + length - 1
    def matches(delay, invert):
        return all(stream[cycle] == pattern[cycle - delay + 1] ^ invert for cycle in range(delay - 1, len(stream)))

    if length and matches(length, parity):
        return True, "%d bits bit-exact" % (len(stream) - length + 1)
    for delay in range(1, len(stream) - COMPARED_BITS + 1):
        for invert in (0, 1):
            if matches(delay, invert):
                return False, "pattern arrives after %d cycles%s" % (delay, " inverted" if invert else "")
    return False, "pattern never arrives"


# Main

def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a flow database or netlist")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE, help=".odb database or .v netlist")
    parser.add_argument("--work", default="build/scan/flush", help="folder for the netlist, models and results")
    parser.add_argument("--expect-length", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="compare the flush against this length instead of the traced one")
    arguments = parser.parse_args()

    database = Path(arguments.database)
    if not database.is_absolute():
        database = ROOT / database
    work = Path(arguments.work)
    if not work.is_absolute():
        work = ROOT / work
    if not database.is_file():
        raise FlushError("%s does not exist" % database)
    work.mkdir(parents=True, exist_ok=True)
    expected_length = {}
    for item in arguments.expect_length:
        match = re.match(r"^(\d+)=(\d+)$", item)
        if not match:
            raise FlushError("--expect-length takes CHAIN=FLOPS, not %s" % item)
        expected_length[int(match.group(1))] = int(match.group(2))

    # Read the chain plan
    clocks = chain_clocks()
    chains = len(clocks)
    if package_chains() != chains:
        raise FlushError("SCAN_CHAINS is %d in the package, SCAN_CHAIN_CLOCKS names %d" % (package_chains(), chains))
    synchronizers = synchronizer_instances()
    synchronizer_first = re.compile(r"(^|\.)(%s)\.stage1(?!\d)" % "|".join(sorted(synchronizers)))
    say("%d chains planned, %d sync_cell instance names" % (chains, len(synchronizers)))

    # Read the netlist
    design = json.loads((ROOT / "design.json").read_text())
    raw = write_netlist(database, work)
    models = write_models(work, design["macros"])
    pins, flops = model_pins(models)
    scan_flops = {master for master in flops if "SCD" in pins[master]}
    netlist = Netlist(raw, pins)
    netlist.connect(pins)
    netlist_path = work / "netlist.v"
    netlist.write(netlist_path)
    say("%d cells read, %d physical-only cells left out" % (len(netlist.instances), netlist.physical))

    errors = []
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, 0))[1]
        if width != chains:
            errors.append("%s is %d bits wide for %d chains" % (port, width, chains))
    plain = sorted(name for name, (master, _) in netlist.instances.items() if master in flops - scan_flops)
    if plain:
        errors.append("%d flops are no scan flops, first %s" % (len(plain), plain[0]))
    first_stages = [name for name in netlist.instances if synchronizer_first.search(name)]
    if not first_stages:
        errors.append("no synchronizer first stage found by name, so the chain-end rule cannot be checked")

    # Trace each chain
    tracer = Tracer(netlist, pins, flops)
    traced = {}
    on_chain = set()
    for chain in range(min(chains, netlist.ports.get("scan_in", (None, 0))[1])):
        members, parity, end, trace_errors = tracer.trace(chain)
        rule_errors, clock = check_chain(tracer, chain, clocks[chain], members, end, synchronizer_first)
        chain_errors = trace_errors + [error for error in rule_errors if not (trace_errors and "ends at" in error)]
        doubled = on_chain.intersection(members)
        if doubled:
            chain_errors.append("%d flops also on another chain" % len(doubled))
        on_chain.update(members)
        traced[chain] = (members, parity, clock, chain_errors)
        say("traced chain %2d: %4d flops on %s%s" % (chain, len(members), clock,
                                                   "" if not chain_errors else ", " + "; ".join(chain_errors)))
    with open(work / "chains.txt", "w") as output:
        for chain, (members, _, _, _) in traced.items():
            output.writelines("%d %d %s\n" % (chain, position, name) for position, name in enumerate(members))
    scan_instances = {name for name, (master, _) in netlist.instances.items() if master in scan_flops}
    missing = scan_instances - on_chain
    if missing:
        errors.append("%d scan flops are on no chain, first %s" % (len(missing), sorted(missing)[0]))
    say("%d of %d scan flops traced on %d chains" % (len(on_chain & scan_instances), len(scan_instances), len(traced)))

    # Flush every chain
    longest = max([len(members) for members, _, _, _ in traced.values()] + list(expected_length.values()) + [1])
    cycles = longest + COMPARED_BITS + 32
    patterns = [chain_pattern(chain, cycles) for chain in range(chains)]
    streams = simulate(work, netlist_path, models, chains, cycles, patterns) if traced else []

    # Report
    rows = ["chain  clock     flops  inverted  result  detail"]
    failed = 0
    for chain in range(chains):
        if chain not in traced:
            rows.append("%5d  %-8s  %5s  %8s  FAIL    not traced" % (chain, clocks[chain], "-", "-"))
            failed += 1
            continue
        members, parity, clock, chain_errors = traced[chain]
        length = expected_length.get(chain, len(members))
        passed, detail = flush_result(patterns[chain], streams[chain], length, parity)
        details = chain_errors + [detail]
        if chain in expected_length:
            details.append("length %d given on the command line" % length)
        ok = passed and not chain_errors
        failed += not ok
        rows.append("%5d  %-8s  %5d  %8s  %-6s  %s" % (chain, clock or clocks[chain], len(members),
                                                       "yes" if parity else "no", "pass" if ok else "FAIL",
                                                       "; ".join(details)))
    report = "\n".join(["database %s" % database] + ["error: " + error for error in errors] + rows) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    if failed or errors:
        say("FAIL: %d of %d chains failed, %d design errors (report in %s)" % (failed, chains, len(errors),
                                                                             work / "report.txt"))
        return 1
    say("PASS: %d chains, %d scan flops flushed bit-exact" % (chains, len(on_chain)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        say("FAIL: %s" % error)
        sys.exit(1)
