# ==================================================================
# bad_masks.py : GDS copy with one cell moved by a site
# ==================================================================

# Run by KLayout with -rd for source and out (GDS files) and, optionally,
# instance (a name from the DEF). Without an instance, the middle one by
# name of the logic cells is moved. The move is one placement site of
# the kit's standard cells (SITE asap7sc7p5t, 0.054 um) to the east.

import sys

import pya

SITE_WIDTH = 0.054

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Logic cells, named by the DEF's instance property
candidates = {}
for placed in top.each_inst():
    name = placed.property(1)
    cell = layout.cell(placed.cell_index)
    if name is None or cell.bbox().empty():
        continue
    if cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    candidates[name] = placed

wanted = globals().get("instance") or sorted(candidates)[len(candidates) // 2]
if wanted not in candidates:
    print("bad_masks: no logic cell instance %s in %s" % (wanted, source))
    sys.exit(1)

moved = candidates[wanted]
before = moved.bbox()
step = int(round(SITE_WIDTH / layout.dbu))
moved.transform(pya.Trans(step, 0))
after = moved.bbox()

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("bad_masks: moved %s (%s) by %.3f um east, from %s to %s um, written to %s"
      % (wanted, layout.cell(moved.cell_index).name, step * layout.dbu,
         before.to_dtype(layout.dbu), after.to_dtype(layout.dbu), out))
