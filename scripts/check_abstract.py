#!/usr/bin/env python3
"""Hold a block's LEF abstract to its outline, keep-out, pin edges and supply pins."""
import argparse
import re
import sys


def read_lef(path, macro):
    """Size, pins (direction, use, layer rectangles) and obstructions of one macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            pins[words[1]] = pin
            shapes = pin["shapes"]
        elif words[0] == "OBS":
            pin = None
            shapes = obstructions
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
        elif words[0] == "RECT" and shapes is not None:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    return size, pins, obstructions


def interface_ports(path):
    """Port names with direction and edge from the ports table, buses expanded."""
    lines = open(path).read().splitlines()
    rows = []
    for line in lines[lines.index("Ports") + 2:]:
        row = re.match(r"^   \* -(?: (.*))?$", line)
        cell = re.match(r"^     -(?: (.*))?$", line)
        if row:
            rows.append([(row.group(1) or "").strip()])
        elif cell and rows:
            rows[-1].append((cell.group(1) or "").strip())
        elif rows and line and not line.startswith(" "):
            break
    header, body = rows[0], rows[1:]
    ports = {}
    for row in body:
        fields = dict(zip(header, row))
        names = [name.strip() for name in fields["port"].split(",")]
        directions = [value.strip() for value in fields["dir"].split(",")]
        widths = [int(value) for value in fields["width"].split(",")]
        if len(directions) == 1:
            directions *= len(names)
        if len(widths) == 1:
            widths *= len(names)
        for name, direction, width in zip(names, directions, widths):
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                ports[bit] = (direction, fields["edge"])
    return ports


# Boxes that only touch do not overlap. Edges derived in floating point, such as
# 1357.3 - 0.25 * 1357.3, miss the LEF's exact micron value by far less than this.
TOUCH = 1e-6


def overlaps(box, other):
    return (box[0] < other[2] - TOUCH and other[0] < box[2] - TOUCH
            and box[1] < other[3] - TOUCH and other[1] < box[3] - TOUCH)


def edge_of(box, width, height):
    edges = []
    if box[0] <= 0:
        edges.append("west")
    if box[1] <= 0:
        edges.append("south")
    if box[2] >= width:
        edges.append("east")
    if box[3] >= height:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--interface", required=True, help="the interface specification, for the ports table")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--keepout-share", type=float, required=True, help="keep-out side over the die height")
    parser.add_argument("--keepout-layers", nargs="+", required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--edge-layer", action="append", default=[], metavar="EDGE:LAYER")
    parser.add_argument("--supply", action="append", default=[], metavar="NET:USE:LAYER")
    args = parser.parse_args()

    failures = []
    size, pins, obstructions = read_lef(args.lef, args.macro)
    width, height = args.die

    # outline
    if size is None:
        failures.append(f"no macro {args.macro} with a size")
        size = (0.0, 0.0)
    elif abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
        failures.append(f"size {size[0]} x {size[1]} um, the outline is {width} x {height} um")

    # keep-out square at the north-east corner
    side = args.keepout_share * height
    keepout = (width - side, height - side, width, height)
    for layer in args.keepout_layers:
        for box in obstructions.get(layer, []):
            if overlaps(box, keepout):
                failures.append(f"obstruction {box} on {layer} enters the keep-out")
        for name, pin in pins.items():
            for box in pin["shapes"].get(layer, []):
                if overlaps(box, keepout):
                    failures.append(f"pin {name} on {layer} enters the keep-out")
    for layer in args.obstruction_layers:
        if not obstructions.get(layer):
            failures.append(f"no obstruction on {layer}")

    # signal pins against the ports table
    edge_layers = dict(item.split(":") for item in args.edge_layer)
    supplies = {net: (use, layer) for net, use, layer in (item.split(":") for item in args.supply)}
    ports = interface_ports(args.interface)
    directions = {"in": "INPUT", "out": "OUTPUT"}
    for name, (direction, edge) in ports.items():
        if name not in pins:
            failures.append(f"pin {name} of the interface is missing")
            continue
        pin = pins[name]
        if pin["direction"] != directions.get(direction):
            failures.append(f"pin {name} is {pin['direction']}, the interface has {direction}")
        shapes = [(layer, box) for layer, boxes in pin["shapes"].items() for box in boxes]
        if not shapes:
            failures.append(f"pin {name} has no shape")
        for layer, box in shapes:
            edges = edge_of(box, width, height)
            if edges != [edge]:
                failures.append(f"pin {name} on {'/'.join(edges) or 'no'} edge, the interface has {edge}")
            elif edge_layers.get(edge, layer) != layer:
                failures.append(f"pin {name} on {layer}, the {edge} edge takes {edge_layers[edge]}")
    for name in pins:
        if name not in ports and name not in supplies:
            failures.append(f"pin {name} is not in the interface")

    # supply pins
    for net, (use, layer) in supplies.items():
        pin = pins.get(net)
        if pin is None:
            failures.append(f"supply pin {net} is missing")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {net} has use {pin['use']}, not {use}")
        if not pin["shapes"].get(layer):
            failures.append(f"supply pin {net} has no shape on {layer}")

    for failure in failures:
        print(f"ABSTRACT FAIL: {failure}")
    if failures:
        return 1
    print(f"ABSTRACT PASS: {args.macro} {width} x {height} um, {len(ports)} signal pins on their edges, "
          f"{len(supplies)} supply pins, keep-out {side:.2f} um free on {' '.join(args.keepout_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
