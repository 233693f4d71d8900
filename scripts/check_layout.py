# Manufacturability rules, SLVT share and utilization of a routed database (make check-layout),
# or with SCOPE=trunks the clock-trunk rule alone (make check-trunks)

import json
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent


def settings(name):
    """Plain 'set NAME VALUE' lines of a flow settings file."""
    found = {}
    for line in (ROOT / "flow" / "settings" / name).read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip("{}")
    return found


floorplan = settings("floorplan.tcl")
rules = json.loads(Path(os.environ["RULES"]).read_text())
failures = []

# The clock-trunk rule has a verdict of its own, so that it can stand open while every other
# rule still fails the check
scope = os.environ.get("SCOPE", "layout")
if scope not in ("layout", "trunks"):
    print(f"check_layout: FAIL (unknown SCOPE {scope})")
    sys.exit(1)


def fail(check, message):
    if (check == "clock trunk") == (scope == "trunks"):
        failures.append(f"{check}: {message}")


if not Path(os.environ["ODB"]).is_file():
    print(f"check_layout: FAIL (no database {os.environ['ODB']})")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def plural(count):
    return "shape" if count == 1 else "shapes"


def is_fill(master):
    return master.isFiller() or master.getName().startswith("DECAP")


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def routing_level(layer):
    """Routing level of a metal, or of the metal below a cut."""
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    return layer.getLowerLayer().getRoutingLevel()


via_shapes = {}


def via_boxes(via, x, y):
    """Layer boxes of a tech or block via placed at (x, y)."""
    key = (type(via).__name__, via.getName())
    if key not in via_shapes:
        via_shapes[key] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
    return [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in via_shapes[key]]


def segment_box(start, start_extension, end, end_extension, half):
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        if x0 <= x1:
            return x0 - start_extension, y0 - half, x1 + end_extension, y0 + half
        return x1 - end_extension, y0 - half, x0 + start_extension, y0 + half
    if y0 <= y1:
        return x0 - half, y0 - start_extension, x0 + half, y1 + end_extension
    return x0 - half, y1 - end_extension, x0 + half, y0 + start_extension


def raw_patches(wire):
    """Offsets of the wire's patches, in order.

    The decoder's getRect has no Python binding, so we read each RECT opcode (0x0e) and its
    three operands from the wire's own data.
    """
    return [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
            if wire.getOpcode(index) & 0x1f == 0x0e]


