#!/usr/bin/env python3
"""Models that Liberty does not give: clock gates and cells without signal pins."""

import argparse
import gzip
import re
import sys

# State table of the kit's clock gates, whose latch takes ENA | SE while CLK is low
GATE_TABLE = ["LLL:-:L", "LLH:-:H", "LHL:-:H", "LHH:-:H", "H--:-:N"]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_bodies(text):
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"\n\s*cell\s*\(\s*(\S+?)\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def gate_is_kit_form(body):
    table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"', body, flags=re.S)
    if not table:
        return False
    rows = [re.sub(r"[\s\\]", "", row) for row in table.group(1).split(",")]
    if rows != GATE_TABLE:
        return False
    if "latch_posedge_precontrol" not in body:
        return False
    return re.search(r'state_function\s*:\s*"CLK & IQ"', body) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--generated", required=True)
    parser.add_argument("--gate-template", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = set()
    for path in [arguments.generated] + arguments.macros:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", handle.read(), flags=re.M))

    with open(arguments.gate_template) as handle:
        template = handle.read()
    header = re.search(r"^module\s+(\S+?)\s*\(", template, flags=re.M)
    template_name = header.group(1)
    template_body = template[header.start():]

    # Clock gates from the template, after checking each one's Liberty state table
    output = []
    gates = 0
    for path in arguments.liberty:
        for name, body in cell_bodies(read_liberty(path)):
            if not name.startswith("ICG") or name in modules:
                continue
            if not gate_is_kit_form(body):
                print(f"cell models: FAIL {name} in {path} is not the clock gate the model assumes")
                return 1
            output.append(template_body.replace(template_name, name, 1))
            modules.add(name)
            gates += 1

    # Netlist masters still without a model
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    pinless = set()
    with_pins = set()
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\)\s*;", netlist, flags=re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        (with_pins if "." in connections else pinless).add(master)
    missing = sorted(master for master in with_pins if master not in modules)
    if missing:
        print(f"cell models: FAIL no model for {', '.join(missing)}")
        return 1
    for master in sorted(pinless - with_pins - modules):
        output.append(f"module {master};\nendmodule\n")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"cell models: {gates} clock gates, {len(pinless - with_pins - modules)} cells without pins, "
          f"{len(with_pins)} masters with pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
