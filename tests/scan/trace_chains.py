#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from scan_out back to scan_in."""

import argparse
import json
import re
import sys
from fnmatch import fnmatch

CHAINS = 8
REG_CHAIN = 0
BALANCE = 0.10
BUFFER = re.compile(r"^(BUF\w*|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV\w*|CKINVDC\w*)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
ASSIGN = "assign"


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\S+?)\s*[(;#]", line)
                if found:
                    module = found.group(1)
                    directions.setdefault(module, {})
                    continue
                found = re.match(r"\s*(input|output|inout)\b([^;)]*)", line)
                if found and module is not None:
                    declared = re.sub(r"\b(wire|reg|logic)\b|\[[^]]*\]", " ", found.group(2))
                    for pin in declared.replace(",", " ").split():
                        directions[module][pin] = found.group(1)
    return directions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        sys.exit(f"scan trace: expected one flat module in {path}, found {len(modules)}")
    top, body = modules[0]

    # A plain assign joins two nets, so we take it as a buffer
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        joined = re.match(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)$", statement)
        if joined:
            target, source = (strip_name(net) for net in joined.groups())
            instances[f"assign {target}"] = (ASSIGN, {"A": source, "Y": target})
            continue
        if statement.startswith("assign"):
            sys.exit(f"scan trace: unsupported assign: {statement[:80]}")
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            continue
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = strip_name(net)
        instances[strip_name(name)] = (master, pins)
    return top, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--stitch-report")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    directions[ASSIGN] = {"A": "input", "Y": "output"}
    top, instances = read_netlist(arguments.netlist)
    failures = []

    # Driver of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"scan trace: no model for {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                if net in drivers:
                    failures.append(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    # Clock port and the number of inversions on the way, through buffers, inverters and gates
    def clock_port(net):
        seen = set()
        inversions = 0
        while net in drivers:
            if net in seen:
                return None, inversions
            seen.add(net)
            name, pin = drivers[net]
            master, pins = instances[name]
            if BUFFER.match(master) or INVERTER.match(master) or master == ASSIGN:
                inversions += 1 if INVERTER.match(master) else 0
                net = pins.get("A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins.get("CLK")
            else:
                return None, inversions
        return net, inversions

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        error = None
        visited = set()
        while net != start:
            if net in visited:
                error = f"net {net} closes a loop"
                break
            visited.add(net)
            if net not in drivers:
                error = f"net {net} has no driver and is not {start}"
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                if name in on_chain:
                    error = f"{name} is reached twice"
                    break
                on_chain.add(name)
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif (BUFFER.match(master) or master == ASSIGN) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            else:
                error = f"net {net} is driven by {master} {name} pin {pin}"
                break
            if net is None:
                error = f"{name} has an open input on the chain"
                break
        flops.reverse()
        if error:
            failures.append(f"chain {chain}: broken, {error}")
        elif not flops:
            failures.append(f"chain {chain}: holds no flop")
        chains.append({"length": len(flops), "inversions": inversions, "flops": flops,
                       "last": flops[-1] if flops else "", "error": error})

    # Clock domain of each chain
    for chain, record in enumerate(chains):
        expected = "reg_clk" if chain == REG_CHAIN else "core_clk"
        for name in record["flops"]:
            port, inversions = clock_port(instances[name][1].get("CLK"))
            if port != expected or inversions % 2:
                edge = "falling" if inversions % 2 else "rising"
                failures.append(f"chain {chain}: {name} is clocked by the {edge} edge of {port}, not by {expected} rising")
                break

    # Chain ends and balance
    for chain, record in enumerate(chains):
        if fnmatch(record["last"], "*stage_first*"):
            failures.append(f"chain {chain}: ends on the synchronizer stage {record['last']}")
    core_lengths = [record["length"] for chain, record in enumerate(chains) if chain != REG_CHAIN]
    if min(core_lengths) == 0 or max(core_lengths) > (1 + BALANCE) * min(core_lengths):
        failures.append(f"chains 1 to 7 not balanced within 10%: {core_lengths}")

    # Flops left off the chains
    off_chain = []
    for name, (master, pins) in instances.items():
        if not SEQUENTIAL.match(master) or name in on_chain:
            continue
        if master.startswith("DFFASRHQN") and fnmatch(name, "*reset_sync*"):
            continue
        off_chain.append(f"{name} ({master})")
    if off_chain:
        failures.append(f"{len(off_chain)} flops on no chain, first {off_chain[0]}")

    # Lengths the stitch reported
    lengths = [record["length"] for record in chains]
    if arguments.stitch_report:
        with open(arguments.stitch_report) as handle:
            reported = json.load(handle).get("chains")
        if reported != lengths:
            failures.append(f"chain lengths {lengths} differ from the stitch report {reported}")

    with open(arguments.plusargs, "w") as handle:
        for chain, record in enumerate(chains):
            handle.write(f"+length{chain}={record['length']} +invert{chain}={record['inversions'] % 2}\n")
    with open(arguments.summary, "w") as handle:
        json.dump({"top": top, "chains": chains, "failures": failures}, handle, indent=1)

    for chain, record in enumerate(chains):
        print(f"scan trace: chain {chain} length {record['length']} inversions "
              f"{record['inversions']} last {record['last']}")
    for failure in failures:
        print(f"scan trace: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
