#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of the specification."""

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

SOUTH_ORDER = ([f"snap_data[{bit}]" for bit in range(512)] + ["snap_clip[0]", "snap_clip[1]",
               "snap_last", "snap_valid", "snap_ready"] + [f"res_data[{bit}]" for bit in range(128)]
               + ["res_last", "res_valid", "res_ready"])
NORTH_GROUPS = {
    "scan": [f"scan_in[{bit}]" for bit in range(17)] + ["scan_en"] + [f"scan_out[{bit}]" for bit in range(17)],
    "clock": ["core_clk", "core_rst_n", "ring_clk", "ring_rst_n"],
    "ring": ([f"ring_node_id[{bit}]" for bit in range(8)] + ["ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(64)]
             + ["ring_out_valid"] + [f"ring_out_data[{bit}]" for bit in range(64)]),
}
NORTH_ORDER = [name for names in NORTH_GROUPS.values() for name in names]
NORTH_GROUP_GAP_UM = 4.8
CENTRE_TOLERANCE_UM = 0.048
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
TAP_REACH_UM = 30.0
UTILIZATION_SPAN = (0.61, 0.70)
ASPECT_TOLERANCE = 0.005
SLVT_SHARE = 0.25
MACRO_ORIENTATIONS = {"N", "FN"}
CLOCK_PORTS = {"core_clk", "ring_clk"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "pin_net": {}}
    section = None
    pending = ""
    for raw in open(path):
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section:
            pending += " " + line
            if not line.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
            elif section == "PINS":
                name = unescape(record.split()[1])
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
                use = re.search(r"\+ USE (\S+)", record)
                direction = re.search(r"\+ DIRECTION (\S+)", record)
                design["pins"][name] = {
                    "direction": direction.group(1) if direction else None,
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS":
                name = unescape(record.split()[1])
                # the connections come before the first property, the routed wires after it
                connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])]
                design["nets"][name] = connections
                for inst, pin in connections:
                    design["pin_net"][(inst, pin)] = name
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def clock_root(design, inst, pin):
    for _ in range(32):
        net = design["pin_net"].get((inst, pin))
        if net is None:
            return None
        if net in design["pins"]:
            return net
        drivers = [(other, other_pin) for other, other_pin in design["nets"][net]
                   if other != "PIN" and other_pin in ("GCLK", "Y")]
        if not drivers:
            return None
        inst = drivers[0][0]
        master = design["components"][inst][0]
        pin = "CLK" if master.startswith("ICG") else "A"
    return None


def scan_loads(design, net, port):
    """Scan inputs and the scan output port behind a net, through the buffers and inverters of repair."""
    loads = []
    reaches_port = False
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                reaches_port = reaches_port or pin == port
            elif pin == "SI":
                loads.append(inst)
            elif pin == "A" and design["components"][inst][0].startswith(("BUF", "HB", "INV", "CKINV")):
                frontier.append(design["pin_net"].get((inst, "Y")))
    return loads, reaches_port


