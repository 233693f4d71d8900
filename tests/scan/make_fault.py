#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, from the chains that trace_chains.py found."""

import argparse
import json
import re
import sys


def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<![\w\\$.])" + re.escape(name) + r"\s*\("
    found = re.search(escaped, text) or re.search(plain, text)
    if not found:
        sys.exit(f"make fault: {name} not found")
    return found.start(), text.index(";", found.start())


def pin_pattern(pin):
    return r"\." + pin + r"\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)"


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(pin_pattern(pin), text[start:end]).group(1).strip()


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(pin_pattern(pin), lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("fault", choices=["swap", "enable"])
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.chains) as handle:
        chains = [record["flops"] for record in json.load(handle)["chains"]]

    # Middle flops of chains 1 and 2 trade scan inputs, so each chain starts at the other's input
    if arguments.fault == "swap":
        position = min(len(chains[1]), len(chains[2])) // 2
        first = chains[1][position]
        second = chains[2][position]
        first_net = pin_net(text, first, "SI")
        second_net = pin_net(text, second, "SI")
        text = connect(text, first, "SI", second_net)
        text = connect(text, second, "SI", first_net)
        print(f"make fault: {first} and {second} (position {position} of chains 1 and 2) swap SI")

    # The middle flop of chain 1 loses scan_en, which leaves the wiring intact
    else:
        flop = chains[1][len(chains[1]) // 2]
        text = connect(text, flop, "SE", "1'b0")
        print(f"make fault: {flop} (middle of chain 1) has SE tied low")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
