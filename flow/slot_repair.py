# Block wires beside a reserved M7 track routed again off M7 where the top's wire detoured,
# whichever nets they belong to
#
# Three steps, each a session of its own (SLOT_STEP), run in rounds by flow/slot_repair.sh:
#   plan    reads the top-level route test's routed DEF (TOP_ROUTE_DIR) for the tracks whose
#           wire left its track and the y range of each detour, and the routed database for the
#           nets with M7 on a track next to a moved one in that range, signals and clock nets
#           alike; writes the plan and the database as DEF
#   route   reads the DEF, makes every other routed net special with its shapes as special
#           wires, bars M7 in a window around each slot, and routes the chosen nets on their
#           guides: a signal may pass under the window on M5 and M6, a clock net, which the
#           trunk rule keeps to M6 and M7, gets M6 and M7 guides round the window instead
#   splice  copies the new wires into the routed database, checks that every other wire is
#           unchanged, and writes it

import json
import os
import re
import sys
from pathlib import Path

import odb

FLOW = Path(__file__).resolve().parent
sys.path[:0] = [str(FLOW), str(FLOW.parent / "scripts")]
from check_top_route import def_statements, segments  # noqa: E402
from routed_wires import (hold_as_special, named_shapes, raw_wire, read_db, replay, router_markers,  # noqa: E402
                          wire_items, wire_shapes)

STEP = os.environ["SLOT_STEP"]
WORK = Path(os.environ["WORK_DIR"])
rules = json.loads((Path(os.environ["RULES_DIR"]) / "rules.json").read_text())
reserved = rules["reserved_tracks"]
route_settings = dict(re.findall(r"^set (\w+) (\S+)$", (FLOW / "settings" / "route.tcl").read_text(), re.M))

# A block wire counts as flanking a moved track when it reaches this close to the detour in y
FLANK_REACH_UM = 0.2
# M7 is barred over the detour's y range grown by this margin, and this far either side of the
# track, which is five reserved tracks each way, so that the new wire cannot simply take the
# next free M7 track beside the same slot
BAR_MARGIN_UM = 1.0
BAR_HALF_WIDTH_UM = 1.0
# Guides of the rerouted nets on M7 inside a window are copied to these layers, so that the
# router has a path around the barred M7 within its guides
DETOUR_LAYERS = ["M5", "M6"]
# A clock net crosses the window on M6 and runs past it on M7 tracks outside it: its guides get
# M6 and M7 boxes over the window grown by this much in x and by the y margin in y
CLOCK_GUIDE_REACH_UM = 1.2


def moved_tracks(top_route_dir, dbu):
    """(index, x, y0, y1) in block coordinates of each reserved-track net of the test that is not
    one straight M7 wire, y0 to y1 spanning every shape of it off its own track."""
    text = (top_route_dir / "routed.def").read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if units != dbu:
        sys.exit(f"slot_repair: the test's DEF has {units} units a micron, the database {dbu}")
    placed = re.fullmatch(r"- \S+ \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N", def_statements(text, "COMPONENTS")[0])
    block_x, block_y = int(placed.group(1)), int(placed.group(2))
    step = round(reserved["every"] * reserved["pitch_um"] * dbu)
    first = round(reserved["offset_um"] * dbu)
    moved = []
    for item in def_statements(text, "NETS"):
        found = re.match(r"- track_(\d+) .*\+ ROUTED (.*)$", item)
        if not found:
            continue
        index = int(found.group(1))
        x = block_x + first + index * step
        ys = []
        for layer, points, others in segments(found.group(2)):
            resolved = []
            for point in points:
                previous = resolved[-1] if resolved else (None, None)
                resolved.append(tuple(previous[axis] if value == "*" else int(value)
                                      for axis, value in enumerate(point[:2])))
            if layer == reserved["layer"] and not others and all(px == x for px, _ in resolved):
                continue
            ys += [py for _, py in resolved]
        if ys:
            moved.append((index, x - block_x, min(ys) - block_y, max(ys) - block_y))
    return sorted(moved)


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    rule = net.getNonDefaultRule()
    if rule is not None and rule.getName() == rules["clock_trunk"]["ndr_name"]:
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