def wire_shapes(wire):
    """Segments, via boxes and patches of a routed net, decoded from its dbWire.

    Yields (kind, layer, x0, y0, x1, y1) with kind "segment", "via" or "patch". A via gives
    each of its boxes on its own layer (bottom metal, cut, top metal).
    """
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = None
    layer = None
    width = 0
    point = None
    extension = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                end_extension = width // 2
            else:
                x, y, end_extension = decoder.getPoint_ext()
            if point is not None and (x, y) != point:
                yield ("segment", layer) + segment_box(point, extension, (x, y), end_extension, width // 2)
            point = (x, y)
            extension = end_extension
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via_boxes(via, *point):
                yield ("via",) + box
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer == bottom else bottom
            width = layer.getWidth()
            extension = width // 2
        elif opcode == odb.dbWireDecoder.RECT:
            if patches is None:
                patches = raw_patches(wire)
            x0, y0, x1, y1 = patches.pop(0)
            yield ("patch", layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
        opcode = decoder.next()


# Reserved tracks
reserved = rules["reserved_tracks"]
reserved_layer = tech.findLayer(reserved["layer"])
reserved_cuts = {reserved_layer.getLowerLayer().getName(), reserved_layer.getUpperLayer().getName()}
offset = round(reserved["offset_um"] * dbu)
track_pitch = round(reserved["pitch_um"] * dbu) * reserved["every"]
reserved_width = round(reserved["wire_width_um"] * dbu)
half_width = reserved_width // 2
tracks = len(range(die.xMin() + offset, die.xMax(), track_pitch))


def reserved_distance(x0, x1, keepout):
    """Distance from the x range to the nearest reserved wire, if it is below keepout, else None."""
    index = max(0, (x0 - die.xMin() - offset - half_width - keepout) // track_pitch)
    nearest = None
    while True:
        centre = die.xMin() + offset + index * track_pitch
        if centre - half_width - keepout >= x1 or centre >= die.xMax():
            return nearest
        distance = max(centre - half_width - x1, x0 - centre - half_width)
        if distance < keepout and (nearest is None or distance < nearest):
            nearest = distance
        index += 1


def reserved_shapes():
    """Every shape on the reserved metal and its two cut layers, as (owner, kind, layer, box)."""
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for kind, layer, x0, y0, x1, y1 in wire_shapes(wire):
                if layer == reserved_layer or layer.getName() in reserved_cuts:
                    yield net.getName(), kind, layer, (x0, y0, x1, y1)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getBlockVia()
                    boxes = [(layer, (x0, y0, x1, y1)) for layer, x0, y0, x1, y1 in via_boxes(via, x, y)]
                    kind = "special via"
                else:
                    boxes = [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))]
                    kind = "special wire"
                for layer, shape in boxes:
                    if layer == reserved_layer or layer.getName() in reserved_cuts:
                        yield net.getName(), kind, layer, shape
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == reserved_layer or box.getTechLayer().getName() in reserved_cuts:
                    yield bterm.getName(), "port pin", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    pinned = set()
    for lib in db.getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        layer = box.getTechLayer()
                        if layer is not None and (layer == reserved_layer or layer.getName() in reserved_cuts):
                            pinned.add(master.getName())
    for inst in block.getInsts():
        if inst.getMaster().getName() not in pinned:
            continue
        for iterm in inst.getITerms():
            for layer, box in iterm.getGeometries():
                if layer == reserved_layer or layer.getName() in reserved_cuts:
                    yield inst.getName(), "cell pin", layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        box = fill.getRect()
        if fill.getTechLayer() == reserved_layer:
            yield "metal fill", "shape", reserved_layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# A metal shape keeps the spacing of the wider of itself and the top's wire, which runs the
# whole height beside it
checked = 0
nearest = None
too_close = []
for owner, kind, layer, (x0, y0, x1, y1) in reserved_shapes():
    checked += 1
    if layer == reserved_layer:
        keepout = reserved_layer.getSpacing(max(min(x1 - x0, y1 - y0), reserved_width))
    else:
        keepout = 0
    distance = reserved_distance(x0, x1, keepout + 1000)
    if distance is not None and (nearest is None or distance < nearest):
        nearest = distance
    if distance is not None and distance < keepout:
        too_close.append((owner, kind, layer.getName(), x0, x1, distance, keepout))
if nearest is None:
    closest = "none within 1 um of a reserved wire"
elif nearest < 0:
    closest = "the closest overlaps a reserved wire"
else:
    closest = f"the closest {um(nearest):.3f} um from a reserved wire"
print(f"check_layout: reserved tracks: {tracks} {reserved_layer.getName()} tracks, {checked} shapes on "
      f"{reserved_layer.getName()} and its cuts, {closest}, {len(too_close)} too close")
for owner, kind, layer, x0, x1, distance, keepout in too_close[:10]:
    state = "overlaps" if distance < 0 else f"is {um(distance):.3f} um (spacing {um(keepout):.3f}) from"
    fail("reserved track", f"{kind} of {owner} on {layer} at x {um(x0):.3f}-{um(x1):.3f} um {state} a reserved wire")
if len(too_close) > 10:
    fail("reserved track", f"{len(too_close) - 10} more shapes on or beside reserved wires")

# Clock trunks, found exactly as clock_nets in flow/cts.tcl finds them
trunk_layers = [tech.findLayer(name) for name in rules["clock_trunk"]["layers"]]
lowest_trunk = min(layer.getRoutingLevel() for layer in trunk_layers)
highest_trunk = max(layer.getRoutingLevel() for layer in trunk_layers)
tree_cell = re.compile(r"^(BUF|INV|CKINV|ICG|HB)")


def clock_nets():
    """Every net of the clock trees, with whether it drives a further tree cell."""
    pending = [block.findBTerm(port).getNet() for port in ("core_clk", "reg_clk")]
    found = {}
    while pending:
        net = pending.pop(0)
        if net.getName() in found:
            continue
        drives_tree = False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not tree_cell.match(inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    drives_tree = True
                    pending.append(output.getNet())
        found[net.getName()] = (net, drives_tree)
    return found


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


# A trunk reaches an M1 cell pin or an M5 port pin through a via stack, and the global router
# gives it lower metal only in the routing cell of each pin (0.57 um square). We allow a
# lower-metal shape of a trunk only where it lies wholly within 0.5 um of a pin of its own net,
# which takes the stack and its short jogs beside rails and straps but no run between pins.
stub_reach = round(0.5 * dbu)
trunks = [net for net, drives_tree in clock_nets().values() if drives_tree]
trunk_length = 0
stubs = []
lower_vias = 0
strays = 0
for net in trunks:
    wire = net.getWire()
    if wire is None:
        fail("clock trunk", f"{net.getName()} has no routed wire")
        continue
    pins = pin_boxes(net)
    above = []
    away = []
    for kind, layer, x0, y0, x1, y1 in wire_shapes(wire):
        level = routing_level(layer)
        cut = layer.getType() == "CUT"
        length = max(x1 - x0, y1 - y0)
        if level > highest_trunk or (cut and level == highest_trunk):
            above.append((kind, layer.getName(), length))
        elif level >= lowest_trunk:
            if kind == "segment":
                trunk_length += length
        elif any(x0 >= px0 - stub_reach and y0 >= py0 - stub_reach and x1 <= px1 + stub_reach
                 and y1 <= py1 + stub_reach for px0, py0, px1, py1 in pins):
            if cut and level == lowest_trunk - 1:
                lower_vias += 1
            if kind == "segment":
                stubs.append(length)
        else:
            away.append((length, kind, layer.getName(), x0, y0))
    if above:
        kind, layer, length = max(above, key=lambda shape: shape[2])
        fail("clock trunk", f"{net.getName()} has {len(above)} {plural(len(above))} above the trunk layers, "
             f"the longest a {um(length):.3f} um {kind} on {layer}")
    if away:
        strays += len(away)
        length, kind, layer, x, y = max(away)
        fail("clock trunk", f"{net.getName()} has {len(away)} lower-metal {plural(len(away))} away from its pins, "
             f"the longest a {um(length):.3f} um {kind} on {layer} at ({um(x):.3f}, {um(y):.3f}) um")
print(f"check_layout: clock trunks: {len(trunks)} nets, {um(trunk_length):.1f} um on "
      f"{'/'.join(layer.getName() for layer in trunk_layers)}, {lower_vias} via stacks to lower metal, "
      f"{len(stubs)} lower-metal stubs at pins, the longest {um(max(stubs, default=0)):.3f} um, "
      f"{strays} lower-metal shapes away from pins")


# Padding, with taps and macros as neighbours and fill and decap cells as free sites
padding = rules["padding"]
padded_masters = set(padding["masters"])
site_width = next(iter(block.getRows())).getSite().getWidth()
need_left = padding["sites_left"] * site_width
need_right = padding["sites_right"] * site_width
rows = {row.getBBox().yMin(): [] for row in block.getRows()}
blockers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if is_fill(master) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    if master.isBlock():
        blockers.append(box)
    elif box.yMin() in rows:
        rows[box.yMin()].append((box.xMin(), box.xMax(), inst))
    else:
        fail("padding", f"{inst.getName()} is not on a row")
for y, members in rows.items():
    for box in blockers:
        if box.yMin() < y + 1 and y < box.yMax():
            members.append((box.xMin(), box.xMax(), None))
    members.sort(key=lambda member: member[0])
padded = 0
narrowest = None
crowded = []
for y, members in rows.items():
    for index, (x0, x1, inst) in enumerate(members):
        if inst is None or inst.getMaster().getName() not in padded_masters:
            continue
        padded += 1
        left = x0 - members[index - 1][1] if index > 0 else None
        right = members[index + 1][0] - x1 if index + 1 < len(members) else None
        for gap in (left, right):
            if gap is not None and (narrowest is None or gap < narrowest):
                narrowest = gap
        if (left is not None and left < need_left) or (right is not None and right < need_right):
            crowded.append((inst, left, right))
print(f"check_layout: padding: {padded} padded cells, narrowest gap to a neighbour {um(narrowest or 0):.3f} um, "
      f"{len(crowded)} without a free site")
for inst, left, right in crowded[:10]:
    gaps = ", ".join(f"{side} {um(gap):.3f} um" for side, gap in (("left", left), ("right", right)) if gap is not None)
    fail("padding", f"{inst.getName()} ({inst.getMaster().getName()}) has gaps {gaps}, needs one site of "
         f"{um(site_width):.3f} um each side")
if len(crowded) > 10:
    fail("padding", f"{len(crowded) - 10} more padded cells without a free site")

# SLVT share, of cells as count_cells in flow/common.tcl counts them
slvt_limit = 0.35
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not is_fill(inst.getMaster()) and not is_tap(inst.getMaster())]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
share = slvt / len(cells) if cells else 1.0
print(f"check_layout: SLVT: {slvt} of {len(cells)} cells, {100 * share:.1f}% (limit {100 * slvt_limit:.0f}%)")
if share > slvt_limit:
    fail("SLVT", f"{slvt} of {len(cells)} cells are SLVT, {100 * share:.1f}% over {100 * slvt_limit:.0f}%")

# Utilization as signoff counts it, cells, taps and macros over the core. The outline is
# sized for the first placed netlist, and repair, hold and clock buffers only add to it, so we
# keep the floorplan check's lower bound and fail above 70%, where padding and the reserved
# tracks leave the router too little room.
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
           if not is_fill(inst.getMaster()))
