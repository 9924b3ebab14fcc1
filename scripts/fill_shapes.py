import sys

import klayout.db as db


def setting(name):
    for argument in sys.argv[1:]:
        key, _, value = argument.partition("=")
        if key == name:
            return value
    raise SystemExit(f"fill_shapes: missing setting {name}")


gds_path = setting("input")
output_path = setting("output")
top_name = setting("topcell")
map_path = setting("layer_map")

# routing layers and their fill datatypes, from the layer map
fill_layers = {}
with open(map_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "FILL":
            fill_layers[(int(fields[2]), int(fields[3]))] = fields[0]

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"fill_shapes: no cell {top_name} in {gds_path}")

# Fill lies flat in the top cell as boxes. Anything else on a fill datatype is an
# error, because the timing stage can only add boxes.
counts = {}
with open(output_path, "w") as output:
    for (number, datatype), name in fill_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        count = 0
        for shape in top.shapes(index).each():
            if not shape.is_box():
                raise SystemExit(f"fill_shapes: {name} fill shape is not a box: {shape}")
            box = shape.dbox
            output.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
            count += 1
        counts[name] = count

if not counts or sum(counts.values()) == 0:
    raise SystemExit(f"fill_shapes: no fill shapes on a routing layer in {gds_path}")
for name, count in counts.items():
    print(f"fill_shapes: {name:10s} {count:8d} boxes")
print(f"fill_shapes: wrote {output_path}")
