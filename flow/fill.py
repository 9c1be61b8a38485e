# Activ, GatPoly and Metal1 to Metal5 fill for the kit's density rules
import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()


def um(value):
    return round(value / layout.dbu)


def box(left, bottom, right, upper):
    return pya.Box(um(left), um(bottom), um(right), um(upper))


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, corners in shapes:
        cell.shapes(layout.layer(layer, 22)).insert(box(*corners))
    return cell.cell_index()


# Each pattern fills what the previous ones left in the tile. A footprint is the
# shape grown by half the minimum spacing, so fill in neighbouring tiles keeps it.
class TileFill(pya.TileOutputReceiver):
    def __init__(self, patterns):
        self.patterns = patterns

    def put(self, ix, iy, tile, region, dbu, clip):
        for cell_index, footprint, step, margin in self.patterns:
            rest = pya.Region()
            top.fill_region(region, cell_index, footprint, pya.Vector(step.x, 0), pya.Vector(0, step.y),
                            None, rest, margin, None)
            region = rest


def fill(name, expression, inputs, patterns):
    tiles = pya.TilingProcessor()
    tiles.threads = 4
    tiles.dbu = layout.dbu
    tiles.tile_size(100, 100)
    # The border brings in wires just outside the tile before they are grown
    tiles.tile_border(2, 2)
    for key, value in inputs.items():
        tiles.input(key, value)
    tiles.output("fill", TileFill(patterns))
    tiles.queue(f"_output(fill, ({expression}) & _tile)")
    tiles.execute(name)
    print(f"{name} filled")


# Chip area inside the seal ring
# Every fill keeps 5 um from the ring, like drawn Activ (Seal.b).
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
chip = seal.holes().sized(-um(5.0))

# Keep-out areas
# Macros and pads keep out every fill layer, standard cells only Activ and
# GatPoly. The 2 um margin covers wells and implants that reach past an outline.
black_boxes = pya.Region()
cells = pya.Region()
black_box_cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    cells.insert(instance.bbox())
    if name.startswith(("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        black_boxes.insert(instance.bbox())
        black_box_cells.append(instance.cell_index)
open_area = chip - black_boxes.merged().sized(um(2.0))
cells = cells.merged().sized(um(2.0))

# Activ and GatPoly
# Two GatPoly stripes cross each Activ square with a 0.3 um end cap (GFil.j),
# as in the kit's own pattern, so both layers come from the same area.
activ_gatpoly = fill_cell("fill_activ_gatpoly", [
    (1, (0.7, 0.5, 4.3, 4.5)),
    (5, (0.4, 0.8, 4.6, 2.2)),
    (5, (0.4, 3.0, 4.6, 4.4)),
])
fill("activ_gatpoly", "chip - cells", {"chip": chip, "cells": cells}, [
    (activ_gatpoly, box(0, 0, 5.0, 5.0), pya.Vector(um(5.0), um(5.0)), pya.Vector()),
])

# Metal1 to Metal5
# Large squares go into open areas first, then smaller ones into the gaps between
# wires. Metal4 and Metal5 carry so little wiring that fill at the minimum spacing
# would take them over the 60% global maximum (Mn.k), so their fill is spaced 1.2 um.
sizes = [(4.0, 4.0), (2.0, 2.0), (1.0, 3.0), (3.0, 1.0), (1.0, 1.0)]
for metal, layer, space in [("metal1", 8, 0.42), ("metal2", 10, 0.42), ("metal3", 30, 0.42),
                            ("metal4", 50, 1.2), ("metal5", 67, 1.2)]:
    patterns = []
    for width, height in sizes:
        cell_index = fill_cell(f"fill_{metal}_{width:g}x{height:g}", [(layer, (0, 0, width, height))])
        footprint = box(-0.21, -0.21, width + 0.21, height + 0.21)
        step = pya.Vector(um(width + space), um(height + space))
        margin = pya.Vector(um(space - 0.42), um(space - 0.42))
        patterns.append((cell_index, footprint, step, margin))
    shapes = pya.RecursiveShapeIterator(layout, top, layout.layer(layer, 0))
    shapes.unselect_cells(black_box_cells)
    wires = pya.Region(shapes)
    fill(metal, f"open_area - wires.sized({um(0.21)})", {"open_area": open_area, "wires": wires}, patterns)

layout.write(output_file)
