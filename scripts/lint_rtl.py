#!/usr/bin/env python3
"""RTL lint"""

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / name) for name in design["files"]]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print("lint: missing files: " + " ".join(missing))
        return 1

    # Add the kit's SRAM and cell models
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [str(sram / (name + ".v")) for name in design.get("macros", [])]
    models += [str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               str(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

    # Write a lint view of the root clock gate, whose kit model uses a UDP
    scratch = ROOT / "build" / "lint"
    scratch.mkdir(parents=True, exist_ok=True)
    gate = scratch / "sg13g2_slgcp_1.v"
    gate.write_text("module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\n"
                    "  reg enable_latch;\n"
                    "  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;\n"
                    "  assign GCLK = CLK & enable_latch;\n"
                    "endmodule\n")
    models.append(str(gate))

    # Lint the whole top
    command = ["verilator", "--lint-only", "--timing", "-Wall", "-Wno-fatal",
               "-Wno-DECLFILENAME", "-Wno-UNUSEDPARAM",
               "--top-module", design["top"]] + files
    for model in models:
        command += ["-v", model]
    print("lint: " + " ".join(command[:6]) + " ... (%d files)" % len(files))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = result.stderr.splitlines()
    errors = [line for line in lines if line.startswith("%Error")]
    warnings = [line for line in lines if line.startswith("%Warning")]
    for line in errors + warnings:
        print(line)
    print("lint: %d errors, %d warnings" % (len(errors), len(warnings)))
    return 1 if errors or result.returncode != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
