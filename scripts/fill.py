import fnmatch
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db


def setting(name, default=None):
    if name in globals():
        return globals()[name]
    for argument in sys.argv[1:]:
        key, _, value = argument.partition("=")
        if key == name:
            return value
    if default is None:
        raise SystemExit(f"fill: missing setting {name}")
    return default


input_path = setting("input")
output_path = setting("output")
top_name = setting("topcell")
workers = int(setting("threads", "1"))
tile_size = float(setting("tile", "200"))
keepout_side = float(setting("keepout"))
macro_pattern = setting("macros", "RM_IHPSG13_*")
script_folder = os.path.dirname(os.path.abspath(__file__)) if "__file__" in globals() else "scripts"
settings_path = setting("settings", os.path.join(script_folder, "fill_rules.json"))

# kit rule values
kit_rules_path = setting(
    "kit_rules",
    os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                 "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
with open(kit_rules_path) as handle:
    kit = json.load(handle)["drc_rules"]
with open(settings_path) as handle:
    plan = json.load(handle)


def rule(value):
    # a string names a kit rule, optionally with a margin added ("MFil_c+0.18")
    if isinstance(value, (int, float)):
        return float(value)
    name, _, extra = value.partition("+")
    return float(kit[name]) + (float(extra) if extra else 0.0)


# layout
start = time.time()
layout = db.Layout()
layout.read(input_path)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"fill: no cell {top_name} in {input_path}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_index(spec):
    number, datatype = (int(part) for part in spec.split("/"))
    return layout.layer(number, datatype)


die = top.bbox()
boundary_index = layout.find_layer(189, 4)
keepout_box = db.Box(die.right - um(keepout_side), die.top - um(keepout_side), die.right, die.top)

# placed outlines
macro_outlines = db.Region()
cell_outlines = db.Region()
for instance in top.each_inst():
    child = instance.cell
    if boundary_index is not None and not child.bbox_per_layer(boundary_index).empty():
        outline = child.bbox_per_layer(boundary_index)
    else:
        outline = child.bbox()
    if fnmatch.fnmatch(child.name, macro_pattern):
        macro_outlines.insert(outline.transformed(instance.cplx_trans))
    elif child.name.startswith(plan["cell_prefix"]):
        cell_outlines.insert(outline.transformed(instance.cplx_trans))
macro_outlines.merge()
cell_outlines.merge()
print(f"fill: read {input_path} in {time.time() - start:.1f} s, "
      f"{macro_outlines.count()} macro outlines, {cell_outlines.count()} cell outline groups")


def tiles():
    step = um(tile_size)
    for left in range(die.left, die.right, step):
        for bottom in range(die.bottom, die.top, step):
            yield db.Box(left, bottom, min(left + step, die.right), min(bottom + step, die.top))


def fill_tile(job):
    name, box = job
    target = plan["layers"][name]
    shapes = target["shapes"]
    space = um(rule(target["space"]))
    reach = max(um(rule(blocker["distance"])) for blocker in target["blockers"]) + um(shapes[0][0])
    window = box.enlarged(reach, reach)

    # blocked area
    blocked = db.Region()
    for blocker in target["blockers"]:
        distance = um(rule(blocker["distance"]))
        for spec in blocker["layers"]:
            index = layout.find_layer(*(int(part) for part in spec.split("/")))
            if index is None:
                continue
            drawn = db.Region(top.begin_shapes_rec_touching(index, window))
            blocked += drawn.sized(distance) if distance > 0 else drawn
    outlines = [macro_outlines]
    if target.get("avoid_cells"):
        outlines.append(cell_outlines)
    for region in outlines:
        blocked += region & db.Region(window)
    if target.get("avoid_keepout"):
        blocked.insert(keepout_box)

    # free area
    edge = um(rule(target["die_edge"]))
    inner = db.Region(die.enlarged(-edge, -edge)) & db.Region(box.enlarged(-space // 2, -space // 2))
    free = inner - blocked

    # fill passes
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    found = []
    accepted = db.Region()
    for width, height in shapes:
        if free.is_empty():
            break
        tile = scratch.create_cell(f"tile_{width}_{height}")
        footprint = db.Box(0, 0, um(width), um(height))
        left_over = db.Region()
        holder.fill_region(free, tile.cell_index(), footprint,
                           db.Vector(footprint.width() + space, 0),
                           db.Vector(0, footprint.height() + space),
                           None, left_over, db.Vector(space, space), None)
        placed = []
        for instance in holder.each_inst():
            if instance.cell_index == tile.cell_index():
                for array_member in instance.cell_inst.each_trans():
                    placed.append((width, height, array_member.disp.x, array_member.disp.y))

        # Separate polygons of the free region get arrays of their own origin, and the
        # left-over region can reach an earlier pass, so shapes can come closer than the
        # fill space: every new shape of a pair that does is dropped.
        if placed:
            boxes = [db.Box(x, y, x + footprint.width(), y + footprint.height())
                     for _, _, x, y in placed]
            everything = accepted.dup()
            for box in boxes:
                everything.insert(box)
            pairs = list(everything.space_check(space).each())
            if pairs:
                areas = [pair.bbox() for pair in pairs]
                placed = [shape for shape, box in zip(placed, boxes)
                          if not any(box.touches(area) for area in areas)]
        for _, _, x, y in placed:
            accepted.insert(db.Box(x, y, x + footprint.width(), y + footprint.height()))
        found.extend(placed)

        # the left-over region comes back empty when nothing fits, so keep the old one then
        if placed:
            free = left_over
    return name, found


# run tiles
layer_names = [name for name in plan["layers"] if name in plan.get("enabled", plan["layers"])]
jobs = [(name, box) for name in layer_names for box in tiles()]
fill_start = time.time()
if workers > 1:
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(fill_tile, jobs, chunksize=4)
else:
    results = [fill_tile(job) for job in jobs]
print(f"fill: {len(jobs)} tile jobs in {time.time() - fill_start:.1f} s on {workers} worker(s)")

# fill shapes, drawn in the top cell itself: the layout then holds the same cells as the
# routed database, and the fill is plain shapes on the filler datatypes
for name, found in results:
    target = plan["layers"][name]
    shapes = top.shapes(layer_index(target["filler"]))
    for width, height, x, y in found:
        shapes.insert(db.Box(x, y, x + um(width), y + um(height)))

# densities
die_area = die.area()
for name in layer_names:
    target = plan["layers"][name]
    drawn = db.Region(top.begin_shapes_rec(layer_index(target["density"][0])))
    for spec in target["density"][1:]:
        drawn += db.Region(top.begin_shapes_rec(layer_index(spec)))
    before = drawn.area() / die_area
    filled = db.Region(top.begin_shapes_rec(layer_index(target["filler"])))
    after = (drawn + filled).merged().area() / die_area
    print(f"fill: {name:10s} {filled.count():8d} shapes, global {100 * before:5.2f}% -> {100 * after:5.2f}%")

layout.write(output_path)
print(f"fill: wrote {output_path} after {time.time() - start:.1f} s")
