#!/usr/bin/env python3
# Final netlists in Yosys

import os
import re
import subprocess
import sys

folder = sys.argv[1]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
libraries = [os.path.join(platform, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
libraries += [os.path.join(sram_dir, "lib", f"{name}_typ_1p20V_25C.lib") for name in os.environ["VIEWS_SRAMS"].split()]
lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_dir, "lef", f"{name}.lef") for name in os.environ["VIEWS_SRAMS"].split()]


def write_stubs(path):
    # Write black boxes with supply pins from the kit's LEF, because the
    # kit's Liberty and Verilog models have none
    modules = []
    for lef_path in lefs:
        with open(lef_path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            ports = {}
            for pin, direction in re.findall(r"^\s*PIN (\S+).*?DIRECTION (\w+)", body, re.MULTILINE | re.DOTALL):
                bus = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin)
                if bus:
                    port, index = bus.group(1), int(bus.group(2)) if bus.group(2) else -1
                else:
                    port, index = f"\\{pin} ", -1
                width, _ = ports.get(port, (-1, direction))
                ports[port] = (max(width, index), direction)
            lines = [f"(* blackbox *) module {name} ({', '.join(ports)});"]
            for port, (width, direction) in ports.items():
                kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                lines.append(f"  {kind} {f'[{width}:0] ' if width >= 0 else ''}{port};")
            modules.append("\n".join(lines + ["endmodule"]))
    with open(path, "w") as stubs:
        stubs.write("\n".join(modules) + "\n")

# Take the expected ports from the abstract
lef_file = os.path.join(folder, "l2corr.lef")
if not os.path.exists(lef_file):
    sys.exit(f"views-check: FAIL no {lef_file}")
with open(lef_file) as lef:
    lef_pins = re.findall(r"^  PIN (\S+)", lef.read(), re.MULTILINE)
signals = {re.sub(r"\[\d+\]$", "", pin) for pin in lef_pins if pin not in ("VDD", "VSS")}

check_dir = os.path.join(folder, "check")
os.makedirs(check_dir, exist_ok=True)
stub_file = os.path.join(check_dir, "cells_with_supplies.v")
write_stubs(stub_file)

failed = False
for netlist, supplies in (("l2corr.v", set()), ("l2corr.pg.v", {"VDD", "VSS"})):
    path = os.path.join(folder, netlist)
    print(f"views-check: reading {path} in Yosys")
    list_file = os.path.join(check_dir, f"{netlist}.ports")
    stat_file = os.path.join(check_dir, f"{netlist}.stat")
    if supplies:
        cells = [f"read_verilog -lib {stub_file}"]
    else:
        cells = [f"read_liberty -lib {library}" for library in libraries]
    script = "; ".join(cells + [
        f"read_verilog {path}",
        "hierarchy -check -top l2corr",
        f"tee -q -o {stat_file} stat",
        f"tee -q -o {list_file} select -list l2corr/x:*",
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"views-check: FAIL Yosys on {netlist}: {(result.stderr or result.stdout).strip()[-400:]}")
        failed = True
        continue
    with open(stat_file) as stat:
        cells = re.search(r"(\d+)\s+cells$|Number of cells:\s+(\d+)", stat.read(), re.MULTILINE)
    with open(list_file) as listing:
        ports = {line.strip().split("/", 1)[1] for line in listing if "/" in line}
    expected = signals | supplies
    if ports != expected:
        print(f"views-check: FAIL {netlist} ports differ from the LEF: "
              f"missing {sorted(expected - ports)}, extra {sorted(ports - expected)}")
        failed = True
        continue
    print(f"views-check: {netlist} links with {(cells.group(1) or cells.group(2)) if cells else 'an unknown number of'} cells "
          f"and {len(ports)} port names as in the LEF")

if failed:
    sys.exit(1)
print("views-check: PASS netlists")
