# Layer-by-layer XOR and instance comparison of a layout against its reference GDS

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allowed", required=True, help='masks that may change, such as "M1 V1 M2"')
parser.add_argument("--report", required=True)
parser.add_argument("--layermap", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/KLayout/asap7.lyp"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=20.0)
args = parser.parse_args()
start = time.time()
lines = []
faults = []


def say(line):
    print(line)
    lines.append(line)


def finish():
    for fault in faults:
        say(f"FAIL gds_xor: {fault}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


# Layer names
names = {}
try:
    for properties in ElementTree.parse(args.layermap).getroot().iter("properties"):
        source = properties.findtext("source", "").split("@")[0]
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (properties.findtext("name") or "").strip())
        if "/" in source and name:
            names.setdefault(source, name)
except (OSError, ElementTree.ParseError) as error:
    faults.append(f"layer names not read from {args.layermap}: {error}")
    finish()

# The kit lists the die area without a name. The stream-out writes the PD_SW fence of the DEF
# on a layer number of its own choice, and only this one number is accepted, so that any
# other new layer still fails.
names.setdefault("235/0", "DIEAREA")
names.setdefault("31/0", "REGIONS")
allowed = {f"{mask} drawing" for mask in args.allowed.replace(",", " ").split()}
if not allowed <= set(names.values()):
    faults.append(f"allowed masks not in {args.layermap}: {' '.join(sorted(allowed - set(names.values())))}")
    finish()

# Both files
layouts = []
for path in (args.reference, args.layout):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        faults.append(f"{path} not read: {error}")
        continue
    tops = [cell.name for cell in layout.top_cells()]
    if layout.cell(args.top) is None or tops != [args.top]:
        faults.append(f"{path} has top cells {tops}, not {args.top}")
        continue
    layouts.append(layout)
if faults:
    finish()
reference, changed = layouts
if reference.dbu != changed.dbu:
    faults.append(f"database units differ: {reference.dbu} and {changed.dbu} um")
    finish()
say(f"reference {args.reference}")
say(f"layout    {args.layout}")
say(f"read in {time.time() - start:.0f} s")

# Layer XOR, tiled
layers = sorted({str(info) for layout in layouts for info in layout.layer_infos()},
                key=lambda key: tuple(int(part) for part in key.split("/")))
processor = db.TilingProcessor()
processor.dbu = reference.dbu
processor.threads = args.threads
processor.tile_size(args.tile_um, args.tile_um)
xors = {}
for index, key in enumerate(layers):
    info = db.LayerInfo(*[int(part) for part in key.split("/")])
    for name, layout in (("a", reference), ("b", changed)):
        layer = layout.find_layer(info)
        if layer is None:
            layer = layout.layer(info)
        processor.input(f"{name}{index}", layout, layout.cell(args.top).cell_index(), layer)
    xors[key] = db.Region()
    processor.output(f"x{index}", xors[key])
    processor.queue(f"_output(x{index}, a{index} ^ b{index})")
processor.execute("gds_xor")
say(f"layers XORed in {time.time() - start:.0f} s")


# Texts, flattened
def texts(layout):
    found = collections.defaultdict(collections.Counter)
    shapes = db.RecursiveShapeIterator(layout, layout.cell(args.top), layout.layer_indexes())
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found[str(layout.get_info(item.layer()))][(text.string, text.x, text.y)] += 1
    return found


reference_texts = texts(reference)
layout_texts = texts(changed)


# Layer table
say("")
say(f"{'layer':<16} {'gds':<8} {'xor um2':>12} {'polygons':>9} {'texts':>7} {'text diff':>9}  may change")
changed_masks = []
for key in layers:
    name = names.get(key, "unknown")
    region = xors[key].merged()
    area = region.area() * reference.dbu ** 2
    before = reference_texts[key]
    after = layout_texts[key]
    text_changes = sum(((before - after) + (after - before)).values())
    differs = not region.is_empty() or text_changes > 0
    may_change = name in allowed
    say(f"{name:<16} {key:<8} {area:>12.4f} {region.count():>9} {sum(before.values()):>7} "
        f"{text_changes:>9}  {'yes' if may_change else 'no'}")
    if name == "unknown":
        faults.append(f"layer {key} is not named in {args.layermap}")
    if differs:
        changed_masks.append(name.removesuffix(" drawing"))
        if not may_change:
            faults.append(f"layer {name} ({key}) differs: {area:.4f} um2 in {region.count()} polygons, "
                          f"{text_changes} texts")
text_layers = [f"{names.get(key, 'unknown')} ({key})" for key in layers
               if reference_texts[key] or layout_texts[key]]
say(f"text layers: {', '.join(text_layers) or 'none'}")


# Placed instances
# The stream-out keeps the DEF instance name in GDS property 1, so cells are matched by name.
# Vias are written as instances without a name.
def instances(layout):
    named = {}
    unnamed = collections.Counter()
    for instance in layout.cell(args.top).each_inst():
        place = (instance.cell.name, str(instance.dcplx_trans))
        name = instance.property(1)
        if name is None:
            unnamed[place] += 1
        elif name in named:
            faults.append(f"instance name {name} is placed twice")
        else:
            named[name] = place
    return named, unnamed


def wiring(layout, cell_name):
    cell = layout.cell(cell_name)
    return all(names.get(str(layout.get_info(layer))) in allowed
               for layer in layout.layer_indexes() if not cell.bbox_per_layer(layer).empty())


reference_named, reference_unnamed = instances(reference)
layout_named, layout_unnamed = instances(changed)
added = sorted(set(layout_named) - set(reference_named))
removed = sorted(set(reference_named) - set(layout_named))
moved = sorted(name for name in set(reference_named) & set(layout_named)
               if reference_named[name] != layout_named[name])
say("")
say(f"cell instances: {len(reference_named)} in the reference, {len(layout_named)} in the layout, "
    f"{len(added)} added, {len(removed)} removed, {len(moved)} moved or changed")
for name in moved[:10]:
    say(f"  {name}: {' '.join(reference_named[name])} -> {' '.join(layout_named[name])}")
for name in added[:10]:
    say(f"  added {name}: {' '.join(layout_named[name])}")
for name in removed[:10]:
    say(f"  removed {name}: {' '.join(reference_named[name])}")
if added or removed or moved:
    faults.append(f"cell instances differ: {len(added)} added, {len(removed)} removed, {len(moved)} moved or changed")

# Unnamed instances may change only where every shape of their cell is on an allowed mask
unnamed_added = layout_unnamed - reference_unnamed
unnamed_removed = reference_unnamed - layout_unnamed
say(f"unnamed instances (vias): {sum(reference_unnamed.values())} in the reference, "
    f"{sum(unnamed_added.values())} added, {sum(unnamed_removed.values())} removed")
outside = sorted({master for (master, place) in unnamed_added if not wiring(changed, master)}
                 | {master for (master, place) in unnamed_removed if not wiring(reference, master)})
if outside:
    faults.append(f"unnamed instances with shapes outside the allowed masks differ: {', '.join(outside)}")

say(f"finished in {time.time() - start:.0f} s")
if not faults:
    say(f"PASS gds_xor: changed masks {' '.join(changed_masks) or 'none'}, "
        f"the layers outside {args.allowed} and the cell instances are as in the reference")
finish()
