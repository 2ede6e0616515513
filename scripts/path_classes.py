#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import statistics
import sys
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB)")
MACRO_PIN = re.compile(r"\.u_macro/")
GATE_PIN = re.compile(r"\.u_icg/ENA$")
MEMORY_GATE = re.compile(r"u_bank\.|u_delay\.|u_result_ram\.|g_bank\[")

# first match wins: (class, startpoint pattern, endpoint pattern)
RULES = [
    ("snapshot port", r"^snap_", None),
    ("snapshot port", None, r"^snap_"),
    ("result port", r"^res_", None),
    ("result port", None, r"^res_"),
    ("scan ports", r"^scan_", None),
    ("scan ports", None, r"^scan_"),
    ("reset pins", r"^(core|ring)_rst_n$", None),
    ("ring port", r"^ring_", None),
    ("ring port", None, r"^ring_"),
    ("window multiply", None, r"\.g_window\["),
    ("FFT twiddle multipliers", None, r"\.u_twiddle_\d"),
    ("FFT butterflies", None, r"\.u_stage_\d+\.|u_fft_[xy]\.bin_"),
    ("spectral products", None, r"^u_spectral\.(g_lane|prod_)"),
    ("accumulate adders", None, r"^u_accumulator\.sum_word"),
    ("eigen multipliers", None,
     r"^u_eigen_osnr\.(u_\w+_square|cross_power|difference_square|discriminant|re_|im_|xx_|yy_|difference_)"),
    ("eigen square root", None, r"^u_eigen_osnr\.(u_sqrt|result_signal|result_noise)"),
    ("eigen divider", None, r"^u_eigen_osnr\.u_divider"),
    ("eigen trace and band sums", None, r"^u_eigen_osnr\.(trace_|sig_sum|noise_sum)"),
]

