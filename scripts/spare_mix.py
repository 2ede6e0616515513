#!/usr/bin/env python3
"""Spare mix of the base, sized from a clipped-snapshot patch and its placed layout.

Every cell that the patch adds is counted by function and drive at the site
nearest to where the patched layout placed it, and each site gets twice its
count in the low threshold voltage, and at least the whole patch's count of
every cell. Added registers go to the site of their unit and are counted by
clock branch. Writes the Tcl table that the
placement's spare stage reads.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s*(?:\+ SOURCE \w+ )?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    pins = {}
    if "\nPINS" in text:
        pin_section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"-\s+(\S+)\s+\+ NET.*?\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", pin_section, re.S):
            pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return placed, pins


def function_and_drive(master):
    match = re.match(r"([A-Z0-9]+?)(x[0-9a-zA-Z]+)_ASAP7_75t_(L|SL|R)$", master)
    if not match:
        raise SystemExit(f"spare mix: cannot read the cell {master}")
    return match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the clipped-snapshot patch")
    parser.add_argument("--base-def", required=True, help="the routed base it patched")
    parser.add_argument("--patched-def", required=True, help="the patched layout")
    parser.add_argument("--source", required=True, help="where the patch came from, for the table's first line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # seeds of the sites: anchors by register or port name, each group weighing the same,
    # and the registers of each. The core side's copy of the threshold goes with the clip count that
    # it is compared with: only capture reads it, and its load comes from the ring clock's side.
    sites = {
        "capture": {"cells": ["u_capture.slot_mark*"], "ports": [], "registers": []},
        "clip_count": {"cells": ["u_capture.slot_mark*", "u_ring_stop.u_regs.*$_*"], "ports": ["snap_clip*"],
                       "registers": ["u_capture.*", "u_ring_stop.u_cfg_receiver.*"]},
        "ring_stop": {"cells": ["u_ring_stop.u_regs.*$_*"], "ports": [],
                      "registers": ["u_ring_stop.u_regs.*", "u_ring_stop.u_cfg_sender.*", "u_ring_stop.u_status_sender.*"]},
    }
    base, base_pins = components(arguments.base_def)
    patched, _ = components(arguments.patched_def)

    anchors = {}
    for site, rule in sites.items():
        groups = []
        for pattern in rule["cells"]:
            points = [(x, y) for name, (_, x, y) in base.items() if fnmatch.fnmatchcase(name, pattern)]
            if points:
                groups.append(points)
        for pattern in rule["ports"]:
            points = [point for name, point in base_pins.items() if fnmatch.fnmatchcase(name, pattern)]
            if points:
                groups.append(points)
        if len(groups) != len(rule["cells"]) + len(rule["ports"]):
            raise SystemExit(f"spare mix: an anchor of site {site} matches nothing")
        # each pattern weighs the same, however many cells it matches
        anchors[site] = tuple(sum(sum(p[i] for p in g) / len(g) for g in groups) / len(groups) for i in (0, 1))

    added = {}
    clocks = {}
    with open(arguments.patch) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "add":
                added[fields[2].strip("{}")] = (fields[1], fields[3])
            elif fields[0] == "clock":
                name = line.split("{")[1].split("}")[0]
                clocks[name] = " ".join(line.split("}")[1].split())

    # sites: the anchors seed a few rounds of k-means over where the patched layout placed the
    # patch's cells, so that each site stands where its cone was built
    places = {}
    for name, (kind, master) in added.items():
        if name not in patched:
            raise SystemExit(f"spare mix: {name} is not in the patched layout")
        places[name] = patched[name][1:]
    for _ in range(20):
        groups = defaultdict(list)
        for name, (x, y) in places.items():
            groups[min(anchors, key=lambda s: abs(anchors[s][0] - x) + abs(anchors[s][1] - y))].append((x, y))
        anchors = {site: (sum(p[0] for p in groups[site]) / len(groups[site]), sum(p[1] for p in groups[site]) / len(groups[site]))
                   if groups[site] else anchors[site] for site in anchors}

    gates = defaultdict(Counter)
    flops = defaultdict(Counter)
    functions = set()
    totals = Counter()
    for name, (kind, master) in sorted(added.items()):
        x, y = places[name]
        site = min(anchors, key=lambda s: abs(anchors[s][0] - x) + abs(anchors[s][1] - y))
        if kind == "flop":
            # a register goes to its unit's site, wherever the patched layout put it
            units = [unit for unit, rule in sites.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["registers"])]
            if len(units) != 1:
                raise SystemExit(f"spare mix: the register {name} belongs to {len(units)} sites")
            flops[units[0]][clocks[name]] += 1
            continue
        function, drive = function_and_drive(master)
        gates[site][f"{function}{drive}_ASAP7_75t_L"] += 1
        functions.add(f"{function}{drive}_ASAP7_75t_L")
        totals[f"{function}{drive}_ASAP7_75t_L"] += 1

    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/spare_mix.py from {arguments.source}: sites in um where the patch's cones\n"
                  f"# stood, each with twice its cells and at least the whole patch's count of every cell\n")
        out.write("set spare_sites {\n")
        for site, rule in sites.items():
            # twice the site's own cells, and at least as many of every cell as the whole patch has,
            # since a cone that the patched layout built at one site may have to be mapped at another
            counts = {master: max(2 * gates[site][master], totals[master]) for master in functions}
            cells = " ".join(f"{master} {count}" for master, count in sorted(counts.items()))
            branches = " ".join(f"{{{branch}}} {2 * count}" for branch, count in sorted(flops[site].items()))
            out.write(f"  {site} {{\n    anchor {{{anchors[site][0] / 1000:.1f} {anchors[site][1] / 1000:.1f}}}\n"
                      f"    cells {{{cells}}}\n    flops {{{branches}}}\n  }}\n")
        out.write("}\n")

    for site in sites:
        total = sum(gates[site].values())
        print(f"spare mix: {site} at ({anchors[site][0] / 1000:.1f}, {anchors[site][1] / 1000:.1f}) um: "
              f"{total} patch cells, {sum(flops[site].values())} registers")
        for master, count in sorted(gates[site].items()):
            print(f"spare mix:   {master} {count}")
        for branch, count in sorted(flops[site].items()):
            print(f"spare mix:   register on {branch}: {count}")


if __name__ == "__main__":
    sys.exit(main())
