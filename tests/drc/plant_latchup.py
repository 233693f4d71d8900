# Latch-up case for the whole-die DRC check, cut from a routed layout:
#   klayout -zz -r tests/drc/plant_latchup.py -rd gds=IN -rd out=OUT [-rd plant=1]
# Finds the first 10 um window on the check's grid (rows from the die's lower left) whose box with
# 1 um round it holds a logic cell and touches no tap cell, and writes to OUT the standard cells of
# IN that lie wholly within REACH um of that window, without wires and vias, and a
# boundary shape (layer 100, which the deck does not read) on that area, so that the check's
# windows fall where they fall on IN. With
# plant=1 it also places one more instance of a logic cell of that window PLANT_GAP um east of all
# of them, so that its devices lie more than 30 um from every tap. Prints the window's own box and,
# with plant=1, the planted cell's box, in um.
#
# The kit's ACTIVE.LUP.1 grows every device by 30 um and merges the result before it looks for a
# tap, so a device is flagged only when no tap lies within reach of the whole merged group. The
# planted cell therefore stands more than 60 um from the others, so that its group is its own.
import re

import pya

WINDOW, BORDER, REACH, PLANT_GAP = 10.0, 1.0, 10.0, 65.0
GATE, ACTIVE, BOUNDARY = (7, 0), (11, 0), (100, 0)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()


def has_devices(cell):
    for spec in (GATE, ACTIVE):
        index = layout.find_layer(*spec)
        if index is None or cell.dbbox_per_layer(index).empty():
            return False
    return True


placed = []  # (instance, box in um, is a tap, is a logic cell)
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if not re.search(r"_ASAP7_75t_[A-Z]+$", cell.name):
        continue
    placed.append((instance, instance.dbbox(), cell.name.startswith("TAPCELL"),
                   not cell.name.startswith(("TAPCELL", "FILLER", "DECAP")) and has_devices(cell)))
if not any(tap for _, _, tap, _ in placed):
    raise SystemExit("plant_latchup: the layout has no tap cell")

chosen = None
row = 0
while chosen is None and die.bottom + row * WINDOW < die.top:
    column = 0
    while die.left + column * WINDOW < die.right:
        own = pya.DBox(die.left + column * WINDOW, die.bottom + row * WINDOW,
                       min(die.left + (column + 1) * WINDOW, die.right), min(die.bottom + (row + 1) * WINDOW, die.top))
        near = own.enlarged(BORDER, BORDER)
        inside = [(i, b, tap, logic) for i, b, tap, logic in placed if b.overlaps(near)]
        if not any(tap for _, _, tap, _ in inside) and any(logic for _, b, _, logic in inside if b.overlaps(own)):
            chosen = (own, next(i for i, b, _, logic in inside if logic and b.overlaps(own)))
            break
        column += 1
    row += 1
if chosen is None:
    raise SystemExit("plant_latchup: every window with a logic cell has a tap within 1 um")
own, logic = chosen
print(f"plant_latchup: window {own.left:.3f} {own.bottom:.3f} {own.right:.3f} {own.top:.3f}")

region = own.enlarged(REACH, REACH)
case = layout.create_cell(top.name + "_latchup")
kept = 0
for instance, box, _, _ in placed:
    if box.inside(region):
        case.insert(instance.cell_inst)
        kept += 1
case.shapes(layout.layer(*BOUNDARY)).insert(region)
print(f"plant_latchup: {kept} cells within {REACH:g} um")

if globals().get("plant", "0") == "1":
    cell = layout.cell(logic.cell_index)
    box = cell.dbbox()
    shift = pya.DVector(case.dbbox().right + PLANT_GAP - box.left, region.center().y - box.bottom)
    case.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(shift)))
    at = box.moved(shift)
    print(f"plant_latchup: planted {cell.name} at {at.left:.3f} {at.bottom:.3f} {at.right:.3f} {at.top:.3f}")

options = pya.SaveLayoutOptions()
options.select_cell(case.cell_index())
layout.write(out, options)
