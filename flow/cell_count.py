#!/usr/bin/env python3
"""Count the synthesized cells of l2corr."""

import argparse
import re
import sys


def read_counts(path):
    counts = {}
    pattern = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match and not match.group(2).startswith("$"):
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count logic cells without buffers in a Yosys stat report")
    parser.add_argument("report", help="synth_stat.txt from the synthesis step")
    args = parser.parse_args()

    print(f"cell_count: reading {args.report}")
    counts = read_counts(args.report)
    if not counts:
        print("cell_count: no cells found in the report", file=sys.stderr)
        return 1

    macros = sum(count for name, count in counts.items() if name.startswith("RM_IHPSG13"))
    cells = {name: count for name, count in counts.items() if name.startswith("sg13g2_")}
    buffers = sum(count for name, count in cells.items() if re.match(r"sg13g2_buf_\d+$", name))
    flops = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?df", name))
    gates = sum(count for name, count in cells.items() if name.startswith("sg13g2_slgcp") or name.startswith("sg13g2_lgcp"))
    total = sum(cells.values())

    print(f"FIGURE synth_cells {total}")
    print(f"FIGURE synth_buffers {buffers}")
    print(f"FIGURE synth_logic_cells {total - buffers}")
    print(f"FIGURE synth_flops {flops}")
    print(f"FIGURE synth_clock_gates {gates}")
    print(f"FIGURE synth_macros {macros}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