def wire_figures(wire, dbu):
    lengths = {}
    for item in wire_items(wire):
        if item[0] == "rect":
            name = item[1].getName()
            lengths[name] = lengths.get(name, 0) + max(item[4] - item[2], item[5] - item[3])
    return {"length_um": wire.getLength() / dbu, "layers": sorted(lengths),
            "m7_um": lengths.get(reserved["layer"], 0) / dbu,
            "layer_um": {name: round(value / dbu, 3) for name, value in sorted(lengths.items())}}


def plan():
    db = read_db(os.environ["IN_DB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    moved = moved_tracks(Path(os.environ["TOP_ROUTE_DIR"]), dbu)
    pitch = round(reserved["pitch_um"] * dbu)
    reach = round(FLANK_REACH_UM * dbu)
    margin = round(BAR_MARGIN_UM * dbu)
    half_width = round(BAR_HALF_WIDTH_UM * dbu)
    print(f"slot_repair: {len(moved)} tracks moved in the top-level route test")

    # M7 shapes of routed nets on the tracks next to each moved track
    beside = {x + side: [] for _, x, _, _ in moved for side in (-pitch, pitch)}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for layer, x0, y0, x1, y1 in wire_shapes(net.getWire()):
            centre = (x0 + x1) // 2
            if layer.getName() == reserved["layer"] and centre in beside and x1 - x0 < 2 * pitch:
                beside[centre].append((net, y0, y1))

    tracks = []
    nets = {}
    for index, x, y0, y1 in moved:
        flanking = {}
        beside_um = {}
        for side in (-pitch, pitch):
            for net, shape_y0, shape_y1 in beside[x + side]:
                if shape_y1 >= y0 - reach and shape_y0 <= y1 + reach:
                    flanking.setdefault(net.getName(), net)
                    beside_um[net.getName()] = beside_um.get(net.getName(), 0) + shape_y1 - shape_y0
        signals = sorted(name for name, net in flanking.items() if not is_clock(net))
        clocks = sorted(name for name, net in flanking.items() if is_clock(net))
        # Every flanking signal is routed again, since it may pass under the window. With only clock
        # nets beside the track, one of them is: the one with the least M7 beside it, so that the
        # pair of wires that closes the slot is broken with the least clock wiring moved. Two
        # clock nets routed again together at track 668 of run 21 closed the next slot west with
        # the same pair of wires (run record 22).
        if signals:
            chosen = signals
        elif clocks:
            chosen = [min(clocks, key=lambda name: (beside_um[name], name))]
        else:
            chosen = []
        window = [x - half_width, y0 - margin, x + half_width, y1 + margin] if chosen else None
        print(f"slot_repair: track {index} (x {x / dbu:.3f} um), detour y {y0 / dbu:.3f} to {y1 / dbu:.3f} um: "
              f"signals {' '.join(signals) or 'none'}, clock nets {' '.join(clocks) or 'none'} "
              f"(M7 beside it, um: {' '.join(f'{name} {beside_um[name] / dbu:.3f}' for name in sorted(flanking)) or 'none'}); "
              f"routed again: {' '.join(chosen) or 'none'}")
        tracks.append({"index": index, "x": x, "detour": [y0, y1], "signals": signals, "clocks": clocks,
                       "chosen": chosen, "window": window})
        for name in chosen:
            nets[name] = flanking[name]

    targets = {}
    for name, net in sorted(nets.items()):
        guides = [(guide.getLayer().getName(),
                   guide.getViaLayer().getName() if guide.getViaLayer() else None,
                   [guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax()],
                   guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper())
                  for guide in net.getGuides()]
        if not guides:
            sys.exit(f"slot_repair: {name} has no guides")
        targets[name] = {"guides": guides, "clock": is_clock(net), "before": wire_figures(net.getWire(), dbu)}
    (WORK / "plan.json").write_text(json.dumps({"tracks": tracks, "targets": targets}, indent=1))
    if targets:
        odb.write_def(block, str(WORK / "route.def"))


def overlaps(box, window):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def barred_windows(plan_data):
    """This round's windows and those of the rounds before it (PRIOR_PLANS), which stay barred
    so that a net routed again cannot return to a slot that an earlier round opened."""
    windows = [track["window"] for track in plan_data["tracks"] if track["window"]]
    for path in os.environ.get("PRIOR_PLANS", "").split():
        windows += [track["window"] for track in json.loads(Path(path).read_text())["tracks"] if track["window"]]
    return windows


def route():
    from openroad import Design, Tech
    plan_data = json.loads((WORK / "plan.json").read_text())
    members = set(plan_data["targets"])
    if not members:
        sys.exit("slot_repair: the plan names no net to route")
    windows = barred_windows(plan_data)
    # The Tech object must outlive the Design, or the first Tcl command crashes
    tech_object = Tech()
    design = Design(tech_object)

    def tcl(command):
        # A Tcl error ends the session
        design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"slot_repair: $message\"; exit 1}}")

    tcl(f"source {FLOW}/common.tcl")
    tcl(f"source {FLOW}/settings/place.tcl")
    tcl("read_kit_lefs")
    tcl(f"read_def {WORK / 'route.def'}")
    block = design.getBlock()
    tech = block.getTech()

    # Every other routed net becomes special wires of the same boxes, so that the router holds it
    held = hold_as_special(block, members)

    # The chosen nets lose their wires and get back their global routing guides. A signal's
    # guides on M7 across a window are copied to the layers below. A clock net gets M6 and M7
    # guides over each window that its guides cross, grown so that it can pass the window on M7
    # tracks beside it.
    copied = 0
    dbu = block.getDbUnitsPerMicron()
    reach = round(CLOCK_GUIDE_REACH_UM * dbu)
    y_margin = round(BAR_MARGIN_UM * dbu)
    upper_name = reserved["layer"]
    lower_name = tech.findRoutingLayer(tech.findLayer(upper_name).getRoutingLevel() - 1).getName()
    for name in sorted(members):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        target = plan_data["targets"][name]
        guides = list(target["guides"])
        if target["clock"]:
            for window in windows:
                if not any(overlaps(box, window) for _, _, box, _, _, _ in target["guides"]):
                    continue
                grown = [window[0] - reach, window[1] - y_margin, window[2] + reach, window[3] + y_margin]
                guides += [(upper_name, upper_name, grown, False, False, False),
                           (lower_name, lower_name, grown, False, False, False),
                           (lower_name, upper_name, grown, False, False, False)]
                copied += 3
            for layer, via_layer, box, congested, to_term, jumper in guides:
                guide = odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(via_layer or layer),
                                           odb.Rect(*box), congested)
                guide.setIsConnectedToTerm(to_term)
                guide.setIsJumper(jumper)
            continue
        for layer, via_layer, box, congested, to_term, jumper in target["guides"]:
            if layer == reserved["layer"] and via_layer == layer and any(overlaps(box, window) for window in windows):
                # Each copy is a wire guide and a via guide to the layer above
                for lower in DETOUR_LAYERS:
                    upper = tech.findRoutingLayer(tech.findLayer(lower).getRoutingLevel() + 1).getName()
                    guides += [(lower, lower, box, congested, False, False), (lower, upper, box, congested, False, False)]
                    copied += 2
        for layer, via_layer, box, congested, to_term, jumper in guides:
            # A guide without a via layer would crash dbGuide_create, so it gets its own layer
            guide = odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(via_layer or layer),
                                       odb.Rect(*box), congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)

    # M7 barred around each slot
    for window in windows:
        odb.dbObstruction_create(block, tech.findLayer(reserved["layer"]), *window)
    print(f"slot_repair: {len(members)} nets to route, {held} nets held as special wires, {copied} guides "
          f"added, {len(windows)} {reserved['layer']} obstructions")

    tcl("set_routing_layers -signal $signal_layers")
    tcl(f"detailed_route -droute_end_iter {route_settings['detail_route_iterations']} "
        f"-output_drc {WORK / 'route_drc.rpt'} -verbose 1")
    tcl(f"write_db {WORK / 'routed.odb'}")


