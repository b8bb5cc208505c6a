# ==================================================================
# congestion_map.py : routing demand of the global route, by gcell
# ==================================================================

import re
import sys
from collections import defaultdict

from spare_picture import read_def, read_sizes, write_png

SCALE = 4  # pixels per micron
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
LEVELS = (0.50, 0.75, 0.90, 1.00)


def read_guides(path):
    """Guide boxes of every net: [(x0, y0, x1, y1, layer)] in DEF units."""
    boxes = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4].startswith("M"):
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes.append((x0, y0, x1, y1, fields[4]))
    if not boxes:
        raise SystemExit(f"no guide boxes in {path}")
    return boxes


def read_tracks(path):
    """Track pitch of each layer in its routing direction, in DEF units."""
    text = open(path).read()
    pitches = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        if (layer in HORIZONTAL and axis == "Y") or (layer in VERTICAL and axis == "X"):
            pitches[layer] = int(step)
    missing = [layer for layer in HORIZONTAL + VERTICAL if layer not in pitches]
    if missing:
        raise SystemExit(f"no tracks for {missing} in {path}")
    return pitches


def colour(ratio):
    """Green at no demand through yellow to red at every track used."""
    ratio = max(0.0, min(ratio, 1.2))
    if ratio <= 0.6:
        share = ratio / 0.6
        return (int(30 + 200 * share), int(120 + 100 * share), 40)
    share = min(1.0, (ratio - 0.6) / 0.4)
    return (230, int(220 * (1.0 - share)), 40)


def main(guide_path, def_path, png_path, *lefs):
    boxes = read_guides(guide_path)
    pitches = read_tracks(def_path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read()).group(1))
    die, _, cells = read_def(def_path)
    sizes = read_sizes(lefs)

    # Guides are whole gcells, so the smallest box gives the gcell size
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    origin_x = min(box[0] for box in boxes) % gcell
    origin_y = min(box[1] for box in boxes) % gcell
    columns = int(die[2] * units) // gcell + 1
    rows = int(die[3] * units) // gcell + 1

    # Demand: nets whose guide runs through the gcell along a layer's
    # direction, over the layer's tracks in one gcell. A box of one gcell
    # along that direction holds a via or a pin's access, not a wire, and
    # is left out.
    demand = defaultdict(int)
    for x0, y0, x1, y1, layer in boxes:
        if layer not in pitches:
            continue
        along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
        if along < 2 * gcell:
            continue
        for column in range((x0 - origin_x) // gcell, (x1 - origin_x + gcell - 1) // gcell):
            for row in range((y0 - origin_y) // gcell, (y1 - origin_y + gcell - 1) // gcell):
                demand[(layer, column, row)] += 1
    ratio = {}
    for direction, layers in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        capacity = sum(gcell // pitches[layer] for layer in layers)
        for column in range(columns):
            for row in range(rows):
                used = sum(demand.get((layer, column, row), 0) for layer in layers)
                ratio[(direction, column, row)] = used / capacity

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = [bytearray((20, 20, 24) * width) for _ in range(height)]
    size = gcell / units * SCALE
    for column in range(columns):
        for row in range(rows):
            worst = max(ratio[("horizontal", column, row)], ratio[("vertical", column, row)])
            shade = bytes(colour(worst))
            for y in range(int((origin_y / units * SCALE) + row * size), int((origin_y / units * SCALE) + (row + 1) * size)):
                if 0 <= y < height:
                    line = image[height - 1 - y]
                    for x in range(max(0, int(origin_x / units * SCALE + column * size)),
                                   min(width, int(origin_x / units * SCALE + (column + 1) * size))):
                        line[3 * x:3 * x + 3] = shade

    # Memory outlines in white
    for name, master, x, y, orient in cells:
        if not master.startswith("fake"):
            continue
        w, h = sizes[master]
        for px in range(int(x * SCALE), int((x + w) * SCALE) + 1):
            for py in (int(y * SCALE), int((y + h) * SCALE)):
                if 0 <= px < width and 0 <= py < height:
                    image[height - 1 - py][3 * px:3 * px + 3] = b"\xff\xff\xff"
        for py in range(int(y * SCALE), int((y + h) * SCALE) + 1):
            for px in (int(x * SCALE), int((x + w) * SCALE)):
                if 0 <= px < width and 0 <= py < height:
                    image[height - 1 - py][3 * px:3 * px + 3] = b"\xff\xff\xff"
    write_png(png_path, image)

    print(f"congestion map: gcell {gcell / units:.3f} um, {columns} x {rows} gcells, {len(boxes)} guide boxes")
    for direction in ("horizontal", "vertical"):
        values = [value for (kind, _, _), value in ratio.items() if kind == direction]
        counts = ", ".join(f"{sum(1 for value in values if value >= level)} at {100 * level:.0f}%" for level in LEVELS)
        print(f"congestion map: {direction} demand of the tracks, worst {100 * max(values):.1f}%, gcells {counts} or more")

    # The westmost memory, which the west pins' wires cross
    memories = [(x, y, sizes[master]) for _, master, x, y, _ in cells if master.startswith("fake")]
    if memories:
        x, y, (w, h) = min(memories)
        inside = [(column, row) for column in range(columns) for row in range(rows)
                  if x * units <= origin_x + (column + 0.5) * gcell <= (x + w) * units
                  and y * units <= origin_y + (row + 0.5) * gcell <= (y + h) * units]
        for direction in ("horizontal", "vertical"):
            worst = max(ratio[(direction, column, row)] for column, row in inside)
            print(f"congestion map: over the westmost memory at x {x:.2f} um, worst {direction} demand {100 * worst:.1f}%")
    print(f"congestion map: written to {png_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
