# Front-end fill, and every added cell flattened into the top cell
#
# python3 flow/finish_gds.py IN.gds OUT.gds
# IN.gds holds the merged layout with the kit's seal ring and metal fill.

import sys
import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
micron = int(round(1.0 / layout.dbu))

# The seal ring and the fill go into the top cell as plain shapes, so that
# the cells of the GDS stay those of the database
def flatten_into_top(names):
    """Copies the shapes of the named cells' instances into the top cell and
    removes the cells. Flattening instance by instance is quadratic here."""
    indexes = {layout.cell(i.cell_index).name: i.cell_index for i in top.each_inst()}
    chosen = {index for name, index in indexes.items() if names(name)}
    placements = {index: [] for index in chosen}
    for instance in top.each_inst():
        if instance.cell_index in chosen:
            placements[instance.cell_index].extend(instance.cell_inst.each_cplx_trans())
    for index, transforms in placements.items():
        for layer in layout.layer_indexes():
            polygons = [shape.polygon for shape in layout.cell(index).shapes(layer).each()
                        if shape.is_box() or shape.is_polygon() or shape.is_path()]
            if not polygons:
                continue
            target_shapes = top.shapes(layer)
            for transform in transforms:
                for polygon in polygons:
                    target_shapes.insert(polygon.transformed(transform))
    for index in chosen:
        layout.prune_cell(index, -1)


flatten_into_top(lambda name: name == "sealring" or name.endswith("FILL_CELL"))

# Activ and GatPoly fill. The kit's macro for them had not finished after
# ten minutes on this die, and it also fills inside cell outlines. The free
# area is cut into slots of 6 x 6 um in a checkerboard of Activ and GatPoly
# squares of 4.85 um (1.15 um apart), and a slot is kept where it lies
# 1.5 um clear of every instance and inside the seal ring.
outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = db.Region(seal.bbox()).sized(-50 * micron)
free = inside - outlines.sized(int(1.5 * micron))

pitch = 6 * micron
side = int(4.85 * micron)
offset = (pitch - side) // 2
box = free.bbox()
layers = {0: layout.layer(1, 22), 1: layout.layer(5, 22)}
for row in range(box.bottom // pitch, box.top // pitch + 1):
    band = free & db.Region(db.Box(box.left, row * pitch, box.right, (row + 1) * pitch))
    if band.is_empty():
        continue
    slots = db.Region()
    slots.merged_semantics = False
    for column in range(box.left // pitch, box.right // pitch + 1):
        slots.insert(db.Box(column * pitch, row * pitch, (column + 1) * pitch, (row + 1) * pitch))
    for slot in slots.inside(band).each():
        corner = slot.bbox().p1
        kind = (corner.x // pitch + row) % 2
        top.shapes(layers[kind]).insert(
            db.Box(corner.x + offset, corner.y + offset, corner.x + offset + side, corner.y + offset + side))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
