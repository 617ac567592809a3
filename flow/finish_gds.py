# Front-end and core metal fill, and every added cell flattened into the top cell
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
grid = 5


def um(value):
    return int(round(value * micron))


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


# Tile offsets wherever a footprint fits the region, in passes on one
# lattice each, shifted by half a pitch from pass to pass. Each pass fills
# what the earlier ones left, less their gaps. KLayout's own multi-pass and
# per-polygon fill left tiles 0.32 um apart here.
def place_tiles(region, footprint, pitch_x, pitch_y):
    gap_x = pitch_x - footprint.width()
    gap_y = pitch_y - footprint.height()
    half_x = pitch_x // 2 - pitch_x // 2 % grid
    half_y = pitch_y // 2 - pitch_y // 2 % grid
    tile = layout.create_cell("fill_tile")
    offsets = []
    for origin in (db.Point(0, 0), db.Point(half_x, half_y), db.Point(half_x, 0), db.Point(0, half_y)):
        holder = layout.create_cell("fill_holder")
        holder.fill_region(region, tile.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                           origin, None, db.Vector(), None, db.Box())
        found = [transform.disp for instance in holder.each_inst() for transform in instance.cell_inst.each_trans()]
        layout.delete_cell(holder.cell_index())
        offsets += found
        if found:
            region = region - db.Region([footprint.moved(offset) for offset in found]).sized(gap_x, gap_y)
    layout.delete_cell(tile.cell_index())
    return offsets


# Tiles into the top cell, less any whose shapes break a space rule. Each
# group is a list of offsets and the shapes of its tile as (layer, box,
# space) with the kit's space for that fill layer.
def insert_tiles(groups):
    crowded = set()
    for layer in {layer for _, shapes in groups for layer, _, _ in shapes}:
        placed = db.Region()
        space = 0
        for offsets, shapes in groups:
            for shape_layer, box, shape_space in shapes:
                if shape_layer == layer:
                    placed.insert(db.Region([box.moved(offset) for offset in offsets]))
                    space = max(space, shape_space)
        markers = placed.space_check(space).polygons(1)
        crowded |= {polygon.bbox() for polygon in placed.interacting(markers).each()}
    kept = dropped = 0
    for offsets, shapes in groups:
        for offset in offsets:
            if any(box.moved(offset) in crowded for _, box, _ in shapes):
                dropped += 1
                continue
            for layer, box, _ in shapes:
                top.shapes(layer).insert(box.moved(offset))
            kept += 1
    return kept, dropped


# Cell outlines, vias apart
routing_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
metal_only = {}


def holds_metal_only(index):
    if index not in metal_only:
        cell = layout.cell(index)
        metal_only[index] = all(cell.shapes(layer).is_empty() or layout.get_info(layer).layer in routing_layers
                                for layer in layout.layer_indexes()) \
            and all(holds_metal_only(child.cell_index) for child in cell.each_inst())
    return metal_only[index]


outlines = db.Region()
for instance in top.each_inst():
    if not holds_metal_only(instance.cell_index):
        outlines.insert(instance.bbox())
outlines.merge()

# The abutting pad cells merge into one ring, whose largest hole is the core
holes = []
for polygon in outlines.each():
    for hole in range(polygon.holes()):
        holes.append(db.Polygon(list(polygon.each_point_hole(hole))))
if not holes:
    sys.exit("finish_gds: the pad cells form no closed ring")
core = db.Region(max(holes, key=lambda polygon: polygon.area()))

# SRAMs, found by the kit's SRAM marker layer in their bit-cell arrays
sram_marker = layout.find_layer(25, 0)
macro_cells = set()
if sram_marker is not None:
    macro_cells = {instance.cell_index for instance in top.each_inst()
                   if not layout.cell(instance.cell_index).bbox_per_layer(sram_marker).empty()}
macros = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell_index in macro_cells])