def trace_chain(design, index):
    """Flops from scan_in[index] to scan_out[index] through SI and QN, with a reason if it breaks."""
    port = f"scan_out[{index}]"
    loads, reaches_port = scan_loads(design, f"scan_in[{index}]", port)
    chain = []
    seen = set()
    while True:
        if len(loads) != 1:
            return chain, f"{'scan_in' if not chain else chain[-1]} reaches {len(loads)} scan inputs"
        flop = loads[0]
        if flop in seen:
            return chain, f"loop at {flop}"
        seen.add(flop)
        chain.append(flop)
        loads, reaches_port = scan_loads(design, design["pin_net"].get((flop, "QN")), port)
        if reaches_port and not loads:
            return chain, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--base", help="a DEF whose macro places and orientations this one must keep")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(arguments.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")])
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    margin = float(settings["core_margin"]) * dbu
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    report = Report()

    # outline and utilization
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    target_aspect = float(settings["aspect"])
    report.check("aspect", abs(die_aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                 f"outline {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, {die_aspect:.4f} for {target_aspect}")
    macros = {name: record for name, record in design["components"].items() if record[0].startswith("fake")}
    cell_area = sum(sizes[record[0]][0] * sizes[record[0]][1] for name, record in design["components"].items()
                    if name not in macros and not record[0].startswith(("FILLER", "DECAP")))
    macro_area = sum(sizes[record[0]][0] * sizes[record[0]][1] for record in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", UTILIZATION_SPAN[0] <= utilization <= UTILIZATION_SPAN[1],
                 f"{100 * utilization:.1f}% (cells and taps {cell_area:.0f}, macros {macro_area:.0f}, core {core_area:.0f} um2), "
                 f"floorplan set for {100 * float(settings['utilization']):.0f}%")

    # pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    sides = defaultdict(list)
    for name, pin in signal_pins.items():
        sides[edge_of(pin, die)].append(name)
    report.check("pin sides", not sides["east"] and not sides["west"],
                 f"{len(sides['south'])} south, {len(sides['north'])} north, {len(sides['east'])} east, {len(sides['west'])} west")
    south = [name for name in sorted(sides["south"], key=lambda name: signal_pins[name]["x"])]
    first_wrong = next((index for index, (name, expected) in enumerate(zip(south, SOUTH_ORDER)) if name != expected),
                       min(len(south), len(SOUTH_ORDER)))
    report.check("south pin order", south == SOUTH_ORDER,
                 "west to east as the data path" if south == SOUTH_ORDER else
                 f"place {first_wrong} from the west holds {south[first_wrong] if first_wrong < len(south) else 'nothing'}, "
                 f"expected {SOUTH_ORDER[first_wrong] if first_wrong < len(SOUTH_ORDER) else 'nothing'}")
    report.check("north pins", sorted(sides["north"]) == sorted(NORTH_ORDER),
                 f"{len(sides['north'])} of {len(NORTH_ORDER)}; strays {sorted(set(sides['north']) ^ set(NORTH_ORDER))[:3]}")
    north = [name for name in sorted(sides["north"], key=lambda name: signal_pins[name]["x"])]
    first_wrong = next((index for index, (name, expected) in enumerate(zip(north, NORTH_ORDER)) if name != expected),
                       min(len(north), len(NORTH_ORDER)))
    report.check("north pin order", north == NORTH_ORDER,
                 "scan, clocks and resets, ring, each group in order" if north == NORTH_ORDER else
                 f"place {first_wrong} from the west holds {north[first_wrong] if first_wrong < len(north) else 'nothing'}, "
                 f"expected {NORTH_ORDER[first_wrong] if first_wrong < len(NORTH_ORDER) else 'nothing'}")

    # north groups: one run each, west to east, with the gap between neighbours of different groups
    group_of = {name: group for group, names in NORTH_GROUPS.items() for name in names}
    runs = []
    close = []
    gaps = []
    for west, east in zip(north, north[1:]):
        if group_of.get(west) == group_of.get(east):
            continue
        gap = signal_pins[east]["x"] - signal_pins[west]["x"]
        gaps.append(gap / dbu)
        if gap < round(NORTH_GROUP_GAP_UM * dbu):
            close.append((gap / dbu, west, east))
    for name in north:
        if not runs or runs[-1] != group_of.get(name):
            runs.append(group_of.get(name))
    spans = []
    for group, names in NORTH_GROUPS.items():
        places = [signal_pins[name]["x"] / dbu for name in names if name in signal_pins]
        if places:
            spans.append(f"{group} {min(places):.3f} to {max(places):.3f}")
    grouped = runs == list(NORTH_GROUPS) and not close
    detail = f"{', '.join(spans)} um; gaps {', '.join(f'{gap:.2f}' for gap in gaps[:4])} um"
    if not grouped:
        faults = []
        if runs != list(NORTH_GROUPS):
            faults.append(f"{len(runs)} runs of groups west to east ({', '.join(map(str, runs[:6]))}"
                          f"{', ...' if len(runs) > 6 else ''}) where {len(NORTH_GROUPS)} are due")
        if close:
            least = min(close)
            faults.append(f"{len(close)} neighbours of different groups under {NORTH_GROUP_GAP_UM} um apart, "
                          f"least {least[0]:.3f} um ({least[1]}, {least[2]})")
        detail = "; ".join(faults)
    report.check("north pin groups", grouped, detail)

    clocks = [signal_pins[name]["x"] / dbu for name in NORTH_GROUPS["clock"] if name in signal_pins]
    middle = (core[0] + core[2]) / 2 / dbu
    centre = (min(clocks) + max(clocks)) / 2 if clocks else float("nan")
    report.check("north clock centre", abs(centre - middle) <= CENTRE_TOLERANCE_UM,
                 f"clocks and resets centred at {centre:.3f} um, core middle {middle:.3f} um")
    bad_layers = sorted({pin["layer"] for pin in signal_pins.values()} - SIGNAL_LAYERS)
    supply_layers = sorted({pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")})
    report.check("pin layers", not bad_layers and supply_layers == ["M9"],
                 f"signal pins on {sorted({pin['layer'] for pin in signal_pins.values()})}, supply pins on {supply_layers}")

    # routing layers of the flow
    low, high = settings["signal_layers"].split("-")
    report.check("routing layers", (low, high) == ("M1", "M7"), f"signal layers {settings['signal_layers']}")

    # macros
    row_height = 0.27 * dbu
    keepout = float(settings["edge_keepout"]) * dbu
    bad_orientation = sorted(name for name, record in macros.items() if record[4] not in MACRO_ORIENTATIONS)
    report.check("macro orientation", len(macros) == 23 and not bad_orientation,
                 f"{len(macros)} macros, {len(bad_orientation)} turned {bad_orientation[:2]}")
    too_close = []
    for name, (master, status, x, y, orient) in macros.items():
        width, height = (value * dbu for value in sizes[master])
        gaps = [x - core[0], core[2] - (x + width), y - core[1], core[3] - (y + height)]
        if any(row_height <= gap < keepout for gap in gaps) or min(gaps) < -1:
            too_close.append(f"{name} {[round(gap / dbu, 2) for gap in gaps]}")
    report.check("macro keep-out", not too_close,
                 f"every macro flush or at least {keepout / dbu:.0f} um from the core edge" if not too_close else too_close[0])

    # macros of a revision against its base
    if arguments.base:
        base_macros = {name: record for name, record in read_def(arguments.base)["components"].items()
                       if record[0].startswith("fake")}
        changed = sorted(name for name in set(base_macros) | set(macros)
                         if base_macros.get(name, (None,))[0:1] + tuple(base_macros.get(name, ())[2:5])
                         != macros.get(name, (None,))[0:1] + tuple(macros.get(name, ())[2:5]))
        report.check("macros as in the base", len(base_macros) == 23 and not changed,
                     f"{len(base_macros)} macros of {arguments.base}, {len(changed)} moved, turned, swapped or missing "
                     f"{[unescape(name) for name in changed[:2]]}")

    # taps
    taps = defaultdict(list)
    for name, record in design["components"].items():
        if record[0].startswith("TAPCELL"):
            taps[record[3]].append(record[2] + sizes[record[0]][0] * dbu / 2)
    for row in taps.values():
        row.sort()

    def tap_distance(x, y):
        row = taps.get(y, [])
        if not row:
            return float("inf")
        index = bisect.bisect_left(row, x)
        return min(abs(x - row[position]) for position in (index - 1, index) if 0 <= position < len(row))

    far = []
    reach = TAP_REACH_UM * dbu
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in macros or master.startswith("TAPCELL"):
            continue
        centre = x + sizes[master][0] * dbu / 2
        if tap_distance(centre, y) <= reach:
            continue
        if tap_distance(centre, y + row_height) <= reach and tap_distance(centre, y - row_height) <= reach:
            continue
        far.append(name)
    report.check("taps", not far, f"{len(far)} cells beyond {TAP_REACH_UM:.0f} um of a tap" + (f", first {far[0]}" if far else ""))

    # threshold voltage share
    standard = [record[0] for name, record in design["components"].items()
                if name not in macros and not record[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    report.check("SLVT share", slvt <= SLVT_SHARE * len(standard),
                 f"{slvt} of {len(standard)} cells, {100 * slvt / max(len(standard), 1):.1f}%")

    # scan chains
    flops = {name for name, record in design["components"].items() if record[0].startswith("SDF")}
    core_chains = int(settings["core_chains"])
    chained = set()
    problems = []
    lengths = []
    for index in range(core_chains + 1):
        chain, reason = trace_chain(design, index)
        lengths.append(len(chain))
        if reason:
            problems.append(f"chain {index}: {reason}")
            continue
        expected = "ring_clk" if index == core_chains else "core_clk"
        clocks = {clock_root(design, flop, "CLK") for flop in chain}
        if clocks != {expected}:
            problems.append(f"chain {index} on {sorted(map(str, clocks))}")
        if re.search(r"stage1\$", chain[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        chained.update(chain)
    if flops - chained:
        problems.append(f"{len(flops - chained)} scan flops in no chain")
    report.check("scan chains", not problems,
                 f"{core_chains} core and 1 ring chain, {len(chained)} of {len(flops)} flops, lengths {min(lengths)} to {max(lengths)}"
                 if not problems else "; ".join(problems[:3]))

    # every input port but the clocks drives exactly one port buffer, so that no later change loads a
    # port net
    unbuffered = []
    for name, pin in signal_pins.items():
        if pin["direction"] != "INPUT" or name in CLOCK_PORTS:
            continue
        loads = [(inst, inst_pin) for inst, inst_pin in design["nets"].get(name, []) if inst != "PIN"]
        masters = [design["components"][inst][0] for inst, _ in loads if inst in design["components"]]
        if len(masters) != 1 or not masters[0].startswith("BUF"):
            unbuffered.append(f"{name} drives {len(loads)} pins {sorted(set(masters))[:2]}")
    inputs = sum(1 for name, pin in signal_pins.items() if pin["direction"] == "INPUT" and name not in CLOCK_PORTS)
    report.check("input ports", not unbuffered and inputs > 0,
                 f"{inputs} inputs, each on one buffer" if not unbuffered else f"{len(unbuffered)} not: {unbuffered[0]}")

    # spares are of the low threshold voltage only
    spares = {name: record[0] for name, record in design["components"].items() if name.startswith("spare_")}
    high_vt = sorted(name for name, master in spares.items() if not master.endswith("_L"))
    report.check("spares", spares and not high_vt,
                 f"{len(spares)} spare cells, {len(high_vt)} not LVT" + (f", first {high_vt[0]}" if high_vt else ""))

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
