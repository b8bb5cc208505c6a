# ==================================================================
# compare_masks.py : base layers of two GDS files, flat XOR
# ==================================================================

# Run by KLayout with -rd for reference and changed (the two GDS files)
# and, optionally, threads and tile (um). Whatever cannot be judged is a
# miss, and any miss gives exit status 1.

import collections
import os
import sys
import time

import pya

# ------------------------------------------------------------------
# Layer table of the ASAP7 kit
# ------------------------------------------------------------------

# Numbers and names as KLayout/asap7.lyp and the LEF/DEF layer map of
# KLayout/asap7.lyt give them. The last column marks a layer that must
# hold shapes (or texts) in a merged layout: the die area, and each layer
# that every standard cell library of the kit draws.
BASE_LAYERS = [
    (1,   0,   "well",           True),
    (1,   251, "well pin",       True),
    (2,   0,   "fin",            True),
    (3,   251, "P_SUB pin",      True),
    (7,   0,   "Gate",           True),
    (7,   2,   "Gate label",     False),
    (7,   3,   "Gate net",       False),
    (7,   251, "Gate pin",       False),
    (8,   0,   "Dummy",          False),
    (10,  0,   "GCut",           True),
    (11,  0,   "Active",         True),
    (12,  0,   "Nselect",        True),
    (13,  0,   "Pselect",        True),
    (16,  0,   "LIG",            True),
    (16,  2,   "LIG label",      False),
    (16,  3,   "LIG net",        False),
    (16,  4,   "LIG blockage",   False),
    (16,  251, "LIG pin",        False),
    (17,  0,   "LISD",           True),
    (17,  2,   "LISD label",     False),
    (17,  3,   "LISD net",       False),
    (17,  4,   "LISD blockage",  False),
    (17,  251, "LISD pin",       False),
    (18,  0,   "V0",             True),
    (18,  4,   "V0 blockage",    False),
    (18,  251, "V0 pin",         False),
    (29,  0,   "V0 label",       False),
    (88,  0,   "SDT",            True),
    (88,  4,   "SDT blockage",   False),
    (97,  0,   "SLVT",           False),
    (98,  0,   "LVT",            False),
    (99,  0,   "SRAMDRC",        False),
    (100, 0,   "BOUNDARY",       True),
    (101, 0,   "TEXT",           False),
    (110, 0,   "SRAMVT",         False),
    (235, 0,   "DIEAREA",        True),
    (235, 5,   "Die Area",       False),
]

# The DEF's placement regions (REGIONS in asap7.lyt) carry no number in
# the kit. The GDS writer numbers them after the layers read before
# them, which gives 31/0 in this flow. A layout that puts them on
# another number fails as an unknown layer, never passes.
BASE_LAYERS.append((31, 0, "REGIONS", False))

# Routing metals and the vias between them, with their purposes. M1 is
# a routing metal because the router may wire a spare's pins on it. V0,
# below M1, stays with the base layers.
METALS = [
    ("M1", 19),
    ("M2", 20),
    ("M3", 30),
    ("M4", 40),
    ("M5", 50),
    ("M6", 60),
    ("M7", 70),
    ("M8", 80),
    ("M9", 90),
]
VIAS = [
    ("V1", 21),
    ("V2", 25),
    ("V3", 35),
    ("V4", 45),
    ("V5", 55),
    ("V6", 65),
    ("V7", 75),
    ("V8", 85),
    ("V9", 95),
]
METAL_PURPOSES = {0: "", 2: "label", 3: "net", 4: "blockage", 251: "pin"}
VIA_PURPOSES   = {0: "", 4: "blockage", 251: "pin"}

LayerEntry = collections.namedtuple("LayerEntry", "layer datatype name kind required")

TABLE = {}
for layer, datatype, name, required in BASE_LAYERS:
    TABLE[(layer, datatype)] = LayerEntry(layer, datatype, name, "base", required)