# Activ and GatPoly fill
# The kit's macro for them had not finished after ten minutes on this die,
# and it also fills inside cell outlines. Each tile is a dummy transistor
# after the kit's own coarse fill style: Activ 4.6 x 5.0 um crossed by
# GatPoly 5.0 x 3.6 um, whose ends reach 0.2 um past the Activ (GFil.j asks
# 0.18 um). The tiles keep 1.5 um (the largest of the kit's front-end fill
# spacings) from every cell outline and 10 um inside the seal ring, twice its
# Seal.b spacing. Half the die is pad ring, so the ring between the seal and
# the bond pads and between the pads and the core carries most of it.
seal = db.Region(top.shapes(layout.layer(39, 0))).merged()
inside_seal = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside_seal.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside_seal.is_empty():
    sys.exit("finish_gds: no seal ring in the top cell")

front_end = db.Region()
for layer in [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
              (46, 21)]:
    index = layout.find_layer(*layer)
    if index is not None:
        front_end.insert(top.shapes(index))
clearance = um(1.5)
free = inside_seal.sized(-um(10)) - outlines.sized(clearance) - front_end.sized(clearance)

activ_filler = layout.layer(1, 22)
gatpoly_filler = layout.layer(5, 22)
tile_shapes = [(activ_filler, db.Box(um(0.2), 0, um(4.8), um(5.0)), um(0.42)),
               (gatpoly_filler, db.Box(0, um(0.7), um(5.0), um(4.3)), um(0.8))]
offsets = place_tiles(free, db.Box(0, 0, um(5.0), um(5.0)), um(5.9), um(5.6))
tiles, dropped = insert_tiles([(offsets, tile_shapes)])
print(f"finish_gds: {tiles} Activ and GatPoly tiles ({dropped} dropped)")

# Metal2 to Metal5 fill in the core
# The kit's metal fill leaves the routed core near 16%, because between
# wires mostly its 1 um squares at 2.5 to 3 um pitch fit, and the 800 um
# windows over the core missed the kit's 25%. Inside the pad ring its fill
# is replaced by 2 um squares at 3 um pitch and 1 um squares at 1.5 um pitch
# in what is left. Fill keeps 0.5 um from wires (the kit's MFil.c asks
# 0.42 um), 1 um from lines wider than 10 um and from the SRAMs on the
# layers that they use, and stays off Metal*:nofill, NoMetFiller and TRANS.
core_box = core.bbox()
search = core_box.enlarged(um(2), um(2))
blocked = db.Region()
for layer in [(160, 0), (26, 0)]:
    index = layout.find_layer(*layer)
    if index is not None:
        blocked.insert(db.Region(db.RecursiveShapeIterator(layout, top, index, search, True)))
blocked = blocked.sized(um(1.0))

for number in (10, 30, 50, 67):
    filler = layout.layer(number, 22)
    kit_fill = top.shapes(filler)
    kit_region = db.Region(kit_fill)
    replaced = kit_region.inside(core).count()
    kept = kit_region.not_inside(core)
    kit_fill.clear()
    kit_fill.insert(kept)

    drawn = db.Region()
    for datatype in (0, 2, 23):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, search, True)
        if number != 67:
            shapes.unselect_cells(list(macro_cells))
        drawn.insert(db.Region(shapes))
    drawn.merge()
    wide = drawn.sized(-um(5)).sized(um(5))

    free = core.sized(-um(0.5)) - drawn.sized(um(0.5)) - wide.sized(um(1.0)) - kept.sized(um(0.5)) - blocked
    if number != 67:
        free -= macros.sized(um(1.0))
    large = place_tiles(free, db.Box(0, 0, um(2), um(2)), um(3), um(3))
    left = free - db.Region([db.Box(0, 0, um(2), um(2)).moved(offset) for offset in large]).sized(um(0.5))
    small = place_tiles(left, db.Box(0, 0, um(1), um(1)), um(1.5), um(1.5))
    squares, dropped = insert_tiles([(large, [(filler, db.Box(0, 0, um(2), um(2)), um(0.42))]),
                                     (small, [(filler, db.Box(0, 0, um(1), um(1)), um(0.42))])])
    print(f"finish_gds: Metal layer {number}, {replaced} kit fill shapes replaced by {squares} squares ({dropped} dropped)")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
