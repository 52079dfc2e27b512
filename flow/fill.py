# -----------------------------------------------------------------------------
# fill.py : tiled density fill inside the seal ring
# -----------------------------------------------------------------------------
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def merged(number, datatype):
    region = pya.Region(top.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region


# Fill area
# Fill stays inside the seal ring, out of the clear band along its inner edge.
die = top.bbox()
inner = pya.Region(die).sized(-units(float(seal_ring) + 2.0))

# Cell outlines
# No device layer may lie over a cell, so every instance but the router's
# vias keeps Activ and GatPoly fill out. Macros and pads keep out all metal
# fill too, because their views do not show every wire inside them.
via_cells = set()
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") or cell.name.startswith("via"):
        via_cells.add(cell.cell_index())
filler_names = ("sg13g2_fill_", "sg13g2_antennanp")
cells = pya.Region()
blocks = pya.Region()
fillers = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index in via_cells or instance.bbox().area() > die.area() / 2:
        continue
    name = layout.cell(index).name
    box = instance.bbox()
    cells.insert(box)
    if name.startswith(filler_names):
        fillers.insert(box)
    elif not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") \
            or name.startswith("sg13g2_Filler") or name.startswith("sg13g2_Corner"):
        blocks.insert(box)
cells.merge()
blocks.merge()
fillers.merge()
print("fill: %d cell outlines, %d block outlines" % (cells.count(), blocks.count()))


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(*[units(value) for value in box]))
    return cell


# A tile is placed where its box lies wholly in the region, which already
# keeps the spacing to drawn shapes. The pitch adds the space between tiles.
# The tiles are then flattened into the top cell, so that the layout holds no
# cell that the database lacks.
def place(cell, region, box, pitch, name, origin=None):
    target = layout.create_cell(cell.name + "_array")
    region.merge()
    target.fill_region(region, cell.cell_index(), pya.Box(*[units(value) for value in box]),
                       pya.Vector(units(pitch[0]), 0), pya.Vector(0, units(pitch[1])), origin)
    tiles = sum(instance.size() for instance in target.each_inst())
    for index in layout.layer_indexes():
        shapes = pya.Region(target.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(index).insert(shapes)
    layout.delete_cell(target.cell_index())
    layout.delete_cell(cell.cell_index())
    print("fill: %s %d tiles" % (name, tiles))


# Activ and GatPoly
# One 10 x 5 um tile holds an Activ block and a GatPoly block, 1.15 um apart
# within the tile and across its edge, and tiles keep 1.5 um from any cell
# outline.
device_area = inner - cells.sized(units(1.5))
device_tile = fill_cell("baghlan_fill_device", [
    ((1, 22), (0.4, 0.6, 6.0, 4.4)),
    ((5, 22), (7.15, 0.6, 9.25, 4.4))])
place(device_tile, device_area, (0.0, 0.0, 10.0, 5.0), (10.0, 5.0), "Activ and GatPoly")

# Metal1
# Metal1 fill goes outside the cells and between the rails of the filler
# cells, 0.6 um from any drawn Metal1.
metal1 = merged(8, 0) + merged(8, 2)
metal1_area = ((inner - cells.sized(units(1.0))) + fillers) - metal1.sized(units(0.6)) - blocks.sized(units(2.0))
metal1_tile = fill_cell("baghlan_fill_metal1", [((8, 22), (0.0, 0.0, 2.0, 1.6))])
place(metal1_tile, metal1_area, (0.0, 0.0, 2.0, 1.6), (2.6, 2.2), "Metal1")

# Metal2 to Metal5
# Squares of 1.5 um at a 2.2 um pitch keep 0.6 um from drawn metal, and no
# block is filled over. They sit on one grid from the die's origin, because
# tiles placed for each part of the region apart came closer than the 0.42 um
# that fill needs between its shapes.
for number, name in ((10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    drawn = merged(number, 0) + merged(number, 2)
    area = inner - drawn.sized(units(0.6)) - blocks.sized(units(2.0))
    tile = fill_cell("baghlan_fill_" + name.lower(), [((number, 22), (0.0, 0.0, 1.5, 1.5))])
    place(tile, area, (0.0, 0.0, 1.5, 1.5), (2.2, 2.2), name, pya.Point(0, 0))

# TopMetal1 and TopMetal2
# Squares of 8 um at an 11 um pitch keep 3.2 um from drawn top metal.
for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    drawn = merged(number, 0) + merged(number, 2)
    area = inner - drawn.sized(units(3.2)) - blocks.sized(units(3.2))
    tile = fill_cell("baghlan_fill_" + name.lower(), [((number, 22), (0.0, 0.0, 8.0, 8.0))])
    place(tile, area, (0.0, 0.0, 8.0, 8.0), (11.0, 11.0), name, pya.Point(0, 0))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
