#!/usr/bin/env python3
"""Starting utilization of l2corr over the L."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import outline  # noqa: E402

TARGET_PCT = 53.0

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def read_liberty_areas(path):
    areas = {}
    with open(path) as liberty:
        text = liberty.read()
    for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", text):
        areas[name] = float(area)
    return areas


SRAM_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")


def read_counts(path):
    counts = {}
    pattern = re.compile(r"^\s+(\d+)\s+\S+\s+((sg13g2_|RM_IHPSG13_)\w+)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    return counts


def macro_area(name):
    with open(os.path.join(SRAM_LEF_DIR, name + ".lef")) as lef:
        width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read()).groups()
    return float(width) * float(height)


def main():
    parser = argparse.ArgumentParser(description="Utilization over the L after scan replacement")
    parser.add_argument("report", help="synth_stat.txt from the synthesis step")
    args = parser.parse_args()

    print(f"utilization: reading {args.report}")
    counts = read_counts(args.report)
    if not counts:
        print("utilization: no cells found in the report", file=sys.stderr)
        return 1

    library = read_liberty_areas(LIBERTY)
    sram_area = sum(count * macro_area(name) for name, count in counts.items() if name.startswith("RM_IHPSG13"))
    # Leave out the buffers that synthesis inserts, because the floorplan step removes them
    buffer_area = sum(count * library[name] for name, count in counts.items() if re.match(r"sg13g2_buf_\d+$", name))
    cell_area = sum(count * library[name] for name, count in counts.items() if name.startswith("sg13g2_")) - buffer_area

    # Add the growth of every flop into its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1)
    scan_extra = 0.0
    for name, count in counts.items():
        twin = name.replace("sg13g2_df", "sg13g2_sdf")
        if name.startswith("sg13g2_df") and twin in library:
            scan_extra += count * (library[twin] - library[name])

    core_area = outline.polygon_area(outline.core_polygon())
    used = cell_area + scan_extra + sram_area
    utilization = 100.0 * used / core_area

    # Scale the box at a fixed aspect and notch share to reach the target
    margin_area = outline.polygon_area(outline.die_polygon()) - core_area
    notch_share = outline.NOTCH_WIDTH * outline.NOTCH_HEIGHT / (outline.BOX_WIDTH * outline.BOX_HEIGHT)
    box_area = (used / (TARGET_PCT / 100.0) + margin_area) / (1.0 - notch_share)
    aspect = outline.BOX_WIDTH / outline.BOX_HEIGHT
    width = math.sqrt(box_area * aspect)

    print(f"utilization: synthesis buffers {buffer_area / 1e6:.3f} mm2 left out")
    print(f"utilization: cells {cell_area / 1e6:.3f} mm2, scan adds {scan_extra / 1e6:.3f} mm2, SRAMs {sram_area / 1e6:.3f} mm2")
    print(f"utilization: core L {core_area / 1e6:.3f} mm2 in a {outline.BOX_WIDTH:.0f} x {outline.BOX_HEIGHT:.0f} um box")
    print(f"FIGURE start_utilization_pct {utilization:.1f}")
    print(f"utilization: {TARGET_PCT:.0f}% needs a box of about {width:.0f} x {width / aspect:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
