import argparse
import os
import re
import sys

import klayout.db as db

# Purposes that are drawn on a mask. Labels, boundaries and net shapes are not.
MASK_PURPOSES = {"drawing", "pin", "filler", "mask"}

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--top", default="tenc")
parser.add_argument("--may-change", default="", help="comma-separated masks that the change may make again")
parser.add_argument("--report")
args = parser.parse_args()

# LAYER NAMES
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
names = {}
with open(properties) as stream:
    text = stream.read()
for name, layer, datatype in re.findall(r"<name>([^<.]+\.[^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
    names[(int(layer), int(datatype))] = name
if not names:
    sys.exit(f"no layer names read from {properties}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{path} has no cell {args.top}")
    return layout, top


base_layout, base_top = load(args.base)
changed_layout, changed_top = load(args.changed)

# COMPARISON
# Each layer is compared through the hierarchy, so unchanged cells cost nothing.
store = db.DeepShapeStore()
pairs = set()
for layout in (base_layout, changed_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))

rows = []
unknown = []
for layer, datatype in sorted(pairs):
    name = names.get((layer, datatype))
    if name is None:
        unknown.append(f"{layer}/{datatype}")
        continue
    regions = []
    for layout, top in ((base_layout, base_top), (changed_layout, changed_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * base_layout.dbu * base_layout.dbu
    rows.append((name, layer, datatype, difference.count(), area))
if unknown:
    sys.exit("layers without a name in the kit's layer properties: " + ", ".join(unknown))

masks = {}
for name, layer, datatype, count, area in rows:
    mask, purpose = name.split(".", 1)
    masks.setdefault(mask, False)
    if count and purpose in MASK_PURPOSES:
        masks[mask] = True

allowed = [name for name in args.may_change.split(",") if name]
missing = [name for name in allowed if name not in masks]
lines = [f"{'layer':24} {'gds':>7} {'shapes':>8} {'area_um2':>12}"]
for name, layer, datatype, count, area in rows:
    if count:
        lines.append(f"{name:24} {layer:>3}/{datatype:<3} {count:>8} {area:>12.3f}")
lines.append("")
lines.append("masks made again: " + (", ".join(sorted(m for m, moved in masks.items() if moved)) or "none"))
lines.append("masks kept: " + ", ".join(sorted(m for m, moved in masks.items() if not moved)))
failed = [name for name, moved in sorted(masks.items()) if moved and name not in allowed]
for name in missing:
    lines.append(f"FAIL mask {name} is in neither layout")
for name in failed:
    lines.append(f"FAIL mask {name} changed")
if not failed and not missing:
    lines.append(f"PASS {len(masks) - len(allowed)} masks outside {', '.join(allowed)} unchanged")
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
sys.exit(1 if failed or missing else 0)
