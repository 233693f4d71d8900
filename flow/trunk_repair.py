# Clock trunks routed again on M6/M7 with every other wire held (make route_trunks)
#
# Three steps, each a session of its own (TRUNK_STEP):
#   plan    reads the routed database, finds the trunks with lower metal away from their pins,
#           sorts them into groups whose pin windows lie apart, and writes the DEF and the plan
#   group   reads the DEF (TRUNK_GROUP names the group), makes every other routed net special
#           with its shapes as special wires, bars M2 to M5 outside the group's own pin
#           windows, and routes the group's trunks on their global routing guides
#   splice  copies the groups' new trunk wires into the routed database and writes it

import json
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_wires import (box_gap, hold_as_special, named_shapes, raw_wire, read_db, replay,  # noqa: E402
                          router_markers, routing_level, wire_shapes)

FLOW = Path(__file__).resolve().parent
STEP = os.environ["TRUNK_STEP"]
WORK = Path(os.environ["WORK_DIR"])
rules = json.loads((Path(os.environ["RULES_DIR"]) / "rules.json").read_text())
route_settings = dict(re.findall(r"^set (\w+) (\S+)$", (FLOW / "settings" / "trunks.tcl").read_text(), re.M))

# A trunk may use lower metal only where a shape lies wholly within this reach of a pin of its
# own net, as make check-layout counts it
STUB_REACH_UM = 0.5
# Pin windows of trunks routed in one session keep at least this gap, so that no window joins
# another net's into a lane
GROUP_GAP_UM = 2.0
# Where the router left a marker at a pin in the first round (a trunk's wide M6 beside a held
# wire or strap over the pin), the second round gives that pin this reach instead
WIDE_REACH_UM = 2.0
MARKER_NEAR_UM = 1.0
# Metals barred outside the pin windows
BARRED_LAYERS = ["M2", "M3", "M4", "M5"]
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG|HB)")


