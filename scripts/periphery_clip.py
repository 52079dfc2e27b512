# -----------------------------------------------------------------------------
# periphery_clip.py : die band around the core, flattened
# -----------------------------------------------------------------------------
# klayout -zz -rd input=GDS -rd output=GDS -rd band=UM -r scripts/periphery_clip.py
import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"periphery_clip: FAIL, {len(tops)} top cells in {input}")
    sys.exit(1)
top = tops[0]
die = top.bbox()
width = int(round(float(band) / layout.dbu))
if die.empty() or 2 * width >= min(die.width(), die.height()):
    print(f"periphery_clip: FAIL, a band of {band} um does not fit the die {die}")
    sys.exit(1)

# Four strips that meet at the corners without overlap
left, bottom, right, upper = die.left, die.bottom, die.right, die.top
strips = [
    db.Box(left, bottom, right, bottom + width),
    db.Box(left, upper - width, right, upper),
    db.Box(left, bottom + width, left + width, upper - width),
    db.Box(right - width, bottom + width, right, upper - width),
]

band_layout = db.Layout()
band_layout.dbu = layout.dbu
band_top = band_layout.create_cell(top.name)
for strip in strips:
    clipped = layout.cell(layout.clip(top.cell_index(), strip))
    part = band_layout.create_cell(f"strip_{strips.index(strip)}")
    part.copy_tree(clipped)
    band_top.insert(db.CellInstArray(part.cell_index(), db.Trans()))
band_top.flatten(-1, True)
band_layout.write(output)
print(f"periphery_clip: band of {band} um cut from {input}")
print(f"periphery_clip: top {top.name}")
print("periphery_clip: die " + " ".join(f"{value * layout.dbu:.3f}" for value in (left, bottom, right, upper)))
