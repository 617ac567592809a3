#!/usr/bin/env python3
"""The metal fill of a final GDS, written into a copy of its DEF as FILLS."""
import argparse
import sys

import klayout.db as db

# GDS layer numbers of the routing metals, by their LEF names
METALS = {'Metal1': 8, 'Metal2': 10, 'Metal3': 30, 'Metal4': 50, 'Metal5': 67, 'TopMetal1': 126, 'TopMetal2': 134}
FILL_DATATYPE = 22


def fail(text):
    print(f'FAIL  fill: {text}')
    sys.exit(1)


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                return int(words[3])
            if words[:1] == ['COMPONENTS']:
                break
    fail(f'{path} has no UNITS line ahead of its components')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('def_in')
    parser.add_argument('def_out')
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f'{args.gds} could not be read: {error}')
    top = layout.top_cell()
    scale = def_units(args.def_in) * layout.dbu

    # Fill shapes of each metal, merged where the tiles touch
    fills = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            fills[name] = region
    if not fills:
        fail(f'{args.gds} holds no metal fill (datatype {FILL_DATATYPE} on {", ".join(METALS)})')

    lines = []
    for name, region in fills.items():
        for polygon in region.each():
            points = [(round(point.x * scale), round(point.y * scale)) for point in polygon.each_point_hull()]
            if polygon.is_box():
                box = polygon.bbox()
                lines.append(f'- LAYER {name} RECT ( {round(box.left * scale)} {round(box.bottom * scale)} ) '
                             f'( {round(box.right * scale)} {round(box.top * scale)} ) ;')
            else:
                corners = ' '.join(f'( {x} {y} )' for x, y in points)
                lines.append(f'- LAYER {name} POLYGON {corners} ;')

    written = False
    with open(args.def_in) as source, open(args.def_out, 'w') as target:
        for line in source:
            if line.startswith('END DESIGN'):
                target.write(f'FILLS {len(lines)} ;\n')
                target.write('\n'.join(lines))
                target.write('\nEND FILLS\n\n')
                written = True
            target.write(line)
    if not written:
        fail(f'{args.def_in} has no END DESIGN line')
    for name, region in fills.items():
        print(f'fill: {name} {region.count()} shapes, {region.area() * layout.dbu ** 2:.0f} um2')
    print(f'fill: {len(lines)} shapes written to {args.def_out}')


if __name__ == '__main__':
    main()
