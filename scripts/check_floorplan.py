# Floorplan and scan targets of a placed database (make check-floorplan)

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
place = settings("place.tcl")
rules = json.loads(Path(os.environ["RULES"]).read_text())
failures = []


def fail(message):
    failures.append(message)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


# Flow settings against the specification
if float(floorplan["utilization"]) != 0.52 or float(floorplan["aspect_ratio"]) != 1.4:
    fail("floorplan settings: utilization and aspect ratio must be 0.52 and 1.4")
for name in ("signal_layers", "clock_layers"):
    bottom, top = (int(layer.lstrip("M")) for layer in place[name].split("-"))
    if not 1 <= bottom <= top <= 7:
        fail(f"place settings: {name} {place[name]} must stay within M1 to M7")
if rules["clock_trunk"]["layers"] != ["M6", "M7"] or rules["clock_trunk"]["ndr_layer"] != "M6":
    fail("rules: clock trunks must be on M6 and M7, with the wide rule on M6 only")

# Outline and utilization
ratio = um(die.dx()) / um(die.dy())
if abs(ratio - 1.4) > 0.01:
    fail(f"die is {ratio:.3f}:1, not 1.4:1")
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
used = sum(area(inst.getBBox()) for inst in instances if not inst.getMaster().isFiller())
utilization = used / area(core)
target = float(floorplan["utilization"])
if not target - 0.02 <= utilization <= target + 0.06:
    fail(f"utilization {100 * utilization:.1f}% is outside {100 * target - 2:.0f}% to {100 * target + 6:.0f}%")

# Macros: place, orientation, pins, channels and halos
store_master = floorplan["store_master"]
reorder_master = floorplan["reorder_master"]
store = sorted((inst for inst in macros if inst.getMaster().getName() == store_master), key=lambda inst: inst.getBBox().xMin())
reorder = [inst for inst in macros if inst.getMaster().getName() == reorder_master]
if len(store) != 3 or len(reorder) != 4:
    fail(f"expected 3 {store_master} and 4 {reorder_master}, found {len(store)} and {len(reorder)}")


def pin_side(inst):
    """The edge on which all of the macro's signal pins lie."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() == box.xMin():
            sides.add("west")
        elif pin.xMax() == box.xMax():
            sides.add("east")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else "mixed"


tolerance = 0.01
for inst in macros:
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED"):
        fail(f"macro {inst.getName()} is not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {inst.getName()} leaves the core")

for inst in store:
    if pin_side(inst) != "west":
        fail(f"base store {inst.getName()} has its pins {pin_side(inst)}, not west")
    if abs(um(inst.getBBox().yMin() - core.yMin())) > tolerance:
        fail(f"base store {inst.getName()} is not flush with the south edge")
for west, east in zip(store, store[1:]):
    channel = um(east.getBBox().xMin() - west.getBBox().xMax())
    if abs(channel - float(floorplan["store_channel"])) > tolerance:
        fail(f"base store channel {channel:.2f} um between {west.getName()} and {east.getName()}")

for edge in ("north", "south"):
    pair = sorted((inst for inst in reorder if (inst.getBBox().yMax() == core.yMax()) == (edge == "north")),
                  key=lambda inst: inst.getBBox().xMin())
    if len(pair) != 2:
        fail(f"reorder: {len(pair)} macros at the {edge}east corner, not 2")
        continue
    west, east = pair
    flush = core.yMax() if edge == "north" else core.yMin()
    for inst in pair:
        box = inst.getBBox()
        if (box.yMax() if edge == "north" else box.yMin()) != flush:
            fail(f"reorder {inst.getName()} is not flush with the {edge} edge")
    if east.getBBox().xMax() != core.xMax():
        fail(f"reorder {east.getName()} is not flush with the east edge")
    if pin_side(west) != "east" or pin_side(east) != "west":
        fail(f"reorder pins at the {edge}east corner do not face each other")
    channel = um(east.getBBox().xMin() - west.getBBox().xMax())
    if abs(channel - float(floorplan["reorder_channel"])) > tolerance:
        fail(f"reorder channel at the {edge}east corner is {channel:.2f} um")

halo = float(floorplan["row_halo"])
for inst in macros:
    box = inst.getBBox()
    x0, y0 = box.xMin() - halo * dbu + 1, box.yMin() - halo * dbu + 1
    x1, y1 = box.xMax() + halo * dbu - 1, box.yMax() + halo * dbu - 1
    for cell in cells:
        other = cell.getBBox()
        if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < y1 and y0 < other.yMax():
            fail(f"{cell.getName()} lies in the halo of {inst.getName()}")
            break

# Pins by interface
groups = {"west": ["gram_*"], "east": ["inv_*"], "north": ["csr_*", "reg_clk", "reg_rst_n"],
          "south": ["core_clk", "core_rst_n", "scan_*", "test_mode"]}


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [side for side, patterns in groups.items() if matches(name, patterns)]
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(wanted) != 1 or not boxes:
        fail(f"pin {name}: no side or no shape")
        continue
    side = wanted[0]
    layer = floorplan[f"{side}_layer"]
    for box in boxes:
        placed = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                  "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
        if not placed[side] or box.getTechLayer().getName() != layer:
            fail(f"pin {name} is not on the {side} edge on {layer}")

# Taps in every row segment that holds cells
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), 0, 0])
for inst in cells:
    x, y = inst.getLocation()
    for segment in rows.get(y, []):
        if segment[0] <= x < segment[1]:
            segment[3 if is_tap(inst.getMaster()) else 2] += 1
untapped = [(y, segment) for y, segments in rows.items() for segment in segments if segment[2] and not segment[3]]
for y, segment in untapped[:10]:
    fail(f"row segment {um(segment[0]):.3f}-{um(segment[1]):.3f} at y {um(y):.3f} holds {segment[2]} cells and no tap")
if len(untapped) > 10:
    fail(f"{len(untapped) - 10} more row segments hold cells and no tap")

# Reserved M7 tracks: blocked, and free of supply wires and pins
reserved = rules["reserved_tracks"]
layer_name = reserved["layer"]
offset = round(reserved["offset_um"] * dbu)
pitch = round(reserved["pitch_um"] * dbu)
every = reserved["every"]
half = round(reserved["wire_width_um"] * dbu / 2)
blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == layer_name and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
        blocked.add((box.xMin() + box.xMax()) // 2)
tracks = list(range(die.xMin() + offset, die.xMax(), pitch * every))
missing = [x for x in tracks if x not in blocked]
if missing:
    fail(f"{len(missing)} of {len(tracks)} reserved {layer_name} tracks are not blocked, first at {um(missing[0]):.3f} um")


def on_reserved(x0, x1):
    """Whether an M7 shape from x0 to x1 reaches a reserved track's wire."""
    start = (x0 - die.xMin() - offset - half) // (pitch * every)
    for index in (start, start + 1):
        centre = die.xMin() + offset + index * pitch * every
        if x0 < centre + half and centre - half < x1:
            return True
    return False


