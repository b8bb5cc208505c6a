# ==================================================================
# spare_picture.py : layout picture with the spare clusters marked
# ==================================================================

import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron
COLOURS = {
    "background": (20, 20, 24),
    "row": (44, 44, 52),
    "cell": (70, 110, 150),
    "memory": (190, 200, 120),
    "full": (235, 60, 60),
    "partial": (250, 170, 40),
    "used": (60, 220, 90),
    "ring": (255, 255, 255),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            cells.append((name, master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
    return die, rows, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def write_png(path, image):
    """Write rows of RGB bytes, top row first, as a PNG file."""
    raw = b"".join(b"\x00" + bytes(line) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", len(image[0]) // 3, len(image), 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(def_path, png_path, *lefs):
    # --used FILE marks the clusters of the cells that a change wired
    used = set()
    if lefs and lefs[0] == "--used":
        for line in open(lefs[1]):
            if line.startswith("used "):
                used.add(line.split()[2].split("_")[1])
        lefs = lefs[2:]
    die, rows, cells = read_def(def_path)
    sizes = read_sizes(lefs)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = image[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[3 * x:3 * x + 3] = bytes(colour)

    for x0, y0, x1 in rows:
        fill(x0, y0, x1, y0 + 0.27, COLOURS["row"])

    clusters = {}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"no size for master {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = re.match(r"spare_([fp])\d+_", name)
        if master.startswith("fake"):
            fill(x, y, x + w, y + h, COLOURS["memory"])
        elif kind:
            clusters.setdefault(name.split("_")[1], []).append((x, y, x + w, y + h))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            fill(x, y, x + w, y + h, COLOURS["cell"])

    # Each cluster as a block of colour with a ring around it, so that
    # a cluster a few microns wide shows at this scale
    for cluster, boxes in clusters.items():
        colour = COLOURS["used" if cluster in used else "full" if cluster.startswith("f") else "partial"]
        x0 = min(box[0] for box in boxes) - 1.0
        y0 = min(box[1] for box in boxes) - 1.0
        x1 = max(box[2] for box in boxes) + 1.0
        y1 = max(box[3] for box in boxes) + 1.0
        fill(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5, COLOURS["ring"])
        fill(x0, y0, x1, y1, colour)

    write_png(png_path, image)
    full = sum(1 for cluster in clusters if cluster.startswith("f"))
    print(f"spare picture: {full} full and {len(clusters) - full} partial clusters marked in {png_path}"
          + (f", {len(used)} used by the change" if used else ""))


if __name__ == "__main__":
    main(*sys.argv[1:])
