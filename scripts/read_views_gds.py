import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PHYSICAL_ONLY_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

failed = False


def say(message):
    print(f"views-read gds: {message}", flush=True)


def miss(message):
    global failed
    say(message)
    failed = True


def stop(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        stop(f"no file {path}: {error.strerror}")


def layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"{path} cannot be read: {error}")
    names = {}
    for node in root.iterfind("reader-options/lefdef/layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text or ""):
            names[(int(layer), int(datatype))] = name
    if not names:
        stop(f"{path} has no LEF/DEF layer map")
    return names


def macro_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            found = re.match(r"MACRO (\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*CLASS ([^;]+?)\s*;", line)
            if found and macro and macro not in classes:
                classes[macro] = found.group(1)
    return classes


def has_geometry(layout, cell):
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        if not shapes.at_end():
            return True
    return False


parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--gds")
parser.add_argument("--allow-empty", default="", help="masters that may be empty cells, as a regular expression")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
gds = args.gds or os.path.join(args.views, "pdv.gds")
lef = os.path.join(args.views, "pdv.lef")
netlist = os.path.join(args.views, "pdv.v")

# abstract: size and obstructed layers
lef_text = read_text(lef)
macro = re.search(r"^MACRO pdv\s*\n(.*?)^END pdv", lef_text, re.M | re.S)
if not macro:
    stop(f"{lef} has no macro pdv")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
if not size or not obstruction:
    stop(f"{lef} gives no SIZE or no OBS for pdv")
width, height = float(size.group(1)), float(size.group(2))
obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))

# Signal layers are the routing layers of the obstruction and the cut layers between two of them.
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
stack = [(name, kind) for name, kind in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+) ;", read_text(tech_lef), re.M)
         if kind in ("ROUTING", "CUT")]
signal_layers = []
for index, (name, kind) in enumerate(stack):
    if kind == "ROUTING" and name in obstructed:
        signal_layers.append(name)
    elif kind == "CUT" and 0 < index < len(stack) - 1 and {stack[index - 1][0], stack[index + 1][0]} <= obstructed:
        signal_layers.append(name)
if not signal_layers:
    stop(f"{lef} obstructs no routing layer of the technology")

# instances of the netlist view
netlist_text = read_text(netlist)
if len(re.findall(r"^module ", netlist_text, re.M)) != 1:
    stop(f"{netlist} does not hold exactly one module")
placed = collections.Counter(master for master in re.findall(r"^ (\w+) [\\\w]", netlist_text, re.M)
                             if master not in ("input", "output", "inout", "wire", "assign"))
del netlist_text
if not placed:
    stop(f"{netlist} has no instances")

classes = macro_classes(os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
                        if name.endswith(".lef"))
names = layer_map(os.path.join(platform, "KLayout", "asap7.lyt"))

# layout
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"{gds} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pdv"]:
    stop(f"{gds} has the top cells {', '.join(tops) or 'none'}, not pdv alone")
top = layout.top_cell()
say(f"{gds}, top cell pdv, {layout.cells()} cells")

box = top.dbbox()
say(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
    f"LEF SIZE {width:.3f} x {height:.3f} um")
dbu = layout.dbu
if (top.bbox().left, top.bbox().bottom) != (0, 0):
    miss(f"the bounding box has its origin at ({box.left:.3f}, {box.bottom:.3f}) um, not at (0, 0)")
if (top.bbox().width(), top.bbox().height()) != (round(width / dbu), round(height / dbu)):
    miss(f"the bounding box is {box.width():.3f} x {box.height():.3f} um, not the LEF SIZE")

instances = collections.Counter()
for instance in top.each_inst():
    instances[instance.cell.name] += instance.cell_inst.size()

# masters of the netlist
for master in sorted(placed):
    cell = layout.cell(master)
    if cell is None:
        miss(f"master {master} ({placed[master]} in the netlist) is not in the GDS")
        continue
    if not has_geometry(layout, cell):
        if args.allow_empty and re.fullmatch(args.allow_empty, master):
            say(f"master {master} ({placed[master]} in the netlist) is an empty cell in the GDS, "
                f"allowed since the kit has no layout for it")
        else:
            miss(f"master {master} ({placed[master]} in the netlist) is an empty cell in the GDS")
    if instances[master] != placed[master]:
        miss(f"master {master} is placed {instances[master]} times in the GDS and {placed[master]} times in the netlist")
say(f"{len(placed)} masters and {sum(placed.values())} instances in the netlist, "
    f"{sum(instances[master] for master in placed)} of them placed in the GDS")

# Other cells placed in the top cell must be physical-only cells of the kit or the vias of the routing.
physical = {}
vias = {}
for name, count in sorted(instances.items()):
    if name in placed:
        continue
    if classes.get(name, "").startswith(PHYSICAL_ONLY_CLASSES):
        physical[name] = count
    elif name not in classes and name.startswith("VIA_"):
        vias[name] = count
    else:
        miss(f"cell {name} is placed {count} times in the GDS and is not in the netlist")
say(f"physical-only cells, not in the netlist: {sum(physical.values())} in all")
for name, count in physical.items():
    say(f"  {name:<26} {count:>7}  {classes[name]}")

# routing of the top cell, with the via cells it places
for name in signal_layers:
    if name not in names.values():
        stop(f"the KLayout layer map names no GDS layer {name}")
layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in names:
        layers[names[(info.layer, info.datatype)]] = index
say(f"routing shapes of the top cell and its {sum(vias.values())} vias of {len(vias)} kinds:")
for name in signal_layers:
    index = layers.get(name)
    shapes = 0
    if index is not None:
        shapes = top.shapes(index).size()
        shapes += sum(count * layout.cell(via).shapes(index).size() for via, count in vias.items())
    say(f"  {name:<4} {shapes:>8}")
    if not shapes:
        miss(f"layer {name} carries no routing shapes in the top cell")

say("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