for purposes, kind, names in ((METAL_PURPOSES, "metal", METALS), (VIA_PURPOSES, "via", VIAS)):
    for name, layer in names:
        for datatype, purpose in purposes.items():
            TABLE[(layer, datatype)] = LayerEntry(layer, datatype, (name + " " + purpose).strip(), kind, False)

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

misses = []


def line(verdict, text):
    if verdict == "MISS":
        misses.append(text)
    print("%-4s  %s" % (verdict, text))
    sys.stdout.flush()


def finish(changed_layers):
    if misses:
        print("mask check: %d misses" % len(misses))
        sys.exit(1)
    if changed_layers:
        print("mask check: every base layer identical, %d metal and via layers changed (%s)"
              % (len(changed_layers), ", ".join(changed_layers)))
    else:
        print("mask check: every base layer identical, no metal or via layer changed")
    sys.exit(0)


def label(entry):
    return "%-7s %-14s" % ("%d/%d" % (entry.layer, entry.datatype), entry.name)


def number(value):
    return "{:,}".format(value)


# ------------------------------------------------------------------
# Flat counts and placements
# ------------------------------------------------------------------

def placements(layout, top):
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + times * instance.size()
    return count


def flat_counts(layout, count):
    result = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = 0
        texts = 0
        for index, times in count.items():
            cell_shapes = layout.cell(index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
            shapes += times * (cell_shapes.size() - cell_texts)
            texts += times * cell_texts
        result[(info.layer, info.datatype)] = (shapes, texts)
    return result


def flat_texts(layout, top, layer_index):
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = pya.Shapes.STexts
    found = collections.Counter()
    for text in pya.Texts(iterator).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def empty_cell_placements(layout, top):
    """Placements of cells that hold no shapes, such as memory abstracts."""
    found = collections.Counter()
    iterator = pya.RecursiveInstanceIterator(layout, top)
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.bbox().empty():
            found[(cell.name, str(iterator.trans() * iterator.inst_trans()))] += 1
        iterator.next()
    return found


def placed_at(layout, top, box):
    """Instances that the DEF named, with cell and placement, touching a box."""
    found = set()
    for placed in top.each_touching_inst(box):
        name = placed.property(1)
        if name is not None:
            found.add((name, layout.cell(placed.cell_index).name, str(placed.dcplx_trans)))
    return found


def plural(count, word):
    return "%s %s%s" % (number(count), word, "" if count == 1 else "s")


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

def read(role, path):
    if not path or not os.path.isfile(path):
        line("MISS", "%s GDS %s is missing" % (role, path))
        return None
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        line("MISS", "%s GDS %s cannot be read: %s" % (role, path, str(error).splitlines()[0]))
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        line("MISS", "%s GDS %s has %d top cells" % (role, path, len(tops)))
        return None
    return layout


def main():
    reference_path = globals().get("reference")
    changed_path = globals().get("changed")
    threads = int(globals().get("threads", os.cpu_count() or 4))
    tile = float(globals().get("tile", 40))
    print("compare_masks: %s against %s" % (changed_path, reference_path))

    start = time.time()
    reference = read("reference", reference_path)
    changed = read("changed", changed_path)
    if reference is None or changed is None:
        finish([])
    read_seconds = time.time() - start

    # Top cell, grid and die
    reference_top = reference.top_cell()
    changed_top = changed.top_cell()
    if reference_top.name == changed_top.name:
        line("pass", "top cell %s in both files" % reference_top.name)
    else:
        line("MISS", "top cell %s in the reference, %s in the changed file" % (reference_top.name, changed_top.name))
    if abs(reference.dbu - changed.dbu) > 1e-12:
        line("MISS", "database unit %g um in the reference, %g um in the changed file" % (reference.dbu, changed.dbu))
        finish([])
    dbu = reference.dbu

    dies = []
    for layout, top in ((reference, reference_top), (changed, changed_top)):
        die_layer = layout.find_layer(235, 0)
        die = None if die_layer is None else pya.Region(top.begin_shapes_rec(die_layer)).bbox()
        dies.append((die, top.bbox()))
    (reference_die, reference_extent), (changed_die, changed_extent) = dies
    if reference_die is None or changed_die is None or reference_die.empty() or changed_die.empty():
        line("MISS", "die cannot be judged, no DIEAREA shape (235/0) in %s"
             % " or ".join(role for role, die in (("the reference", reference_die), ("the changed file", changed_die))
                           if die is None or die.empty()))
    elif reference_die != changed_die:
        line("MISS", "die %s um in the reference, %s um in the changed file"
             % (reference_die.to_dtype(dbu), changed_die.to_dtype(dbu)))
    elif not reference_extent.inside(reference_die) or not changed_extent.inside(changed_die):
        line("MISS", "shapes outside the die %s um, extents %s and %s um"
             % (reference_die.to_dtype(dbu), reference_extent.to_dtype(dbu), changed_extent.to_dtype(dbu)))
    else:
        line("pass", "die %.3f x %.3f um at (%.3f, %.3f) in both files, every shape inside"
             % (reference_die.width() * dbu, reference_die.height() * dbu, reference_die.left * dbu,
                reference_die.bottom * dbu))

    # Memories are kept as empty abstracts, so no layer shows where they
    # stand. Their placements are compared by cell and transformation.
    reference_empty = empty_cell_placements(reference, reference_top)
    changed_empty = empty_cell_placements(changed, changed_top)
    empty_cells = sorted(set(name for name, _ in reference_empty) | set(name for name, _ in changed_empty))
    if reference_empty == changed_empty:
        line("pass", "%d placements of %d cells without shapes equal (%s)"
             % (sum(reference_empty.values()), len(empty_cells), ", ".join(empty_cells) or "none"))
    else:
        differing = (reference_empty - changed_empty) + (changed_empty - reference_empty)
        line("MISS", "placements of cells without shapes differ: %s"
             % ", ".join("%s at %s" % key for key in sorted(differing)[:4]))

    # Flat counts and the layers to compare
    reference_counts = flat_counts(reference, placements(reference, reference_top))
    changed_counts = flat_counts(changed, placements(changed, changed_top))
    present = set(reference_counts) | set(changed_counts)
    for key in sorted(present - set(TABLE)):
        shapes = [reference_counts.get(key, (0, 0)), changed_counts.get(key, (0, 0))]
        line("MISS", "%-7s %-14s not in the layer table, %s and %s shapes, %s and %s texts"
             % ("%d/%d" % key, "unknown", number(shapes[0][0]), number(shapes[1][0]),
                number(shapes[0][1]), number(shapes[1][1])))

    # Every metal and via drawing layer is listed, present or not
    listed = [key for key in sorted(TABLE)
              if key in present or TABLE[key].required or (TABLE[key].kind != "base" and key[1] == 0)]
    compared = [TABLE[key] for key in listed]
    absent = [TABLE[key] for key in sorted(TABLE) if key not in listed]

    # Flat XOR of every layer in one tiled pass
    start = time.time()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    differences = {}
    script = []
    for position, entry in enumerate(compared):
        key = (entry.layer, entry.datatype)
        if reference_counts.get(key, (0, 0))[0] == 0 and changed_counts.get(key, (0, 0))[0] == 0:
            continue
        inputs = []
        for side, layout, top in (("a", reference, reference_top), ("b", changed, changed_top)):
            name = "%s%d" % (side, position)
            layer_index = layout.find_layer(entry.layer, entry.datatype)
            if layer_index is None:
                processor.input(name, pya.Region())
            else:
                processor.input(name, top.begin_shapes_rec(layer_index))
            inputs.append(name)
        differences[key] = pya.Region()
        processor.output("x%d" % position, differences[key])
        script.append("_output(x%d, %s ^ %s);" % (position, inputs[0], inputs[1]))
    if script:
        processor.queue(" ".join(script))
        processor.execute("mask comparison")
    xor_seconds = time.time() - start

    # Verdict of each layer
    start = time.time()
    changed_layers = []
    for entry in compared:
        key = (entry.layer, entry.datatype)
        reference_shapes, reference_text_count = reference_counts.get(key, (0, 0))
        changed_shapes, changed_text_count = changed_counts.get(key, (0, 0))
        counts = []
        if reference_shapes or changed_shapes:
            counts.append("%s and %s shapes" % (number(reference_shapes), number(changed_shapes)))
        if reference_text_count or changed_text_count:
            counts.append("%s and %s texts" % (number(reference_text_count), number(changed_text_count)))
        counts = ", ".join(counts) or "absent from both files"

        totals = (("reference", reference_shapes + reference_text_count),
                  ("changed file", changed_shapes + changed_text_count))
        empty_in = [role for role, total in totals if total == 0]
        if entry.required and empty_in:
            line("MISS", "%s empty in the %s, %s" % (label(entry), " and the ".join(empty_in), counts))
            continue

        difference = differences.get(key, pya.Region()).merged()
        text_difference = 0
        text_area = pya.Box()
        if reference_text_count or changed_text_count:
            reference_texts = collections.Counter()
            changed_texts = collections.Counter()
            if reference_text_count:
                reference_texts = flat_texts(reference, reference_top, reference.find_layer(entry.layer, entry.datatype))
            if changed_text_count:
                changed_texts = flat_texts(changed, changed_top, changed.find_layer(entry.layer, entry.datatype))
            differing = (reference_texts - changed_texts) + (changed_texts - reference_texts)
            text_difference = sum(differing.values())
            for _, x, y in differing:
                text_area += pya.Box(x, y, x, y)

        if difference.is_empty() and text_difference == 0:
            if reference_shapes != changed_shapes:
                counts += " over the same area"
            if entry.kind == "base":
                line("pass", "%s identical, %s" % (label(entry), counts))
            else:
                line("pass", "%s unchanged, %s" % (label(entry), counts))
            continue

        found = []
        if not difference.is_empty():
            found.append("%s of %.4f um2 within %s um"
                         % (plural(difference.count(), "polygon"), difference.area() * dbu * dbu,
                            difference.bbox().to_dtype(dbu)))
        if text_difference:
            found.append(plural(text_difference, "text"))
        if entry.kind != "base":
            line("info", "%s changed, %s, difference %s" % (label(entry), counts, ", ".join(found)))
            changed_layers.append(entry.name)
            continue

        # Instances behind a base layer difference. Those that stand in
        # one file alone, or elsewhere in the other, have moved or changed.
        area = difference.bbox() + text_area
        before = placed_at(reference, reference_top, area)
        after = placed_at(changed, changed_top, area)
        where = "moved or changed"
        names = sorted(set("%s (%s)" % placement[:2] for placement in before ^ after))
        if not names:
            where = "near"
            names = sorted(set("%s (%s)" % placement[:2] for placement in before | after))
        if names:
            found.append("%s %s%s" % (where, ", ".join(names[:3]),
                                      " and %d more" % (len(names) - 3) if len(names) > 3 else ""))
        line("MISS", "%s differs, %s, difference %s" % (label(entry), counts, ", ".join(found)))

    if absent:
        line("pass", "absent from both files: %s" % ", ".join("%d/%d %s" % (entry.layer, entry.datatype, entry.name)
                                                              for entry in absent))
    print("compare_masks: read in %.0f s, XOR of %d layers in %.0f s on %d threads, texts and report in %.0f s"
          % (read_seconds, len(script), xor_seconds, threads, time.time() - start))
    finish(changed_layers)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    line("MISS", "the comparison stopped: %s" % str(error).splitlines()[0])
    finish([])
