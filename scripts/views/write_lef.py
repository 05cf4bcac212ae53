# Abstract LEF

import os
import re
import sys

import odb

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def um(value):
    text = f"{value / dbu:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rect_text(box):
    return f"RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"


def subtract(regions, holes):
    # Cut the holes out of the regions on a grid of all their edges, then
    # merge the free cells into rows and the rows into rectangles.
    xs = sorted({x for box in regions + holes for x in (box[0], box[2])})
    ys = sorted({y for box in regions + holes for y in (box[1], box[3])})
    bands = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        spans = []
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            inside = any(b[0] < middle_x < b[2] and b[1] < middle_y < b[3] for b in regions)
            covered = any(b[0] < middle_x < b[2] and b[1] < middle_y < b[3] for b in holes)
            if inside and not covered:
                if spans and spans[-1][1] == left:
                    spans[-1][1] = right
                else:
                    spans.append([left, right])
        bands.append((bottom, top, [tuple(span) for span in spans]))

    rects = []
    open_rects = {}
    for bottom, top, spans in bands:
        next_open = {}
        for span in spans:
            if span in open_rects and open_rects[span][3] == bottom:
                box = open_rects.pop(span)
                next_open[span] = (box[0], box[1], box[2], top)
            else:
                next_open[span] = (span[0], bottom, span[1], top)
        rects.extend(open_rects.values())
        open_rects = next_open
    rects.extend(open_rects.values())
    return sorted(rects, key=lambda box: (box[1], box[0]))


def outline_rects(points):
    # Split the outline into rectangles on its own corners
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    cells = []
    for bottom, top in zip(ys, ys[1:]):
        for left, right in zip(xs, xs[1:]):
            if inside_polygon(points, (left + right) / 2, (bottom + top) / 2):
                cells.append((left, bottom, right, top))
    return subtract(cells, [])


def inside_polygon(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y):
            if x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                crossings += 1
    return crossings % 2 == 1


# Read the database
odb_file = os.environ["VIEWS_ODB"]
lef_file = os.environ["VIEWS_LEF"]
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
design = block.getName()
print(f"views: abstract of {design} from {os.path.basename(odb_file)}")

# Take the outline from the die polygon
points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
if points[0] == points[-1]:
    points = points[:-1]
die = block.getDieArea()
if die.xMin() != 0 or die.yMin() != 0:
    sys.exit("views: FAIL the die does not start at the origin")
outline = outline_rects(points)
print(f"views: outline of {len(points)} corners in {len(outline)} rectangles")

# Collect the pins by net
signal_pins = []
supply_pins = {}
for bterm in sorted(block.getBTerms(), key=lambda term: natural_key(term.getName())):
    net = bterm.getNet()
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not boxes:
        sys.exit(f"views: FAIL pin {bterm.getName()} has no shape")
    if net.getSigType() in ("POWER", "GROUND"):
        if any(layer != SUPPLY_LAYER for layer, _ in boxes):
            sys.exit(f"views: FAIL supply pin {bterm.getName()} is not on {SUPPLY_LAYER} only")
        supply_pins[bterm.getName()] = (net.getSigType(), boxes)
    else:
        signal_pins.append((bterm, boxes))
if sorted(supply_pins) != ["VDD", "VSS"]:
    sys.exit(f"views: FAIL supply pins {sorted(supply_pins)}, expected VDD and VSS")
print(f"views: {len(signal_pins)} signal pins, "
      + ", ".join(f"{name} {len(boxes)} straps" for name, (_, boxes) in sorted(supply_pins.items())))

# Keep every signal pin on the outline's edge
def on_edge(box):
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2 and y1 in (box[1], box[3]) and min(x1, x2) <= box[0] and box[2] <= max(x1, x2):
            return True
        if x1 == x2 and x1 in (box[0], box[2]) and min(y1, y2) <= box[1] and box[3] <= max(y1, y2):
            return True
    return False


for bterm, boxes in signal_pins:
    for layer, box in boxes:
        if layer not in OBSTRUCTED_LAYERS:
            sys.exit(f"views: FAIL pin {bterm.getName()} on {layer}")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not on_edge(box) or not inside_polygon(points, *centre):
            sys.exit(f"views: FAIL pin {bterm.getName()} is not on the outline's edge")

# Write the macro
lines = [
    f"# Generated by scripts/views/write_lef.py (make views) from the final database of {design}.",
    "# Outline, signal and supply pins, and obstructions over the L only. Do not edit.",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {design}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {design} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(die.xMax())} BY {um(die.yMax())} ;",
]
for bterm, boxes in signal_pins:
    use = "CLOCK" if bterm.getNet().getSigType() == "CLOCK" else "SIGNAL"
    lines += [
        f"  PIN {bterm.getName()}",
        f"    DIRECTION {bterm.getIoType()} ;",
        f"    USE {use} ;",
        "    PORT",
    ]
    for layer, box in boxes:
        lines += [f"      LAYER {layer} ;", f"        {rect_text(box)}"]
    lines += ["    END", f"  END {bterm.getName()}"]
for name, (kind, boxes) in sorted(supply_pins.items()):
    lines += [
        f"  PIN {name}",
        "    DIRECTION INOUT ;",
        f"    USE {kind} ;",
        "    PORT",
        f"      LAYER {SUPPLY_LAYER} ;",
    ]
    lines += [f"        {rect_text(box)}" for _, box in sorted(boxes, key=lambda item: item[1])]
    lines += ["    END", f"  END {name}"]

# Obstruct the L on the signal layers, around the pins, and on the supply
# layer between the straps, so that the top routes over the block on
# TopMetal2 alone.
lines += ["  OBS", "    LAYER OVERLAP ;"]
lines += [f"      {rect_text(box)}" for box in outline]
for layer in OBSTRUCTED_LAYERS + [SUPPLY_LAYER]:
    if layer == SUPPLY_LAYER:
        holes = [box for _, boxes in supply_pins.values() for _, box in boxes]
    else:
        holes = [box for _, boxes in signal_pins for pin_layer, box in boxes if pin_layer == layer]
    rects = subtract(outline, holes)
    print(f"views: {layer} obstruction in {len(rects)} rectangles around {len(holes)} pin shapes")
    lines += [f"    LAYER {layer} ;"] + [f"      {rect_text(box)}" for box in rects]
lines += ["  END", f"END {design}", "", "END LIBRARY"]

with open(lef_file, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"views: wrote {lef_file}")