for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name and on_reserved(box.xMin(), box.xMax()):
                fail(f"{net.getName()} has an {layer_name} shape on a reserved track at {um(box.xMin()):.3f} um")
                break
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() == layer_name and on_reserved(box.xMin(), box.xMax()):
                fail(f"pin {bterm.getName()} lies on a reserved track")

# Scan: every flop a scan flop, eight chains, one clock each, balanced
flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
if plain:
    fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    out = driver(net)
    if out is None or depth > 64:
        return None
    for pin in ("CLK", "A"):
        term = out.getInst().findITerm(pin)
        if term is not None and term.getNet() is not None:
            return clock_source(term.getNet(), depth + 1)
    return None


def next_stages(net, seen):
    """Scan inputs fed by a net, through buffers and inverters that repair may add."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SI":
            found.append(inst)
        elif name == "A" and inst.getMaster().getName().startswith(("BUF", "INV", "HB")) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("Y")
            if output.getNet() is not None:
                found += next_stages(output.getNet(), seen)
    return found


def reaches_port(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "A" and inst.getMaster().getName().startswith(("BUF", "INV", "HB")) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            if inst.findITerm("Y").getNet() is not None and reaches_port(inst.findITerm("Y").getNet(), port, seen):
                return True
    return False


lengths = []
chained = set()
for chain in range(8):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{chain}] is missing")
        continue
    net, members, clocks = port.getNet(), [], set()
    while True:
        stages = next_stages(net, set())
        if len(stages) != 1:
            break
        inst = stages[0]
        if inst.getName() in chained:
            fail(f"chain {chain} loops at {inst.getName()}")
            break
        chained.add(inst.getName())
        members.append(inst)
        clocks.add(clock_source(inst.findITerm("CLK").getNet()))
        net = inst.findITerm("QN").getNet()
    if not members or not reaches_port(net, f"scan_out[{chain}]", set()):
        fail(f"chain {chain} does not reach scan_out[{chain}]")
    wanted = "reg_clk" if chain == 0 else "core_clk"
    if clocks != {wanted}:
        fail(f"chain {chain} holds flops of {sorted(map(str, clocks))}, not {wanted} alone")
    if members and "stage_first" in members[-1].getName():
        fail(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
    lengths.append(len(members))
unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
core_lengths = lengths[1:]
if core_lengths and max(core_lengths) > 1.1 * min(core_lengths):
    fail(f"core chains {core_lengths} differ by more than 10%")

# Verdict
print(f"check_floorplan: die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, utilization {100 * utilization:.1f}%, "
      f"{len(tracks)} reserved tracks, chains {lengths}")
for message in failures[:40]:
    print(f"FAIL {message}")
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: PASS")
