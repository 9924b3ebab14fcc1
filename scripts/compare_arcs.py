#!/usr/bin/env python3
"""Compare arcs of a block's timing model with the block's own timing of the same ports."""
import argparse
import re
import sys


def parse_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    tokens = re.finditer(r'/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);'
                         r'|(\w+)\s*\(((?:"[^"]*"|[^()])*)\)\s*;', text, re.S)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(0).startswith("/*"):
            continue
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6)
    return root


def numbers(value):
    return [float(item) for item in re.findall(r"[-+0-9.eE]+", value)]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (at - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def lookup(table, templates, inputs):
    """Value of a one- or two-dimensional table at the named variables."""
    template = templates[table[1]]
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = table[2].get(f"index_{number}", template.get(f"index_{number}"))
        axes.append((inputs[variable], numbers(index)))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table[2]["values"])]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][0])
    column = [interpolate(axes[1][1], row, axes[1][0]) for row in rows]
    return interpolate(axes[0][1], column, axes[0][0])


def model_arc(pin, kind, clock, templates, load):
    inputs = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
              "input_net_transition": 0.0, "total_output_net_capacitance": load}
    found = []
    for timing in (group for group in pin[3] if group[0] == "timing"):
        attributes = timing[2]
        if attributes.get("related_pin") != clock:
            continue
        timing_type = attributes.get("timing_type", "")
        early = "sdf_cond" in attributes
        if kind in ("setup", "hold") and timing_type == f"{kind}_rising":
            names = ("rise_constraint", "fall_constraint")
        elif kind == "output_max" and timing_type == "rising_edge" and not early:
            names = ("cell_rise", "cell_fall")
        elif kind == "output_min" and timing_type == "rising_edge" and early:
            names = ("cell_rise", "cell_fall")
        else:
            continue
        found += [lookup(table, templates, inputs) for table in timing[3] if table[0] in names]
    if not found:
        return None
    return min(found) if kind == "output_min" else max(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("arcs", help="lines of port, kind, clock and value in ns")
    parser.add_argument("--load", type=float, required=True, help="output load in the library's unit")
    parser.add_argument("--tolerance", type=float,
                        help="fail where a setup or hold arc differs from the block's by more than this, in ns")
    parser.add_argument("--delay-tolerance", type=float,
                        help="the same for clock-to-output arcs, with the derates put back")
    parser.add_argument("--derate", type=float, nargs=2, default=(1.0, 1.0), metavar=("EARLY", "LATE"),
                        help="the block's derates, which the model leaves out of its delay arcs")
    args = parser.parse_args()

    library = parse_groups(open(args.liberty).read())[3][0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    pins = {}
    for cell in (group for group in library[3] if group[0] == "cell"):
        for child in cell[3]:
            for pin in [child] + [group for group in child[3] if group[0] == "pin"]:
                if pin[0] == "pin":
                    pins[pin[1]] = pin

    rows = []
    for line in open(args.arcs):
        port, kind, clock, value = line.split()
        if port not in pins:
            print(f"ARCS FAIL: {port} is not a pin of {args.liberty}")
            return 1
        model = model_arc(pins[port], kind, clock, templates, args.load)
        if model is None:
            print(f"ARCS FAIL: {args.liberty} has no {kind} arc of {port} to {clock}")
            return 1
        if kind == "output_min":
            model *= args.derate[0]
        elif kind == "output_max":
            model *= args.derate[1]
        rows.append((port, kind, clock, model, float(value)))
    if not rows:
        print(f"ARCS FAIL: no arcs in {args.arcs}")
        return 1

    print(f"{'port':<20} {'arc':<11} {'clock':<11} {'model':>8} {'block':>8} {'diff':>8}")
    for port, kind, clock, model, block in rows:
        print(f"{port:<20} {kind:<11} {clock:<11} {model:8.3f} {block:8.3f} {model - block:+8.3f}")
    if args.tolerance is None or args.delay_tolerance is None:
        return 0

    misses = 0
    for port, kind, clock, model, block in rows:
        tolerance = args.tolerance if kind in ("setup", "hold") else args.delay_tolerance
        if abs(model - block) > tolerance:
            print(f"ARCS FAIL: {port} {kind} to {clock}: model {model:.3f} ns, block {block:.3f} ns, "
                  f"beyond {tolerance} ns")
            misses += 1
    if misses:
        return 1
    print(f"ARCS PASS: {args.liberty}, {len(rows)} arcs as the block's, setup and hold within "
          f"{args.tolerance} ns, clock to output within {args.delay_tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