def splice():
    plan_data = json.loads((WORK / "plan.json").read_text())
    members = set(plan_data["targets"])
    db = read_db(os.environ["IN_DB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if not members:
        print("slot_repair: no net to route, the database is written unchanged")
        odb.write_db(db, os.environ["OUT_DB"])
        return

    # A marker on a rerouted net stops the stage, since its new wire would leave a violation
    markers = router_markers(WORK / "route_drc.rpt", dbu)
    named = [(kind, names, box) for kind, names, box in markers if members & set(names)]
    print(f"slot_repair: {len(markers)} router markers, {len(named)} on the rerouted nets")
    if named:
        kind, names, box = named[0]
        sys.exit(f"slot_repair: {kind} on {' '.join(names)} at {[value / dbu for value in box]}")

    before = {net.getName(): raw_wire(net.getWire()) for net in block.getNets()
              if net.getWire() is not None and net.getName() not in members}
    windows = barred_windows(plan_data)
    routed = read_db(WORK / "routed.odb")
    routed_block = routed.getChip().getBlock()
    figures = {}
    for name in sorted(members):
        source = routed_block.findNet(name)
        if source.getWire() is None:
            sys.exit(f"slot_repair: {name} was not routed")
        net = block.findNet(name)
        odb.dbWire_destroy(net.getWire())
        replay(source.getWire(), net)
        # Rule ids differ between the databases, so the copy is compared by its shapes
        if named_shapes(net.getWire()) != named_shapes(source.getWire()):
            sys.exit(f"slot_repair: {name}'s wire changed in the copy")
        inside = [shape for shape in wire_shapes(net.getWire()) if shape[0].getName() == reserved["layer"]
                  and any(overlaps(shape[1:], window) for window in windows)]
        if inside:
            sys.exit(f"slot_repair: {name} keeps {len(inside)} {reserved['layer']} shapes in a barred window")
        old, new = plan_data["targets"][name]["before"], wire_figures(net.getWire(), dbu)
        figures[name] = {"before": old, "after": new}
        print(f"slot_repair: {name}{' (clock)' if plan_data['targets'][name]['clock'] else ''}: "
              f"{old['length_um']:.2f} -> {new['length_um']:.2f} um of wire, "
              f"{old['m7_um']:.2f} -> {new['m7_um']:.2f} um on {reserved['layer']}, by layer (um) "
              f"{' '.join(f'{k} {v}' for k, v in old.get('layer_um', {}).items())} -> "
              f"{' '.join(f'{k} {v}' for k, v in new['layer_um'].items())}")
    routed.destroy(routed)

    # Every other net's wire stays as it was, opcode for opcode
    changed = [net.getName() for net in block.getNets() if net.getName() in before
               and (net.getWire() is None or raw_wire(net.getWire()) != before[net.getName()])]
    if changed:
        sys.exit(f"slot_repair: {len(changed)} other nets changed, {changed[0]} first")
    print(f"slot_repair: {len(members)} nets routed again, {len(before)} other wires unchanged")
    (WORK / "figures.json").write_text(json.dumps(figures, indent=1))
    odb.write_db(db, os.environ["OUT_DB"])


if STEP == "plan":
    plan()
elif STEP == "route":
    route()
elif STEP == "splice":
    splice()
else:
    sys.exit(f"slot_repair: unknown step {STEP}")
