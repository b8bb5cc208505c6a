# ==================================================================
# gds_merge.py : final DEF streamed with the kit's cell layouts
# ==================================================================

# Run by KLayout with -rd for design (the DEF), inputs and out. The
# inputs file, which the finish stage writes, names the technology file,
# the LEF and GDS files and the cells that may lack a layout, one on a
# line after its kind. Every cell of the DEF that a LEF defines is
# replaced by its layout from the GDS files, and a cell without one is
# kept as its LEF abstract only where allow_empty matches its name.

import re
import sys

import pya


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


lef_files = []
gds_files = []
allow_empty = None
tech = None
with open(inputs) as listing:
    for line in listing:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind == "tech":
            tech = value
        elif kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            gds_files.append(value)
        elif kind == "allow_empty":
            allow_empty = value
        else:
            print("gds_merge: unknown line in %s: %s" % (inputs, line.strip()))
            sys.exit(1)
if tech is None or allow_empty is None or not lef_files or not gds_files:
    print("gds_merge: %s lacks the technology, LEF, GDS or allow_empty lines" % inputs)
    sys.exit(1)

# Layer map and reader settings of the platform, with the LEF files given
# here, since the technology file's own paths count from elsewhere
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

library = pya.Layout()
for path in gds_files:
    library.read(path)

# Cell layouts replace the abstracts
wanted = macro_names(lef_files)
missing = []
kept = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in wanted:
        continue
    source = library.cell(cell.name)
    if source is None:
        if re.fullmatch(allow_empty, cell.name):
            kept.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print("gds_merge: no layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)

# Without the library and cell dates, a rebuild of the same DEF gives the
# same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds_merge: %d cells from the kit's layouts, %d kept as abstracts (%s), top %s, written to %s"
      % (replaced, len(kept), ", ".join(sorted(kept)), top.name, out))
