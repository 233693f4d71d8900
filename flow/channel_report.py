# Routing demand and hold buffers in the channels at the macro pin edges, after global routing

import json
import os
import re
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
floorplan = {}
for line in (ROOT / "flow" / "settings" / "floorplan.tcl").read_text().splitlines():
    match = re.match(r"set (\w+) (.+)$", line)
    if match:
        floorplan[match.group(1)] = match.group(2).strip("{}")
channel_width = {
    floorplan["store_master"]: float(floorplan["store_channel"]),
    floorplan["reorder_master"]: float(floorplan["reorder_channel"]),
}

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
grid = block.getGCellGrid()
if grid is None:
    raise SystemExit("channels: the database holds no global routing grid")
grid_x = list(grid.getGridX()) + [block.getDieArea().xMax()]
grid_y = list(grid.getGridY()) + [block.getDieArea().yMax()]
layers = [tech.findLayer(f"M{index}") for index in range(2, 8)]


def pin_edge(inst):
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    west = sum(1 for pin in pins if pin.xMin() == box.xMin())
    east = sum(1 for pin in pins if pin.xMax() == box.xMax())
    return "west" if west >= east else "east"


def gcells(x0, y0, x1, y1):
    for i in range(len(grid_x) - 1):
        if grid_x[i + 1] <= x0 or grid_x[i] >= x1:
            continue
        for j in range(len(grid_y) - 1):
            if grid_y[j + 1] <= y0 or grid_y[j] >= y1:
                continue
            yield i, j


def demand(x0, y0, x1, y1):
    used = {}
    for layer in layers:
        usage = capacity = overflow = 0
        for i, j in gcells(x0, y0, x1, y1):
            cell_usage = grid.getUsage(layer, i, j)
            cell_capacity = grid.getCapacity(layer, i, j)
            usage += cell_usage
            capacity += cell_capacity
            overflow += max(0, cell_usage - cell_capacity)
        used[layer.getName()] = {
            "usage_pct": round(100.0 * usage / capacity, 1) if capacity else None,
            "overflow": overflow,
        }
    return used


def is_hold_buffer(inst):
    return inst.getName().startswith("hold") or inst.getMaster().getName().startswith("HB")


channels = []
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    edge = pin_edge(inst)
    depth = int(channel_width[master.getName()] * dbu)
    if edge == "west":
        x0, x1 = max(core.xMin(), box.xMin() - depth), box.xMin()
    else:
        x0, x1 = box.xMax(), min(core.xMax(), box.xMax() + depth)
    y0, y1 = box.yMin(), box.yMax()
    cell_area = 0
    hold = 0
    for other in block.getInsts():
        other_master = other.getMaster()
        if other_master.isBlock() or other_master.isFiller() or other_master.getType() == "CORE_WELLTAP":
            continue
        location = other.getBBox()
        if location.xMax() <= x0 or location.xMin() >= x1 or location.yMax() <= y0 or location.yMin() >= y1:
            continue
        cell_area += other_master.getWidth() * other_master.getHeight()
        hold += is_hold_buffer(other)
    strip_area = (x1 - x0) * (y1 - y0)
    channels.append({
        "macro": inst.getName(),
        "edge": edge,
        "strip_um": [round(x0 / dbu, 2), round(y0 / dbu, 2), round(x1 / dbu, 2), round(y1 / dbu, 2)],
        "cell_density_pct": round(100.0 * cell_area / strip_area, 1) if strip_area else None,
        "hold_buffers": hold,
        "layers": demand(x0, y0, x1, y1),
    })

die = block.getDieArea()
whole = demand(die.xMin(), die.yMin(), die.xMax(), die.yMax())
report = {"design": whole, "channels": channels}
Path(os.environ["OUT"]).write_text(json.dumps(report, indent=1) + "\n")

print(f"{'channel':40} {'cells %':>8} {'hold':>5} " + " ".join(f"{layer.getName():>6}" for layer in layers) + "  overflow")
for row in [{"macro": "whole die", "edge": "", "cell_density_pct": None, "hold_buffers": None, "layers": whole}] + channels:
    usage = " ".join(f"{row['layers'][layer.getName()]['usage_pct'] or 0:6.1f}" for layer in layers)
    overflow = sum(entry["overflow"] for entry in row["layers"].values())
    density = "" if row["cell_density_pct"] is None else f"{row['cell_density_pct']:.1f}"
    hold = "" if row["hold_buffers"] is None else str(row["hold_buffers"])
    print(f"{row['macro'] + ' ' + row['edge']:40} {density:>8} {hold:>5} {usage}  {overflow}")
