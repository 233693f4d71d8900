# Switching bound of the coupling study split by net class, for make coupling-split

import json
import os
import re
import sys
from pathlib import Path

import odb

out_dir = Path(os.environ["OUT_DIR"])
top_prefix = "reserved_track_"

# Miller factors (late, early) on the coupling to the top's wires, for clock nets and for
# signals. Each case keeps the other class at 1, as with the top's wires quiet, except the two
# scaled cases, which model clock trunks with a half and a quarter of their M7 beside the
# switching wires, all signals switching.
cases = {
    "clock": ((2, 0), (1, 1)),
    "signal": ((1, 1), (2, 0)),
    "clock_half": ((1, 0), (2, 0)),
    "clock_quarter": ((0.5, 0), (2, 0)),
}

# Nets named in QUIET_NETS stay at 1 in a further case, with every other net switching
quiet_nets = set(os.environ.get("QUIET_NETS", "").split())
if quiet_nets:
    cases["named_quiet"] = ((2, 0), (2, 0))
else:
    for side in ("late", "early"):
        (out_dir / f"split_named_quiet_{side}.spef").unlink(missing_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
clock_nets = {net.getName().replace("\\", "") for net in db.getChip().getBlock().getNets()
              if net.getSigType() == "CLOCK"}
if not clock_nets:
    sys.exit("coupling split: no clock net in " + os.environ["IN_DB"])

outputs = {}
for case in cases:
    for side in ("late", "early"):
        outputs[case, side] = open(out_dir / f"split_{case}_{side}.spef", "w")


def write_all(text):
    for stream in outputs.values():
        stream.write(text)


# The same fold as flow/coupling.tcl: each capacitor between a block node and a top wire goes
# to ground on the block node, scaled by the factor, and the net's total follows
names = {}
top_indices = set()
section = None
coupled = {"clock": 0.0, "signal": 0.0}
cap_scale_ff = None
quiet_nets_found = set()
with open(out_dir / "reserved.spef") as spef:
    for line in spef:
        line = line.rstrip("\n")
        if section is None:
            if line.startswith("*D_NET "):
                _, net, total = line.split(" ")
                section = {"net": net, "total": float(total), "lines": [], "folded": {},
                           "coupling": 0.0, "caps": False}
                continue
            unit = re.match(r"^\*C_UNIT ([0-9.eE+-]+) (PF|FF)$", line)
            if unit:
                cap_scale_ff = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2)
                if match.group(2).startswith(top_prefix):
                    top_indices.add(match.group(1))
            write_all(line + "\n")
            continue

        if line != "*END":
            if line.startswith("*"):
                section["caps"] = line == "*CAP"
            elif section["caps"]:
                fields = line.split(" ")
                if len(fields) == 4:
                    first_top = fields[1].split(":")[0] in top_indices
                    if first_top != (fields[2].split(":")[0] in top_indices):
                        section["coupling"] += float(fields[3])
                        section["folded"][len(section["lines"])] = \
                            (fields[0], fields[2] if first_top else fields[1], float(fields[3]))
            section["lines"].append(line)
            continue

        section["lines"].append(line)
        if section["net"] not in top_indices:
            name = names.get(section["net"], section["net"]).replace("\\", "")
            net_class = "clock" if name in clock_nets else "signal"
            coupled[net_class] += section["coupling"]
            for case, factors in cases.items():
                late_early = factors[0] if net_class == "clock" else factors[1]
                if case == "named_quiet" and name in quiet_nets:
                    late_early = (1, 1)
                    quiet_nets_found.add(name)
                for side, factor in zip(("late", "early"), late_early):
                    lines = list(section["lines"])
                    for position, (index, node, value) in section["folded"].items():
                        lines[position] = f"{index} {node} {factor * value}"
                    total = section["total"] + (factor - 1) * section["coupling"]
                    outputs[case, side].write(f"*D_NET {section['net']} {total}\n" + "\n".join(lines) + "\n")
        section = None

for stream in outputs.values():
    stream.close()
if coupled["clock"] <= 0 or coupled["signal"] <= 0:
    sys.exit(f"coupling split: no coupling on a class of nets: {coupled}")

if quiet_nets - quiet_nets_found:
    sys.exit(f"coupling split: QUIET_NETS not found with coupling: {sorted(quiet_nets - quiet_nets_found)}")
if cap_scale_ff is None:
    sys.exit("coupling split: reserved.spef has no *C_UNIT line")
summary = {f"{net_class}_coupling_ff": round(value * cap_scale_ff, 1) for net_class, value in coupled.items()}
summary["clock_nets"] = len(clock_nets)
summary["quiet_nets"] = sorted(quiet_nets)
(out_dir / "split.json").write_text(json.dumps(summary, indent=2) + "\n")
print(f"coupling split: {summary}")
