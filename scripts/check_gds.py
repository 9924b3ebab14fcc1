#!/usr/bin/env python3
"""Hold a block's GDS to its top cell, outline, keep-out and the layers left to the chip."""
import argparse
import sys

import klayout.db as db


def layer_numbers(map_file):
    """GDS layer number of each layer name in a LEF/DEF layer map."""
    numbers = {}
    for line in open(map_file):
        words = line.split()
        if len(words) >= 3 and not line.startswith("#") and words[0] != "NAME":
            numbers.setdefault(words[0], int(words[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--keepout-share", type=float, required=True, help="keep-out side over the die height")
    parser.add_argument("--keepout-layers", nargs="+", required=True)
    parser.add_argument("--empty-layers", nargs="+", required=True, help="layers that the chip owns")
    args = parser.parse_args()

    numbers = layer_numbers(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    failures = []

    # one top cell of the right name, inside the outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.topcell]:
        failures.append(f"top cells {tops}, expected {args.topcell} alone")
    top = layout.cell(args.topcell)
    width, height = args.die
    if top is not None:
        box = top.bbox()
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        if box.empty() or not outline.contains(box.p1) or not outline.contains(box.p2):
            failures.append(f"top cell extends to {box.to_dtype(dbu)}, beyond the {width} x {height} um outline")

    # shapes on a layer, every datatype, through the hierarchy, inside a box
    def shapes(name, box):
        if name not in numbers:
            failures.append(f"layer {name} is not in {args.layer_map}")
            return db.Region()
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == numbers[name]:
                region.insert(db.RecursiveShapeIterator(layout, top, index, box, True))
        return region & db.Region(box)

    if top is not None:
        everything = db.Box(0, 0, round(width / dbu), round(height / dbu)).enlarged(10 ** 6, 10 ** 6)
        for name in args.empty_layers:
            found = shapes(name, everything)
            if not found.is_empty():
                failures.append(f"{found.count()} shapes on {name}, such as {found.bbox().to_dtype(dbu)}")
        side = args.keepout_share * height
        keepout = db.Box(round((width - side) / dbu), round((height - side) / dbu),
                         round(width / dbu), round(height / dbu))
        for name in args.keepout_layers:
            found = shapes(name, keepout)
            if not found.is_empty():
                failures.append(f"{found.count()} shapes on {name} in the keep-out, within {found.bbox().to_dtype(dbu)}")

    for failure in failures:
        print(f"GDS FAIL: {failure}")
    if failures:
        return 1
    print(f"GDS PASS: top cell {args.topcell} within {width} x {height} um, nothing on "
          f"{' '.join(args.empty_layers)}, keep-out free on {' '.join(args.keepout_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