core_area = core.dx() * core.dy()
utilization = used / core_area
target = float(floorplan["utilization"])
low, high = target - 0.02, 0.70
print(f"check_layout: utilization: {um(um(used)):.1f} um2 over a core of {um(um(core_area)):.1f} um2, "
      f"{100 * utilization:.1f}% (band {100 * low:.0f}% to {100 * high:.0f}%)")
if not low <= utilization <= high:
    fail("utilization", f"{100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")

# Verdict
if os.environ.get("JSON"):
    figures = {"reserved_shapes_too_close": len(too_close), "trunk_nets": len(trunks),
               "trunk_shapes_away_from_pins": strays, "trunk_stubs": len(stubs),
               "longest_trunk_stub_um": round(um(max(stubs, default=0)), 3), "padded_cells": padded,
               "padded_cells_crowded": len(crowded), "slvt_pct": round(100 * share, 2),
               "utilization_pct": round(100 * utilization, 2), "failures": len(failures)}
    Path(os.environ["JSON"]).parent.mkdir(parents=True, exist_ok=True)
    Path(os.environ["JSON"]).write_text(json.dumps(figures, indent=2) + "\n")
for message in failures:
    print(f"FAIL {message}")
if failures:
    print(f"check_layout: {scope}: FAIL ({len(failures)} {'failure' if len(failures) == 1 else 'failures'})")
    sys.exit(1)
print(f"check_layout: {scope}: PASS")
