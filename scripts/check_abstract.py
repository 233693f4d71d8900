# Top-level routing of every reserved track across the block's abstract (make check-abstract)

import json
import math
import os
import sys
from pathlib import Path

import odb


def stop(message):
    print(f"FAIL {message}")
    print("check_abstract: FAIL")
    sys.exit(1)


paths = {}
for name in ("LEF", "TECH_LEF", "RULES"):
    if not os.environ.get(name):
        stop(f"{name} is not set")
    paths[name] = Path(os.environ[name])
    if not paths[name].is_file():
        stop(f"{name} file {paths[name]} not found")

rules = json.loads(paths["RULES"].read_text())["reserved_tracks"]
db = odb.dbDatabase.create()
odb.read_lef(db, str(paths["TECH_LEF"]))
if db.getTech() is None:
    stop(f"cannot read {paths['TECH_LEF']}")
library = odb.read_lef(db, str(paths["LEF"]))
if library is None:
    stop(f"cannot read {paths['LEF']}")
masters = [master for master in library.getMasters() if master.getType() == "BLOCK"]
if len(masters) != 1:
    stop(f"{paths['LEF']} holds {len(masters)} blocks, not one")
block = masters[0]
layer = db.getTech().findLayer(rules["layer"])
if layer is None:
    stop(f"the technology has no layer {rules['layer']}")
dbu = db.getTech().getDbUnitsPerMicron()
width = block.getWidth()
height = block.getHeight()


def dbu_of(microns):
    return round(microns * dbu)


# Block shapes on the reserved layer, vias opened into their boxes
def layer_boxes(box):
    if not box.isVia():
        return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())] if box.getTechLayer() == layer else []
    via = box.getTechVia()
    x, y = box.getViaXY()
    return [(part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
            for part in via.getBoxes() if part.getTechLayer() == layer]


shapes = []
for mterm in block.getMTerms():
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            shapes += [(f"PIN {mterm.getName()}", rect) for rect in layer_boxes(box)]
pin_count = len(shapes)
for box in block.getObstructions():
    shapes += [("OBS", rect) for rect in layer_boxes(box)]
if not shapes:
    stop(f"{paths['LEF']} has no {rules['layer']} shape, so the block's straps are missing from it")

# Reserved tracks from the die's west edge, which is the abstract's origin
wire_width = layer.getWidth()
first = dbu_of(rules["offset_um"])
step = dbu_of(rules["every"] * rules["pitch_um"])
tracks = list(range(first, width, step))
if not tracks:
    stop(f"no reserved track lies inside the block's {width / dbu:.3f} um")

# Each shape against the wires it could reach. The spacing table takes the wider of the
# two widths and their parallel run, which is the shape's whole height here.
violations = []
closest = None
for kind, (x0, y0, x1, y1) in shapes:
    run = min(y1, height) - max(y0, 0)
    spacing = layer.getSpacing(max(wire_width, min(x1 - x0, y1 - y0)), max(run, 0))
    reach = spacing + wire_width
    low = max(0, math.ceil((x0 - reach - first) / step))
    high = min(len(tracks) - 1, math.floor((x1 + reach - first) / step))
    for index in range(low, high + 1):
        centre = tracks[index]
        wire_x0 = centre - wire_width // 2
        gap = max(x0 - (wire_x0 + wire_width), wire_x0 - x1)
        closest = gap if closest is None else min(closest, gap)
        if gap < spacing:
            where = f"{x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}"
            what = "overlaps" if gap <= 0 else f"is {gap / dbu:.3f} um from"
            violations.append(f"{kind} ({where}) {what} the wire on reserved track {index} "
                              f"at x = {centre / dbu:.3f} um, spacing {spacing / dbu:.3f} um")

# Verdict
print(f"check_abstract: {paths['LEF']}, block {width / dbu:.3f} x {height / dbu:.3f} um, "
      f"{len(tracks)} reserved {rules['layer']} tracks, {pin_count} pin and {len(shapes) - pin_count} "
      f"obstruction shapes on {rules['layer']}")
if closest is not None and closest > 0:
    print(f"check_abstract: closest shape {closest / dbu:.3f} um from a reserved wire")
for message in violations[:40]:
    print(f"FAIL {message}")
if violations:
    print(f"check_abstract: {len(violations)} violations")
    print("check_abstract: FAIL")
    sys.exit(1)
print("check_abstract: PASS")
