# Faulty copy of a routed database for tests/layout/run.sh: FAULT=name ODB=in OUT=out RULES=rules.json

import json
import os
import re
import sys
from pathlib import Path

import odb

rules = json.loads(Path(os.environ["RULES"]).read_text())
fault = os.environ["FAULT"]
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

reserved = rules["reserved_tracks"]
reserved_layer = tech.findLayer(reserved["layer"])
track_pitch = round(reserved["pitch_um"] * dbu) * reserved["every"]
middle_track = die.xMin() + round(reserved["offset_um"] * dbu) + (die.dx() // 2 // track_pitch) * track_pitch
middle_y = (core.yMin() + core.yMax()) // 2
half_width = round(reserved["wire_width_um"] * dbu) // 2


def to_dbu(microns):
    return round(microns * dbu)


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


def add_path(net, layer, points, via=None):
    """A routed path on one layer, appended to the net's wire, with an optional via at its end."""
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    if wire is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    if via is not None:
        encoder.addTechVia(via)
    encoder.end()


def clock_trunk():
    """The first routed core_clk trunk that a cell drives."""
    tree_cell = re.compile(r"^(BUF|INV|CKINV|ICG|HB)")
    pending = [block.findBTerm("core_clk").getNet()]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        outputs = [output for iterm in net.getITerms() if iterm.isInputSignal()
                   and tree_cell.match(iterm.getInst().getMaster().getName())
                   for output in iterm.getInst().getITerms() if output.isOutputSignal() and output.getNet() is not None]
        if outputs and net.getWire() is not None and any(iterm.isOutputSignal() for iterm in net.getITerms()):
            return net
        pending += [output.getNet() for output in outputs]
    sys.exit("faults: no routed clock trunk")


def is_fill(master):
    return master.isFiller() or master.getName().startswith("DECAP")


if fault == "reserved_wire":
    add_path(new_net("fault_reserved_wire"), reserved_layer,
             [(middle_track, middle_y), (middle_track, middle_y + to_dbu(2))])

elif fault == "reserved_spacing":
    beside = middle_track + to_dbu(0.048)
    add_path(new_net("fault_reserved_spacing"), reserved_layer, [(beside, middle_y), (beside, middle_y + to_dbu(2))])

elif fault == "reserved_via":
    below = reserved_layer.getLowerLayer().getLowerLayer()
    via = next(via for via in tech.getVias() if via.getBottomLayer() == below and via.getTopLayer() == reserved_layer)
    add_path(new_net("fault_reserved_via"), below, [(middle_track - to_dbu(1), middle_y), (middle_track, middle_y)], via)

elif fault == "reserved_special":
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(swire, reserved_layer, middle_track - half_width, core.yMin(), middle_track + half_width, core.yMax(),
                      "STRIPE")

elif fault == "reserved_fill":
    odb.dbFill_create(block, False, 0, reserved_layer, middle_track - half_width, middle_y, middle_track + half_width,
                      middle_y + to_dbu(1))

elif fault == "reserved_pin":
    bterm = odb.dbBTerm_create(new_net("fault_reserved_pin"), "fault_reserved_pin")
    bterm.setIoType("INPUT")
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, reserved_layer, middle_track - half_width, die.yMax() - to_dbu(0.5), middle_track + half_width,
                     die.yMax())
    pin.setPlacementStatus("PLACED")

elif fault in ("trunk_low", "trunk_stub", "trunk_high"):
    net = clock_trunk()
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()).getBBox()
    x, y = (driver.xMin() + driver.xMax()) // 2, (driver.yMin() + driver.yMax()) // 2
    if fault == "trunk_low":
        add_path(net, tech.findLayer("M3"), [(x, y + to_dbu(3)), (x, y + to_dbu(15))])
    elif fault == "trunk_stub":
        add_path(net, tech.findLayer("M2"), [(x, y), (x + to_dbu(1.5), y)])
    else:
        add_path(net, tech.findLayer("M8"), [(x, y), (x, y + to_dbu(3))])
    print(f"faults: net {net.getName()}")

elif fault == "padding":
    padded = set(rules["padding"]["masters"])
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.isPlaced() and not master.isBlock() and not is_fill(master):
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    moved = None
    for members in rows.values():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        for inst, neighbour in zip(members, members[1:]):
            if inst.getMaster().getName() in padded and neighbour.getMaster().getType() != "CORE_WELLTAP" \
                    and neighbour.getPlacementStatus() == "PLACED":
                moved = (inst, neighbour)
                break
        if moved:
            break
    if moved is None:
        sys.exit("faults: no padded cell with a neighbour that can move")
    inst, neighbour = moved
    neighbour.setLocation(inst.getBBox().xMax(), neighbour.getBBox().yMin())
    print(f"faults: {neighbour.getName()} moved against {inst.getName()}")

elif fault == "slvt":
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst.getMaster())
             and inst.getMaster().getType() != "CORE_WELLTAP"]
    wanted = int(0.36 * len(cells)) - sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if wanted <= 0:
            break
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if name.endswith(("_L", "_R")) and twin is not None and inst.swapMaster(twin):
            wanted -= 1
    print(f"faults: SLVT short by {max(wanted, 0)}")

elif fault == "utilization_high":
    master = db.findMaster("fakeram_256x128")
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not is_fill(inst.getMaster()))
    extra = 0.72 * core.dx() * core.dy() - used
    for index in range(int(extra // (master.getWidth() * master.getHeight())) + 1):
        odb.dbInst_create(block, master, f"fault_macro_{index}")

elif fault == "utilization_low":
    for inst in [inst for inst in block.getInsts() if inst.getMaster().isBlock()]:
        odb.dbInst_destroy(inst)

else:
    sys.exit(f"faults: unknown fault {fault}")

odb.write_db(db, os.environ["OUT"])