UNITS = [
    (r"^u_capture\.", "capture"),
    (r"^u_window_fft\.u_fft_x\.", "FFT X"),
    (r"^u_window_fft\.u_fft_y\.", "FFT Y"),
    (r"^u_window_fft\.", "window and FFT"),
    (r"^u_spectral\.", "spectral matrix"),
    (r"^u_accumulator\.", "accumulators"),
    (r"^u_eigen_osnr\.u_readout", "result read-out"),
    (r"^u_eigen_osnr\.u_result_ram", "result macro"),
    (r"^u_eigen_osnr\.", "eigen and OSNR"),
    (r"^u_ring_stop\.", "ring node"),
    (r"^u_(core|ring)_reset", "resets"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return "top"


def classify(start, end):
    if GATE_PIN.search(end):
        kind = "memory clock gate enables" if MEMORY_GATE.search(end) else "register clock gate enables"
        return kind, unit_of(end)
    if MACRO_PIN.search(end):
        return "flip-flop to macro input", unit_of(end)
    if MACRO_PIN.search(start):
        return "macro read to register", unit_of(start)
    for name, start_pattern, end_pattern in RULES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name, unit_of(start if "/" not in end else end)
    return "control", unit_of(end)


def picoseconds(value):
    value = float(value)
    return value * 1e12 if abs(value) < 1e-6 else value


# cells between launch and capture, repeaters among them, the share of the data path's delay spent
# on nets, and the share of its nets' load that is wire
def shape(check, loads):
    points = check["source_path"]
    start = check["startpoint"]
    first = next((i for i, point in enumerate(points) if point.get("pin") == start), 0)
    data = points[first:]
    ends = {data[0].get("instance"), data[-1].get("instance")}
    cells = set()
    repeaters = set()
    net_delay = 0.0
    for previous, point in zip(data, data[1:]):
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            if point["instance"] not in ends:
                cells.add(point["instance"])
                if REPEATER.match(point.get("cell", "")):
                    repeaters.add(point["instance"])
        else:
            net_delay += picoseconds(point["arrival"]) - picoseconds(previous["arrival"])
    span = picoseconds(data[-1]["arrival"]) - picoseconds(data[0]["arrival"])
    nets = {point.get("net") for point in data if point.get("net") in loads}
    pin_load = sum(loads[net][0] for net in nets)
    wire_load = sum(loads[net][1] for net in nets)
    return {
        "cells": len(cells),
        "repeaters": len(repeaters),
        "net_share": net_delay / span if span > 0 else 0.0,
        "wire_share": wire_load / (pin_load + wire_load) if pin_load + wire_load > 0 else 0.0,
    }


# setup slack of every endpoint in the listing that sign-off leaves beside its reports, in ps
def signoff_endpoints(path):
    found = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max":
            found.append((fields[5], fields[6], float(fields[4]) * 1000.0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--signoff", type=Path,
                        help="sign-off's listing of one mode and corner (timing/MODE/CORNER/sta.tsv), whose "
                             "slacks then replace the layout timer's")
    parser.add_argument("--watch", nargs="*", default=[],
                        help="endpoint patterns whose setup slack is listed one by one")
    args = parser.parse_args()

    if args.signoff:
        endpoints = signoff_endpoints(args.signoff)
    else:
        endpoints = []
        for line in (args.folder / "endpoints.txt").read_text().splitlines():
            end, start, slack = line.split()
            endpoints.append((end, start, float(slack)))
    if not endpoints:
        print("path classes: no endpoint timed", file=sys.stderr)
        return 1

    loads = {}
    for line in (args.folder / "nets.txt").read_text().splitlines():
        net, pin, wire = line.rsplit(" ", 2)
        loads[net] = (float(pin), float(wire))
    shapes = {}
    text = (args.folder / "setup.json").read_text()
    if text.strip():
        for check in json.loads(text)["checks"]:
            shapes[check["endpoint"]] = shape(check, loads)

    classes = {}
    for end, start, slack in endpoints:
        classes.setdefault(classify(start, end), []).append((slack, end, start))

    print((args.folder / "summary.txt").read_text().rstrip())
    print(f"slacks from {'sign-off, ' + str(args.signoff) if args.signoff else 'the layout timer'}")
    print()
    print(f"{'class':28} {'unit':16} {'worst':>7} {'total':>9} {'failing':>13}   worst path: cells (repeaters), "
          "net delay, wire load; median of the failing paths")
    rows = sorted(classes.items(), key=lambda item: min(item[1])[0])
    for (name, unit), members in rows:
        worst, end, start = min(members)
        failing = [member for member in members if member[0] < 0]
        total = sum(member[0] for member in failing)
        line = f"{name:28} {unit:16} {worst:7.1f} {total:9.1f} {len(failing):5d} of {len(members):5d}"
        if end in shapes:
            figures = shapes[end]
            line += (f"   {figures['cells']:3d} ({figures['repeaters']:2d}), {100 * figures['net_share']:3.0f}%, "
                     f"{100 * figures['wire_share']:3.0f}%")
        failing_shapes = [shapes[member[1]] for member in failing if member[1] in shapes]
        if failing_shapes:
            line += (f"; {statistics.median(s['cells'] for s in failing_shapes):.0f} cells, "
                     f"{100 * statistics.median(s['net_share'] for s in failing_shapes):.0f}%, "
                     f"{100 * statistics.median(s['wire_share'] for s in failing_shapes):.0f}%")
        print(line)
    print()
    print("worst path of each class")
    for (name, unit), members in rows:
        worst, end, start = min(members)
        print(f"  {name}, {unit}: {worst:.1f} ps, {start} -> {end}")

    if args.watch:
        print()
        print("watched endpoints")
        listed = 0
        for end, start, slack in sorted(endpoints, key=lambda member: member[2]):
            if any(fnmatch.fnmatchcase(end, pattern) for pattern in args.watch):
                print(f"  {slack:7.1f} {end} from {start}")
                listed += 1
        if not listed:
            print("path classes: no endpoint matches the watched patterns", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