def trunk_nets(block):
    """Nets of the clock trees that drive a further tree cell, as flow/clock_nets.tcl finds them."""
    pending = [block.findBTerm(port).getNet() for port in ("core_clk", "reg_clk")]
    found = {}
    while pending:
        net = pending.pop(0)
        if net.getName() in found:
            continue
        drives_tree = False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not TREE_CELL.match(inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    drives_tree = True
                    pending.append(output.getNet())
        found[net.getName()] = (net, drives_tree)
    return [net for net, drives_tree in found.values() if drives_tree]


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def away_shapes(net, reach, lowest_trunk):
    """Lower-metal shapes of a trunk not wholly within reach of one of its pins."""
    pins = pin_boxes(net)
    away = []
    for layer, x0, y0, x1, y1 in wire_shapes(net.getWire()):
        if routing_level(layer) >= lowest_trunk:
            continue
        if not any(x0 >= px0 - reach and y0 >= py0 - reach and x1 <= px1 + reach and y1 <= py1 + reach
                   for px0, py0, px1, py1 in pins):
            away.append((layer.getName(), x0, y0, x1, y1))
    return away


def plan():
    db = read_db(os.environ["IN_DB"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    reach = round(STUB_REACH_UM * dbu)
    lowest_trunk = min(tech.findLayer(name).getRoutingLevel() for name in rules["clock_trunk"]["layers"])
    wide = round(WIDE_REACH_UM * dbu)
    near = round(MARKER_NEAR_UM * dbu)
    markers = {}
    if os.environ.get("MARKERS"):
        markers = json.loads(Path(os.environ["MARKERS"]).read_text())
    trunks = trunk_nets(block)
    targets = {}
    shapes = 0
    widened = 0
    for net in trunks:
        away = away_shapes(net, reach, lowest_trunk)
        if not away:
            continue
        shapes += len(away)
        windows = []
        for pin in pin_boxes(net):
            pin_reach = reach
            if any(box_gap(pin, marker) < near for marker in markers.get(net.getName(), [])):
                pin_reach = wide
                widened += 1
            windows.append((pin[0] - pin_reach, pin[1] - pin_reach, pin[2] + pin_reach, pin[3] + pin_reach))
        guides = [(guide.getLayer().getName(),
                   guide.getViaLayer().getName() if guide.getViaLayer() else None,
                   [guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax()],
                   guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper())
                  for guide in net.getGuides()]
        if not guides:
            sys.exit(f"trunk_repair: {net.getName()} has no guides")
        targets[net.getName()] = {"away": len(away), "windows": windows, "guides": guides}
    print(f"trunk_repair: {len(trunks)} trunk nets, {len(targets)} with {shapes} lower-metal shapes away from pins, "
          f"{widened} pin windows widened at markers")

    # Groups by greedy colouring, the nets with the most pins first
    gap = round(GROUP_GAP_UM * dbu)
    names = sorted(targets, key=lambda name: (-len(targets[name]["windows"]), name))
    group_of = {}
    for name in names:
        taken = set()
        for other, group in group_of.items():
            if group in taken:
                continue
            if any(box_gap(a, b) < gap for a in targets[name]["windows"] for b in targets[other]["windows"]):
                taken.add(group)
        group = 0
        while group in taken:
            group += 1
        group_of[name] = group
    groups = [sorted(name for name in names if group_of[name] == group)
              for group in range(max(group_of.values(), default=-1) + 1)]
    for index, members in enumerate(groups):
        print(f"trunk_repair: group {index}: {len(members)} nets")
    (WORK / "plan.json").write_text(json.dumps({"targets": targets, "groups": groups}, indent=1))
    if groups:
        odb.write_def(block, os.environ.get("OUT_DEF", str(WORK / "route.def")))


def complement(die, windows):
    """Rectangles that cover the die outside the union of the windows."""
    xs = sorted({die[0], die[2]} | {min(max(x, die[0]), die[2]) for w in windows for x in (w[0], w[2])})
    slabs = []
    for x0, x1 in zip(xs, xs[1:]):
        covered = sorted((max(w[1], die[1]), min(w[3], die[3])) for w in windows if w[0] <= x0 and w[2] >= x1)
        free = []
        y = die[1]
        for y0, y1 in covered:
            if y0 > y:
                free.append((y, y0))
            y = max(y, y1)
        if y < die[3]:
            free.append((y, die[3]))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == x0:
            slabs[-1][1] = x1
        else:
            slabs.append([x0, x1, free])
    return [(x0, y0, x1, y1) for x0, x1, free in slabs for y0, y1 in free]


def group():
    from openroad import Design, Tech
    index = int(os.environ["TRUNK_GROUP"])
    plan_data = json.loads((WORK / "plan.json").read_text())
    members = plan_data["groups"][index]
    # The Tech object must outlive the Design, or the first Tcl command crashes
    tech_object = Tech()
    design = Design(tech_object)

    def tcl(command):
        # A Tcl error ends the session
        design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"trunk_repair: $message\"; exit 1}}")

    tcl(f"source {FLOW}/common.tcl")
    tcl("read_kit_lefs")
    tcl(f"read_def {os.environ.get('DEF', WORK / 'route.def')}")
    block = design.getBlock()
    tech = block.getTech()

    # Every other routed net becomes special wires of the same boxes, so that the router holds it
    held = hold_as_special(block, members)

    # The group's trunks lose their wires and get back their global routing guides
    rule_name = rules["clock_trunk"]["ndr_name"]
    for name in members:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        for layer, via_layer, box, congested, to_term, jumper in plan_data["targets"][name]["guides"]:
            guide = odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(via_layer) if via_layer else None,
                                       odb.Rect(*box), congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
        if net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != rule_name:
            sys.exit(f"trunk_repair: {name} lost its non-default rule in the DEF")

    # M2 to M5 barred outside the group's own pin windows
    die = block.getDieArea()
    windows = [w for name in members for w in plan_data["targets"][name]["windows"]]
    boxes = complement((die.xMin(), die.yMin(), die.xMax(), die.yMax()), windows)
    for layer in BARRED_LAYERS:
        for box in boxes:
            odb.dbObstruction_create(block, tech.findLayer(layer), *box)
    print(f"trunk_repair: group {index}: {len(members)} trunks, {held} nets held as special wires, "
          f"{len(boxes) * len(BARRED_LAYERS)} obstructions on {'/'.join(BARRED_LAYERS)}")

    # Only the group's trunks are routed: every other net is special, and the trunk layers top
    # the range
    tcl(f"set_routing_layers -signal M2-{rules['clock_trunk']['layers'][-1]}")
    tcl(f"detailed_route -droute_end_iter {route_settings['trunk_repair_iterations']} "
        f"-output_drc {WORK / f'group{index}_drc.rpt'} -verbose 1")
    tcl(f"write_db {WORK / f'group{index}.odb'}")


def splice():
    plan_data = json.loads((WORK / "plan.json").read_text())
    db = read_db(os.environ["IN_DB"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    reach = round(STUB_REACH_UM * dbu)
    lowest_trunk = min(tech.findLayer(name).getRoutingLevel() for name in rules["clock_trunk"]["layers"])
    # TRUNK_GROUPS names the groups to splice (all by default): routed one after another, each
    # group is spliced into the database that the next group's session reads
    indices = list(range(len(plan_data["groups"])))
    if os.environ.get("TRUNK_GROUPS"):
        indices = [int(index) for index in os.environ["TRUNK_GROUPS"].split(",")]
    members = {name for index in indices for name in plan_data["groups"][index]}
    before = {net.getName(): raw_wire(net.getWire()) for net in block.getNets()
              if net.getWire() is not None and net.getName() not in members}
    shapes_before = sum(plan_data["targets"][name]["away"] for name in members)
    shapes_after = 0
    kept = {}
    for index in indices:
        group = plan_data["groups"][index]
        # A trunk named in any of the group's router markers keeps its wire, and the markers'
        # boxes go to the next round
        markers = router_markers(WORK / f"group{index}_drc.rpt", dbu)
        for kind, names, box in markers:
            for name in names:
                if name in group:
                    kept.setdefault(name, []).append(box)
        print(f"trunk_repair: group {index}: {len(markers)} router markers")
        routed = read_db(WORK / f"group{index}.odb")
        routed_block = routed.getChip().getBlock()
        for name in group:
            if name in kept:
                away = away_shapes(block.findNet(name), reach, lowest_trunk)
                shapes_after += len(away)
                print(f"trunk_repair: {name}: kept ({len(kept[name])} markers), {len(away)} lower-metal shapes away from pins")
                continue
            source = routed_block.findNet(name)
            if source.getWire() is None:
                sys.exit(f"trunk_repair: {name} was not routed in group {index}")
            net = block.findNet(name)
            old_away = len(away_shapes(net, reach, lowest_trunk))
            new_away = len(away_shapes(source, reach, lowest_trunk))
            if new_away >= old_away:
                shapes_after += old_away
                print(f"trunk_repair: {name}: kept, {old_away} lower-metal shapes away from pins against {new_away} "
                      f"on the new wire")
                continue
            odb.dbWire_destroy(net.getWire())
            replay(source.getWire(), net)
            # Rule ids differ between the databases, so the copy is compared by its shapes
            if named_shapes(net.getWire()) != named_shapes(source.getWire()):
                sys.exit(f"trunk_repair: {name}'s wire changed in the copy")
            away = away_shapes(net, reach, lowest_trunk)
            shapes_after += len(away)
            print(f"trunk_repair: {name}: {plan_data['targets'][name]['away']} -> {len(away)} lower-metal shapes away from pins")
        routed.destroy(routed)

    # Every other net's wire stays as it was, opcode for opcode
    changed = [net.getName() for net in block.getNets() if net.getName() in before
               and (net.getWire() is None or raw_wire(net.getWire()) != before[net.getName()])]
    if changed:
        sys.exit(f"trunk_repair: {len(changed)} other nets changed, {changed[0]} first")
    print(f"trunk_repair: {len(members) - len(kept)} of {len(members)} trunks routed again, {len(kept)} kept at "
          f"router markers, {shapes_before} -> {shapes_after} lower-metal shapes away from pins, "
          f"{len(before)} other wires unchanged")
    # Markers of earlier groups of the same round are kept in the same file
    markers_path = WORK / "markers.json"
    if os.environ.get("TRUNK_GROUPS") and markers_path.exists():
        earlier = json.loads(markers_path.read_text())
        for name, boxes in kept.items():
            earlier.setdefault(name, []).extend(boxes)
        kept = earlier
    markers_path.write_text(json.dumps(kept, indent=1))
    odb.write_db(db, os.environ["OUT_DB"])
    if os.environ.get("OUT_DEF"):
        odb.write_def(block, os.environ["OUT_DEF"])


if STEP == "plan":
    plan()
elif STEP == "group":
    group()
elif STEP == "splice":
    splice()
else:
    sys.exit(f"trunk_repair: unknown step {STEP}")
