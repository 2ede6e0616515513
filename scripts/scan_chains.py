#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def output_pins(model_files):
    outputs = defaultdict(set)
    for path in model_files:
        with open(path) as source:
            for name, body in MODULE.findall(source.read()):
                for group in OUTPUT.findall(body):
                    outputs[name].update(pin.strip() for pin in group.split(",") if pin.strip())
    return outputs


def read_netlist(path, outputs):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");") + 2:]

    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[net_name(left)] = net_name(right)

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    cells = {}
    loads = defaultdict(list)
    for master, name, connections in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        if master not in outputs:
            sys.exit(f"scan chains: no model of {master}")
        name = net_name(name)
        pins = {pin: resolve(net_name(net)) for pin, net in CONNECTION.findall(connections)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in outputs[master]:
                loads[net].append((name, pin))
    return cells, loads, resolve


def buffering(master):
    if master.startswith(("INV", "CKINV")):
        return 1
    if master.startswith(("BUF", "HB")):
        return 0
    return None


def next_stops(net, cells, loads, ends):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            stops.append(("port", ends[net], parity))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "SI":
                stops.append(("flop", name, parity))
            elif buffering(master) is not None and pin == "A" and "Y" in pins:
                # a buffer whose output is open, as a base gate that a metal-only change left in
                # place, ends no chain and leads nowhere
                pending.append((pins["Y"], parity ^ buffering(master)))
    return stops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = output_pins(arguments.models)
    cells, loads, resolve = read_netlist(arguments.netlist, outputs)
    ends = {resolve(f"scan_out[{chain}]"): chain for chain in range(arguments.chains)}
    scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins}

    lengths = []
    inversions = []
    visited = set()
    for chain in range(arguments.chains):
        net = resolve(f"scan_in[{chain}]")
        parity = 0
        length = 0
        while True:
            stops = next_stops(net, cells, loads, ends)
            if len(stops) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                sys.exit(f"scan chains: chain {chain} continues from net {net} to {places}")
            kind, name, step = stops[0]
            parity ^= step
            if kind == "port":
                if name != chain:
                    sys.exit(f"scan chains: chain {chain} ends on scan_out[{name}]")
                break
            if name in visited:
                sys.exit(f"scan chains: flop {name} is on chain {chain} twice or on two chains")
            visited.add(name)
            length += 1
            pins = cells[name][1]
            if pins.get("QN"):
                net = pins["QN"]
                parity ^= 1
            elif pins.get("Q"):
                net = pins["Q"]
            else:
                sys.exit(f"scan chains: flop {name} drives no net")
        lengths.append(length)
        inversions.append(parity)
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")

    missing = scan_flops - visited
    if missing:
        sys.exit(f"scan chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    with open(arguments.output, "w") as header:
        header.write(f"localparam int CHAINS = {arguments.chains};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")


if __name__ == "__main__":
    main()
