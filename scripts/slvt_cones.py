#!/usr/bin/env python3
"""SLVT and logic cells of a netlist by the registers that they feed.

Every logic cell counts towards the units of the registers that its output reaches through logic,
split evenly where it reaches several. Units are the register names with bit indices removed, cut
to the depth that separates the path classes (FFT lanes and stages, accumulate sums, eigen steps).
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fake")
PHYSICAL = ("TAP", "FILL", "DECAP")


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name.lstrip("\\").split("$")[0]).split(".")
    if parts[0] == "u_window_fft" and len(parts) > 2 and parts[1] in ("u_fft_x", "u_fft_y"):
        return ".".join(parts[:4] if parts[2] == "g_lane" else parts[:3])
    if parts[0] == "u_accumulator":
        return "u_accumulator." + (parts[1] if len(parts) > 1 and parts[1] != "control" else "control")
    return ".".join(parts[:2])


def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[instance] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--vt", default="_ASAP7_75t_SL", help="suffix of the counted cells")
    parser.add_argument("--least", type=int, default=20, help="smallest unit printed, in cells")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    if not cells:
        sys.exit(f"slvt cones: no cells in {args.netlist}")
    readers = collections.defaultdict(list)
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net].append(instance)

    sys.setrecursionlimit(200000)
    reached = {}

    def units(instance):
        if instance in reached:
            return reached[instance]
        reached[instance] = frozenset()
        found = set()
        for pin, net in cells[instance][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for reader in readers.get(net, []):
                if cells[reader][0].startswith(SEQUENTIAL):
                    found.add(unit_of(reader))
                else:
                    found |= units(reader)
        reached[instance] = frozenset(found)
        return reached[instance]

    counted = collections.Counter()
    total = collections.Counter()
    for instance, (master, pins) in cells.items():
        if master.startswith(SEQUENTIAL) or any(word in master for word in PHYSICAL):
            continue
        targets = units(instance) or {"(ports)"}
        for unit in targets:
            total[unit] += 1 / len(targets)
            if master.endswith(args.vt):
                counted[unit] += 1 / len(targets)

    print(f"{'unit':48s} {'SLVT':>8s} {'cells':>8s}")
    for unit in sorted(total, key=lambda name: (-counted[name], name)):
        if total[unit] >= args.least:
            print(f"{unit:48s} {counted[unit]:8.0f} {total[unit]:8.0f}")
    print(f"{'all logic cells':48s} {sum(counted.values()):8.0f} {sum(total.values()):8.0f}")


if __name__ == "__main__":
    main()
