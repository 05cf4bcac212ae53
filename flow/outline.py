#!/usr/bin/env python3
"""L-shaped outline of l2corr."""

import argparse
import math

# Site grid of the kit's CoreSite
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Bounding box at 1.4:1, sized for 53% after the 12-channel synthesis, and the
# south-east notch at half its width and 60% of its height (30% of its area)
BOX_WIDTH = 3136.0
BOX_HEIGHT = 2240.0
NOTCH_WIDTH = 0.5 * BOX_WIDTH
NOTCH_HEIGHT = 0.6 * BOX_HEIGHT

# Space between the die edge and the rows, and the empty halo around the notch
EDGE_MARGIN = 10.0
NOTCH_HALO = 10.0


def snap_up(value, origin, step):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, origin, step):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def die_polygon():
    notch_x = BOX_WIDTH - NOTCH_WIDTH
    return [(0.0, 0.0), (notch_x, 0.0), (notch_x, NOTCH_HEIGHT),
            (BOX_WIDTH, NOTCH_HEIGHT), (BOX_WIDTH, BOX_HEIGHT), (0.0, BOX_HEIGHT)]


def core_polygon():
    # Snap every corner to the site grid so that rows fill the L exactly
    left = snap_up(EDGE_MARGIN, 0.0, SITE_WIDTH)
    bottom = snap_up(EDGE_MARGIN, 0.0, ROW_HEIGHT)
    right = snap_down(BOX_WIDTH - EDGE_MARGIN, left, SITE_WIDTH)
    top = snap_down(BOX_HEIGHT - EDGE_MARGIN, bottom, ROW_HEIGHT)
    inner_x = snap_down(BOX_WIDTH - NOTCH_WIDTH - NOTCH_HALO, left, SITE_WIDTH)
    inner_y = snap_up(NOTCH_HEIGHT + NOTCH_HALO, bottom, ROW_HEIGHT)
    return [(left, bottom), (inner_x, bottom), (inner_x, inner_y),
            (right, inner_y), (right, top), (left, top)]


def notch_box():
    return (BOX_WIDTH - NOTCH_WIDTH, 0.0, BOX_WIDTH, NOTCH_HEIGHT)


def polygon_area(points):
    total = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def flat(points):
    return " ".join(f"{x:.2f} {y:.2f}" for x, y in points)


def main():
    parser = argparse.ArgumentParser(description="Print the outline of l2corr")
    parser.add_argument("item", choices=["die", "core", "notch", "areas"])
    item = parser.parse_args().item
    if item == "die":
        print(flat(die_polygon()))
    elif item == "core":
        print(flat(core_polygon()))
    elif item == "notch":
        print(" ".join(f"{value:.2f}" for value in notch_box()))
    else:
        box = BOX_WIDTH * BOX_HEIGHT
        notch = NOTCH_WIDTH * NOTCH_HEIGHT
        print(f"box_um2 {box:.0f}")
        print(f"aspect {BOX_WIDTH / BOX_HEIGHT:.3f}")
        print(f"notch_pct {100.0 * notch / box:.1f}")
        print(f"die_um2 {polygon_area(die_polygon()):.0f}")
        print(f"core_um2 {polygon_area(core_polygon()):.0f}")


if __name__ == "__main__":
    main()
