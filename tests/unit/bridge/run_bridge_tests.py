#!/usr/bin/env python3
"""Build and run the replay and register bridge unit benches."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "bridge"

PACKAGE = ["rtl/l2corr_pkg.sv"]
REPLAY_RTL = PACKAGE + ["rtl/rotate_product.sv", "rtl/atan_cordic.sv", "rtl/replay.sv"]
BRIDGE_RTL = PACKAGE + ["rtl/reg_bridge.sv"]

BENCHES = {
    "tb_atan_cordic": ["rtl/atan_cordic.sv"],
    "tb_replay": REPLAY_RTL,
    "tb_reg_bridge": BRIDGE_RTL,
}


def run(command, log_name):
    print("run_bridge_tests: " + " ".join(str(part) for part in command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / log_name).write_text(result.stdout + result.stderr)
    return result


def verdict(result):
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not bench_lines:
        return "ERROR"
    return "PASS" if bench_lines[-1] == "BENCH PASS" else "FAIL"


def main():
    missing = [tool for tool in ("verilator", "iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        print("run_bridge_tests: FAIL, not found: " + " ".join(missing))
        return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    good = BUILD / "vectors"
    bad = BUILD / "vectors_bad"
    good.mkdir(exist_ok=True)
    bad.mkdir(exist_ok=True)

    # Generate expected values, once correct and once falsified
    generator = [sys.executable, str(HERE / "replay_numerics.py")]
    for folder, extra in ((good, []), (bad, ["--corrupt"])):
        result = run(generator + ["--out", str(folder)] + extra, "numerics_%s.log" % folder.name)
        if result.returncode != 0:
            print("run_bridge_tests: FAIL vector generation\n" + result.stderr)
            return 1
        print(result.stdout.strip())

    # Build the Verilator benches
    # The models are compiled without optimization, because each run takes under a second and the C++
    # compile would otherwise dominate.
    for bench, sources in BENCHES.items():
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-INITIALDLY", "-Wno-PROCASSINIT", "-Wno-DECLFILENAME", "-j", "2",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
                   "--top-module", bench, "-Mdir", str(BUILD / ("obj_" + bench))]
        command += sources + [str((HERE / (bench + ".sv")).relative_to(ROOT))]
        result = run(command, "build_%s.log" % bench)
        if result.returncode != 0:
            print("run_bridge_tests: FAIL build of %s\n%s" % (bench, result.stderr[-3000:]))
            return 1

    # Build the four-state reset check
    xcheck = BUILD / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(xcheck)] + REPLAY_RTL[1:] + ["rtl/reg_bridge.sv"]
    command = command[:4] + PACKAGE + command[4:] + [str((HERE / "tb_bridge_xcheck.sv").relative_to(ROOT))]
    result = run(command, "build_xcheck.log")
    if result.returncode != 0:
        print("run_bridge_tests: FAIL build of tb_bridge_xcheck\n" + result.stderr[-3000:])
        return 1

    # Run each bench on good input, then on bad input where it must fail
    runs = [
        ("atan_cordic", "tb_atan_cordic", ["+vectors=%s" % (good / "cordic_vectors.hex")], "PASS"),
        ("atan_cordic bad vectors", "tb_atan_cordic", ["+vectors=%s" % (bad / "cordic_vectors.hex")], "FAIL"),
        ("replay", "tb_replay", ["+vectors=%s" % (good / "replay_vectors.hex")], "PASS"),
        ("replay bad vectors", "tb_replay", ["+vectors=%s" % (bad / "replay_vectors.hex")], "FAIL"),
        ("reg_bridge", "tb_reg_bridge", [], "PASS"),
        ("reg_bridge bad expectation", "tb_reg_bridge", ["+corrupt"], "FAIL"),
    ]
    failures = 0
    for name, bench, plusargs, wanted in runs:
        binary = BUILD / ("obj_" + bench) / ("V" + bench)
        result = run([str(binary)] + plusargs, "run_%s.log" % name.replace(" ", "_"))
        outcome = verdict(result)
        ok = outcome == wanted
        failures += 0 if ok else 1
        print("run_bridge_tests: %-28s %s (wanted %s)%s" % (name, outcome, wanted, "" if ok else "  <-- MISMATCH"),
              flush=True)

    for name, plusargs, wanted in (("xcheck", [], "PASS"), ("xcheck unknown request", ["+unknown_request"], "FAIL")):
        result = run(["vvp", "-n", str(xcheck)] + plusargs, "run_%s.log" % name.replace(" ", "_"))
        outcome = verdict(result)
        ok = outcome == wanted
        failures += 0 if ok else 1
        print("run_bridge_tests: %-28s %s (wanted %s)%s" % (name, outcome, wanted, "" if ok else "  <-- MISMATCH"),
              flush=True)

    print("run_bridge_tests: %s, %d of %d runs as wanted" % ("PASS" if failures == 0 else "FAIL",
                                                              len(runs) + 2 - failures, len(runs) + 2))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
