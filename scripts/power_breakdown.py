#!/usr/bin/env python3
"""Power breakdown of a sign-off power check at its workload, with clock gating estimates."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

MEMORY_GROUPS = [
    ("accumulator", "u_accumulator."),
    ("FFT delay", "u_window_fft."),
    ("capture", "u_capture."),
    ("result", "u_eigen_osnr.u_result_ram."),
]
CLOCK_ENABLES = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}
THRESHOLD_CLASSES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CLOCK_OUTPUTS = ("Y", "GCLK")
RECONCILE_MW = 0.5
QUIET_REGISTERS = 10
QUIET_CHANGES = 0.001


def fail(message):
    sys.exit(f"power breakdown: FAIL {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path} line 1: unexpected header {lines[0]!r}")
    if lines[-1] != "":
        fail(f"{path} line {len(lines)}: unterminated last line, the file may be cut short")
    instances = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: unparsed line {line[:120]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path} line {number}: total differs from the sum of its parts")
        instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    applying = re.compile(r"(foreach |    foreach |        set name |        if \{\[info exists ::so::activity|    \}$|\}$)")
    activity = {}
    applied = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if line == "":
            continue
        match = setting.match(line)
        if match and not applied:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: unparsed line {line[:120]!r}")
            continue
        if applying.match(line):
            applied = True
            continue
        fail(f"{path} line {number}: unparsed line {line[:120]!r}")
    if not applied:
        fail(f"{path}: the loop that applies the activity is missing, the file may be cut short")
    return activity


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    finished = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            groups[words[1]].add(words[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        elif words and words[0] not in ("CLOCK",):
            fail(f"{path} line {number}: unparsed line {line[:120]!r}")
    if not finished:
        fail(f"{path}: the run that grouped the instances did not finish")
    return groups


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def liberty_group(tokens, position):
    # group body after its opening brace
    attributes = {}
    children = []
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                inner, grandchildren, position = liberty_group(tokens, position + 1)
                children.append((name, arguments, inner, grandchildren))
                position += 1
            else:
                attributes.setdefault(name, arguments)
        else:
            raise ValueError(f"unexpected {name!r}")
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    return attributes, children, position


def read_memory_liberty(path):
    tokens = liberty_tokens(read_text(path))
    try:
        library = tokens.index("{")
        attributes, children, _ = liberty_group(tokens, library + 1)
        capacitance = attributes["capacitive_load_unit"]
        voltage = re.fullmatch(r"1?(m?)V", attributes["voltage_unit"])
    except (ValueError, IndexError, KeyError) as error:
        fail(f"{path}: unread Liberty ({error})")
    if not voltage or capacitance[1].lower() not in ("pf", "ff"):
        fail(f"{path}: unread units {attributes['voltage_unit']} and {capacitance}")
    # the timer takes internal energy in capacitance unit times voltage unit squared
    scale = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
    scale *= (1e-3 if voltage.group(1) else 1.0) ** 2
    cells = {}
    for kind, arguments, _, body in children:
        if kind != "cell":
            continue
        pins = {}
        for pin_kind, pin_names, pin_attributes, pin_body in body:
            if pin_kind != "pin" or pin_attributes.get("clock") != "true":
                continue
            energy = {}
            for power_kind, _, _, tables in pin_body:
                if power_kind != "internal_power":
                    continue
                for edge, _, table, _ in tables:
                    values = {float(value) for value in ",".join(table.get("values", [])).split(",") if value.strip()}
                    if len(values) != 1:
                        fail(f"{path}: {arguments[0]} pin {pin_names[0]} {edge} energy depends on slew, which the table lacks")
                    energy[edge] = values.pop() * scale
            if set(energy) != {"rise_power", "fall_power"}:
                fail(f"{path}: {arguments[0]} clock pin {pin_names[0]} has no rise and fall internal energy")
            pins[pin_names[0]] = energy
        cells[arguments[0]] = pins
    return cells


def find(pattern, text, path):
    match = re.search(pattern, text, flags=re.M)
    if not match:
        fail(f"{path}: no line matches {pattern!r}")
    return match


def read_conditions(folder, report):
    power_tcl = os.path.join(folder, "power", "power.tcl")
    script = read_text(power_tcl)
    libraries = find(r"^set ::so::libs \[list (.*)\]$", script, power_tcl).group(1).split()
    cell_libraries = [library for library in libraries if re.search(r"_(SS|TT|FF)_", library)]
    corners = {re.search(r"_(SS|TT|FF)_", library).group(1) for library in cell_libraries}
    if len(corners) != 1:
        fail(f"{power_tcl}: the standard-cell libraries are of corners {sorted(corners)}, not one")
    spef = find(r'^set ::so::spef "(.*)"$', script, power_tcl).group(1)
    annotate = find(r'^set ::so::annotate "(.*)"$', script, power_tcl).group(1)
    power_log = os.path.join(folder, "power", "power.log")
    log = read_text(power_log)
    find(r"^SCRIPT FINISHED$", log, power_log)
    pins = int(find(r"^PINS (\d+)$", log, power_log).group(1))
    unannotated = read_text(os.path.join(folder, "power", "unannotated.txt")).split()
    run_log = os.path.join(folder, "activity", "run.log")
    run = read_text(run_log)
    find(r"^BENCH PASS$", run, run_log)
    command = read_text(run_log + ".cmd")
    test = find(r"\+test=(\S+)", command, run_log + ".cmd").group(1)
    seed = find(r"\+seed=(\S+)", command, run_log + ".cmd").group(1)
    clocks = {match.group(1): (float(match.group(2)), int(match.group(3)))
              for match in re.finditer(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", run, flags=re.M)}
    if not clocks:
        fail(f"{run_log}: no clock counts")
    check = report.get("checks", {}).get("power")
    if not check:
        fail("report.json has no power check")
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    if "total" not in items:
        fail("report.json power check has no total item")
    return {
        "corner": corners.pop(),
        "libraries": (len(cell_libraries), len(libraries) - len(cell_libraries)),
        "spef": spef,
        "annotate": annotate,
        "pins": pins,
        "unannotated": len(unannotated),
        "test": f"test={test},seed={seed}",
        "clocks": clocks,
        "items": items,
        "notes": check.get("notes", []),
    }


def threshold_class(cell, memories):
    if cell in memories:
        return "macro"
    suffix = cell.rsplit("_", 1)[-1]
    if suffix not in THRESHOLD_CLASSES:
        fail(f"cell {cell} has no threshold suffix")
    return THRESHOLD_CLASSES[suffix]


def fit_line(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
    return mean_y - slope * mean_x, slope


def clock_domain(rate, core_rate, ring_rate):
    if abs(rate - core_rate) <= 1e-4 * core_rate:
        return "core_clk"
    if ring_rate and abs(rate - ring_rate) <= 1e-4 * ring_rate:
        return "ring_clk"
    return "gated"


def register_group(name):
    return re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name)


def analyse(args):
    folder = args.folder
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    try:
        report = json.loads(read_text(os.path.join(folder, "report.json")))
        figures = {key: float(report["figures"][key]) for key in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"report.json: unread figure ({error})")
    try:
        constants = tomllib.loads(read_text(args.limits))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{args.limits}: no [power.macro_mw] table ({error})")
    libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not libraries:
        fail(f"missing file {os.path.join(folder, 'power', 'macro*.lib')}")
    memory_cells = {}
    for path in libraries:
        memory_cells.update(read_memory_liberty(path))
    conditions = read_conditions(folder, report)

    window = figures["workload_ns"] * 1e-9
    if args.core_clock not in activity or args.core_clock not in conditions["clocks"]:
        fail(f"no activity or cycle count of the clock port {args.core_clock}")
    core_rate = activity[args.core_clock][0]
    cycles = core_rate / 2 * window
    if abs(cycles - conditions["clocks"][args.core_clock][1]) > 2:
        fail(f"{cycles:.1f} {args.core_clock} cycles from activity and window, the simulation counted "
             f"{conditions['clocks'][args.core_clock][1]}")
    ring_rate = activity.get(args.ring_clock, (0.0, 0.0))[0]

    # memories
    memories = []
    for name, (cell, internal, switching, leakage, total) in sorted(instances.items()):
        if cell not in memory_cells and cell not in constants:
            continue
        if cell not in memory_cells:
            fail(f"memory {name} ({cell}) has no Liberty view among {libraries}")
        if cell not in constants:
            fail(f"memory {name} ({cell}) has no assumed power in {args.limits}")
        if not memory_cells[cell]:
            fail(f"memory {name} ({cell}) has no clock pin in its Liberty view")
        group = next((label for label, prefix in MEMORY_GROUPS if name.startswith(prefix)), None)
        if group is None:
            fail(f"memory {name} belongs to no memory group")
        pins = []
        for pin, energy in sorted(memory_cells[cell].items(), key=lambda item: item[0] != "wclk"):
            if f"{name}.{pin}" not in activity:
                fail(f"memory {name} has no activity on clock pin {pin}")
            enable = CLOCK_ENABLES.get(pin)
            if enable is None or f"{name}.{enable}" not in activity:
                fail(f"memory {name} clock pin {pin} has no enable with activity")
            rate = activity[f"{name}.{pin}"][0]
            pulses = rate / 2 * window
            gated = rate < (1 - 1e-4) * core_rate
            enabled = pulses if gated else activity[f"{name}.{enable}"][1] * cycles
            power = rate / 2 * (energy["rise_power"] + energy["fall_power"])
            pins.append({"pin": pin, "enable": enable, "power": power, "pulses": pulses, "enabled": enabled,
                         "idle": pulses - enabled, "gated": gated,
                         "saving": power * (pulses - enabled) / pulses if pulses else 0.0})
        clock_power = sum(pin["power"] for pin in pins)
        if clock_power > internal * (1 + 1e-6) + 1e-12:
            fail(f"memory {name}: clock pin power {clock_power * 1e3:.3f} mW exceeds its internal power "
                 f"{internal * 1e3:.3f} mW")
        memories.append({"name": name, "cell": cell, "group": group, "pins": pins, "table": total,
                         "clock": clock_power, "other": total - clock_power,
                         "constant": constants[cell] * 1e-3, "total": total + constants[cell] * 1e-3})
    if not memories:
        fail("no memory instances")
    memory_names = {memory["name"] for memory in memories}

    # clock tree
    tree = {}
    gates = []
    for name in sorted(groups["clock"]):
        if name not in instances:
            fail(f"clock tree instance {name} is not in the instance table")
        cell, internal, switching, leakage, total = instances[name]
        kind = ("clock gate" if cell.startswith("ICG") else "buffer" if cell.startswith("BUF")
                else "inverter" if cell.startswith("INV") else "other")
        output = next((f"{name}.{pin}" for pin in CLOCK_OUTPUTS if f"{name}.{pin}" in activity), None)
        if output is None:
            fail(f"clock tree instance {name} has no output activity")
        domain = clock_domain(activity[output][0], core_rate, ring_rate)
        row = tree.setdefault((kind, domain), [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, internal, switching, leakage, total)):
            row[index] += value
        if kind == "clock gate" and f"{name}.CLK" in activity:
            source = activity[f"{name}.CLK"][0]
            if clock_domain(source, core_rate, ring_rate) == "core_clk":
                gates.append((activity[output][0] / source, internal + leakage))
    if len(gates) < 2:
        fail("fewer than two clock gates on the core clock to estimate a gate's cost from")
    gate_base, gate_slope = fit_line(gates)

    # registers
    registers = []
    for name in sorted(groups["sequential"] - memory_names):
        if name not in instances:
            fail(f"register {name} is not in the instance table")
        pins = {pin: activity.get(f"{name}.{pin}") for pin in ("CLK", "D", "QN")}
        if pins["CLK"] is None or pins["D"] is None:
            fail(f"register {name} has no activity on CLK or D")
        registers.append((name, instances[name], pins))
    # the timer weights the cell's state-dependent clock energy by the static probabilities, so the energy
    # a clock transition is fitted against p(1 - p) of QN on registers whose D hardly moves
    quiet = [(pins["QN"][1] * (1 - pins["QN"][1]), record[1] / pins["CLK"][0]) for _, record, pins in registers
             if pins["CLK"][0] > 0 and pins["QN"] and pins["D"][0] < QUIET_CHANGES * pins["CLK"][0]]
    if len(quiet) < QUIET_REGISTERS:
        fail(f"only {len(quiet)} registers hold still through the window, too few to estimate the clock pin energy")
    clock_energy = fit_line(quiet)
    register_rows = {}
    candidates = {}
    remainders = []
    for name, (cell, internal, switching, leakage, total), pins in registers:
        state = pins["QN"][1] * (1 - pins["QN"][1]) if pins["QN"] else 0.25
        clock_pin = (clock_energy[0] + clock_energy[1] * state) * pins["CLK"][0]
        remainders.append((pins["D"][0], internal - clock_pin))
        domain = clock_domain(pins["CLK"][0], core_rate, ring_rate)
        row = register_rows.setdefault(domain, [0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, clock_pin, total - clock_pin, total)):
            row[index] += value
        if domain == "core_clk":
            group = candidates.setdefault(register_group(name), [0, 0.0, []])
            group[0] += 1
            group[1] += clock_pin
            group[2].append(pins["D"][0] / (core_rate / 2))

    data_energy = sum(rate * rest for rate, rest in remainders) / sum(rate * rate for rate, _ in remainders)
    data_spread = max(abs(rest - data_energy * rate) for rate, rest in remainders)

    # the rest
    kind_of = {}
    for name in instances:
        kind_of[name] = ("memory" if name in memory_names else "clock tree" if name in groups["clock"]
                         else "register" if name in groups["sequential"] else "combinational")
    sums = {}
    leakage_table = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        row = sums.setdefault(kind_of[name], [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, internal, switching, leakage, total)):
            row[index] += value
        key = (kind_of[name], threshold_class(cell, memory_cells))
        leakage_table[key] = leakage_table.get(key, 0.0) + leakage

    constant_total = sum(memory["constant"] for memory in memories)
    mine = {
        "power_mw": sum(row[4] for row in sums.values()) + constant_total,
        "internal_power_mw": sum(row[1] for row in sums.values()),
        "switching_power_mw": sum(row[2] for row in sums.values()),
        "leakage_power_mw": sum(row[3] for row in sums.values()),
        "clock_power_mw": sums.get("clock tree", [0] * 5)[4],
        "sequential_power_mw": sums.get("register", [0] * 5)[4],
        "combinational_power_mw": sums.get("combinational", [0] * 5)[4],
        "macro_power_mw": sums["memory"][4] + constant_total,
    }
    mine = {key: value * 1e3 for key, value in mine.items()}
    return {
        "conditions": conditions, "figures": figures, "activity": len(activity), "cycles": cycles, "core_rate": core_rate,
        "memories": memories, "tree": tree, "gate": (gate_base, gate_slope), "gates": len(gates),
        "registers": register_rows, "clock_energy": clock_energy, "quiet": len(quiet),
        "data_energy": data_energy, "data_spread": data_spread,
        "candidates": candidates, "sums": sums, "leakage": leakage_table, "mine": mine,
    }


def mw(value):
    return f"{value * 1e3:.3f}"


def count(value):
    return f"{round(value):,}"


def short(name):
    return name.replace(".u_macro", "")


def group_row(label, members, pins, cycles, constant, total, gates, cost):
    clock = sum(pin["power"] for pin in pins)
    duty = sum(pin["enabled"] for pin in pins) / (cycles * len(pins))
    saving = sum(pin["saving"] for pin in pins)
    return [label, str(members), str(len(pins)), mw(clock), f"{duty:.3f}", mw(constant), mw(total), mw(saving),
            str(gates), f"{cost * 1e3:.4f}", mw(saving - cost)]


def tables(result, change_limit, top):
    out = []
    conditions = result["conditions"]
    cycles = result["cycles"]
    gate_base, gate_slope = result["gate"]

    def gate_cost(duty):
        return gate_base + gate_slope * duty

    core_clock = next(name for name, (period, _) in conditions["clocks"].items()
                      if abs(period * 1e-9 - 2 / result["core_rate"]) < 1e-12)
    out.append(("Power check conditions", ["Item", "Value"], [
        ["Run", conditions["test"]],
        ["Corner", f"{conditions['corner']}, {conditions['libraries'][0]} standard-cell libraries and "
                   f"{conditions['libraries'][1]} memory views, parasitics {os.path.basename(conditions['spef'])}"],
        ["Activity", f"{os.path.basename(conditions['annotate'])}, {result['activity']:,} netlist pins and ports "
                     f"from the simulation of {conditions['test']}"],
        ["Window", f"{result['figures']['workload_ns']:.3f} ns, "
                   + ", ".join(f"{count(cycles_)} {name} cycles at {period:g} ns"
                               for name, (period, cycles_) in conditions["clocks"].items())],
        ["Annotated pins", f"{conditions['pins'] - conditions['unannotated']:,} of {conditions['pins']:,}"],
        ["Sign-off total", conditions["items"]["total"]],
    ] + [["Sign-off note", note] for note in conditions["notes"]]))

    rows = []
    for memory in result["memories"]:
        pins = memory["pins"]
        rows.append([short(memory["name"]), memory["cell"], ", ".join(pin["pin"] for pin in pins),
                     ", ".join(mw(pin["power"]) for pin in pins),
                     ", ".join(count(pin["enabled"]) for pin in pins),
                     ", ".join(count(pin["idle"]) for pin in pins),
                     mw(memory["other"]), mw(memory["constant"]), mw(memory["total"])])
    out.append(("Memories, mW and cycles in the window", [
        "Instance", "Cell", "Clock pins", "Clock pin power", "Enabled cycles", "Idle cycles",
        "Rest of table", "Assumed", "Total"], rows))

    rows = []
    everything = {"memories": 0, "pins": [], "constant": 0.0, "total": 0.0, "cost": 0.0, "gates": 0}
    for label, _ in MEMORY_GROUPS:
        members = [memory for memory in result["memories"] if memory["group"] == label]
        if not members:
            continue
        pins = [pin for memory in members for pin in memory["pins"]]
        new = [pin for pin in pins if not pin["gated"]]
        cost = sum(gate_cost(pin["enabled"] / pin["pulses"]) for pin in new)
        constant = sum(memory["constant"] for memory in members)
        total = sum(memory["total"] for memory in members)
        rows.append(group_row(label, len(members), pins, cycles, constant, total, len(new), cost))
        everything["memories"] += len(members)
        everything["pins"] += pins
        everything["constant"] += constant
        everything["total"] += total
        everything["cost"] += cost
        everything["gates"] += len(new)
    rows.append(group_row("all", everything["memories"], everything["pins"], cycles, everything["constant"],
                          everything["total"], everything["gates"], everything["cost"]))
    out.append(("Memory groups, mW", [
        "Group", "Memories", "Clock pins", "Clock pin power", "Enable duty", "Assumed", "Total",
        "Saving if gated by enable", "New gates", "Gate cost", "Net saving"], rows))

    rows = []
    for (kind, domain), (number, internal, switching, leakage, total) in sorted(result["tree"].items()):
        rows.append([kind, domain, str(number), mw(internal), mw(switching), mw(leakage), mw(total)])
    out.append(("Clock tree by output clock, mW", [
        "Kind", "Clock", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))

    rows = []
    labels = {"core_clk": f"free-running {core_clock}", "ring_clk": "free-running ring_clk", "gated": "gated clock"}
    for domain in ("core_clk", "gated", "ring_clk"):
        if domain in result["registers"]:
            number, clock, rest, total = result["registers"][domain]
            rows.append([labels[domain], f"{number:,}", mw(clock), mw(rest), mw(total)])
    number = sum(row[0] for row in result["registers"].values())
    rows.append(["all", f"{number:,}", mw(sum(row[1] for row in result["registers"].values())),
                 mw(sum(row[2] for row in result["registers"].values())),
                 mw(sum(row[3] for row in result["registers"].values()))])
    out.append(("Registers, mW", ["Clock", "Registers", "Clock pin", "Rest", "Total"], rows))

    rows = []
    classes = ["LVT", "SLVT", "RVT", "macro"]
    for kind in ("memory", "clock tree", "register", "combinational"):
        values = [result["leakage"].get((kind, name), 0.0) for name in classes]
        rows.append([kind] + [f"{value * 1e3:.4f}" for value in values] + [f"{sum(values) * 1e3:.4f}"])
    values = [sum(result["leakage"].get((kind, name), 0.0) for kind in ("memory", "clock tree", "register",
                                                                          "combinational")) for name in classes]
    rows.append(["all"] + [f"{value * 1e3:.4f}" for value in values] + [f"{sum(values) * 1e3:.4f}"])
    out.append(("Leakage by kind and threshold class, mW", ["Kind"] + classes + ["Total"], rows))

    rows = []
    picked = sorted(((name, group) for name, group in result["candidates"].items() if max(group[2]) <= change_limit),
                    key=lambda item: -item[1][1])
    for name, (bits, clock, changes) in picked[:top]:
        rows.append([name, str(bits), mw(clock), f"{max(changes):.4f}",
                     mw(clock * (1 - max(changes)) - gate_cost(max(changes)))])
    out.append((f"Registers on the free-running {core_clock} whose D changes on at most "
                f"{change_limit:.1%} of cycles, mW", ["Register group", "Bits", "Clock pin", "Changes a cycle, worst bit",
                                                     "Saving less one gate"], rows))

    sums = result["sums"]
    mine = result["mine"]
    figures = result["figures"]
    memory_clock = sum(memory["clock"] for memory in result["memories"])
    register_clock = sum(row[1] for row in result["registers"].values())
    rows = [
        ["Memory clock pins", mw(memory_clock), "", ""],
        ["Memory, rest of the instance table", mw(sums["memory"][4] - memory_clock), "", ""],
        ["Memory, assumed constant", mw(sum(memory["constant"] for memory in result["memories"])), "", ""],
        ["Memory", f"{mine['macro_power_mw']:.3f}", f"{figures['macro_power_mw']:.3f}", ""],
        ["Register clock pins", mw(register_clock), "", ""],
        ["Register, rest", mw(sums["register"][4] - register_clock), "", ""],
        ["Registers", f"{mine['sequential_power_mw']:.3f}", f"{figures['sequential_power_mw']:.3f}", ""],
        ["Clock tree", f"{mine['clock_power_mw']:.3f}", f"{figures['clock_power_mw']:.3f}", ""],
        ["Combinational", f"{mine['combinational_power_mw']:.3f}", f"{figures['combinational_power_mw']:.3f}", ""],
        ["Internal", f"{mine['internal_power_mw']:.3f}", f"{figures['internal_power_mw']:.3f}", ""],
        ["Switching", f"{mine['switching_power_mw']:.3f}", f"{figures['switching_power_mw']:.3f}", ""],
        ["Leakage", f"{mine['leakage_power_mw']:.3f}", f"{figures['leakage_power_mw']:.3f}", ""],
        ["Total", f"{mine['power_mw']:.3f}", f"{figures['power_mw']:.3f}", ""],
    ]
    for row in rows:
        if row[2]:
            key = {"Memory": "macro_power_mw", "Registers": "sequential_power_mw", "Clock tree": "clock_power_mw",
                   "Combinational": "combinational_power_mw", "Internal": "internal_power_mw",
                   "Switching": "switching_power_mw", "Leakage": "leakage_power_mw", "Total": "power_mw"}[row[0]]
            row[3] = f"{round(mine[key] - figures[key], 4) + 0.0:+.4f}"
    out.insert(1, ("Breakdown against sign-off, mW", ["Part", "This breakdown", "Sign-off", "Difference"], rows))
    return out


def reconcile(result):
    misses = [f"{key} {value:.3f} mW against sign-off's {result['figures'][key]:.3f}"
              for key, value in result["mine"].items() if abs(value - result["figures"][key]) > RECONCILE_MW]
    if misses:
        fail("totals do not reconcile within 0.5 mW: " + "; ".join(misses))


def text_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def rst_cell(cell):
    # a name ending in an underscore would read as a link
    if re.fullmatch(r"[\w.\[\]$]*_[\w.\[\]$]*", cell):
        return f"``{cell}``"
    return cell


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [rst_cell(str(cell)) for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in cells[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of the block")
    parser.add_argument("limits", help="limits file with the assumed memory power")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--change-limit", type=float, default=0.01,
                        help="most changes a cycle of a register group listed for clock gating")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    result = analyse(args)
    reconcile(result)
    output = tables(result, args.change_limit, args.top)
    print("\n\n".join(text_table(*table) for table in output))
    energy, slope = result["clock_energy"]
    print(f"\nregister clock pin energy {energy * 1e15:.3f} {slope * 1e15:+.3f} x p(1 - p) fJ a transition, "
          f"fitted to {result['quiet']:,} registers whose D changes on fewer than {QUIET_CHANGES:.1%} of their pulses")
    print(f"register internal power beyond the clock pin {result['data_energy'] * 1e15:.3f} fJ a D transition, "
          f"worst register off by {result['data_spread'] * 1e6:.3f} uW")
    base, slope = result["gate"]
    print(f"clock gate cost {base * 1e6:.3f} + {slope * 1e6:.3f} x duty uW (internal and leakage), fitted to "
          f"{result['gates']} gates on the core clock")
    print(f"reconciled with report.json within {RECONCILE_MW} mW")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n\n".join(rst_table(*table) for table in output) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
