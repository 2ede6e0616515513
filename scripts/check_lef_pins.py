#!/usr/bin/env python3
"""Hold a block's LEF abstract to the pins, outline and routed layers of the layout DEF."""

import argparse
import re
import sys

# DEF orientation applied to a pin shape offset
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = re.compile(r"\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)")
WIRE_LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")


def read_def(path):
    design = {"pins": {}, "layers": set()}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [tuple(int(v) for v in p) for p in POINT.findall(line)]
                    design["die"] = (points[0], points[1])
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, pin = parse_def_pin(statement, design["dbu"])
                    design["pins"][name] = pin
                    statement = ""
            else:
                design["layers"].update(WIRE_LAYER.findall(line))
    return design


def parse_def_pin(statement, dbu):
    parts = [part.strip() for part in statement.strip().rstrip(";").split("+")]
    name = parts[0].split()[1]
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
    layer_shapes = []

    def close_port(place):
        (x, y), orient = place
        transform = ORIENT[orient]
        for layer, (x1, y1), (x2, y2) in layer_shapes:
            ax, ay = transform(x1, y1)
            bx, by = transform(x2, y2)
            rect = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
            pin["shapes"].add((layer, tuple(v / dbu for v in rect)))
        layer_shapes.clear()

    for part in parts[1:]:
        words = part.split()
        if not words:
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            points = [tuple(int(v) for v in p) for p in POINT.findall(part)]
            layer_shapes.append((words[1], points[0], points[1]))
        elif words[0] in ("FIXED", "PLACED", "COVER"):
            point = tuple(int(v) for v in POINT.findall(part)[0])
            close_port((point, words[-1]))
    if layer_shapes:
        raise ValueError(f"DEF pin {name} has shapes but no placement")
    return name, pin


def read_lef(path, macro):
    block = {"pins": {}, "obstructions": set()}
    inside = False
    pin = None
    in_port = False
    in_obs = False
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == macro:
                break
            if keyword == "SIZE":
                block["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                block["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
                block["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END" and (in_port or in_obs) and len(words) == 1:
                in_port = in_obs = False
            elif keyword == "END" and pin is not None and len(words) == 2:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if in_obs:
                    block["obstructions"].add(layer)
            elif keyword == "RECT" and in_port:
                values = [float(v) for v in words[1:5] if v not in ("MASK",)]
                pin["shapes"].add((layer, tuple(values)))
    if not inside:
        raise ValueError(f"LEF has no macro {macro}")
    return block


def rounded(shapes, dbu):
    return {(layer, tuple(round(v * dbu) for v in rect)) for layer, rect in shapes}


def compare(lef, design, supply_layer):
    errors = []
    dbu = design["dbu"]
    (x0, y0), (x1, y1) = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    if round(lef["size"][0] * dbu) != x1 - x0 or round(lef["size"][1] * dbu) != y1 - y0:
        errors.append(f"outline: LEF {lef['size'][0]} x {lef['size'][1]}, DEF {width} x {height}")

    # pin shapes in the LEF are relative to the block's lower left corner
    origin = lef.get("origin", (0.0, 0.0))
    shift_x = x0 / dbu - origin[0]
    shift_y = y0 / dbu - origin[1]
    for pin in lef["pins"].values():
        pin["shapes"] = {(layer, (a + shift_x, b + shift_y, c + shift_x, d + shift_y))
                         for layer, (a, b, c, d) in pin["shapes"]}

    missing = sorted(set(design["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    for name in missing:
        errors.append(f"pin {name}: in the DEF, not in the LEF")
    for name in extra:
        errors.append(f"pin {name}: in the LEF, not in the DEF")

    counts = {"signal": 0, "supply": 0}
    for name in sorted(set(design["pins"]) & set(lef["pins"])):
        expected = design["pins"][name]
        found = lef["pins"][name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                errors.append(f"pin {name}: {field} {found[field]} in the LEF, {expected[field]} in the DEF")
        want = rounded(expected["shapes"], dbu)
        have = rounded(found["shapes"], dbu)
        if want != have:
            errors.append(f"pin {name}: shapes differ, DEF only {sorted(want - have)[:3]}, "
                          f"LEF only {sorted(have - want)[:3]}")
        if expected["use"] in ("POWER", "GROUND"):
            counts["supply"] += 1
            layers = {layer for layer, _ in found["shapes"]}
            if layers != {supply_layer}:
                errors.append(f"supply pin {name}: on {sorted(layers)}, expected {supply_layer}")
        else:
            counts["signal"] += 1
            on_edge = any(rect[0] <= x0 or rect[1] <= y0 or rect[2] >= x1 or rect[3] >= y1
                          for _, rect in want)
            if not on_edge:
                errors.append(f"pin {name}: not on the outline")

    unblocked = sorted(design["layers"] - lef["obstructions"])
    if unblocked:
        errors.append(f"obstructions: routed layers {unblocked} have none in the LEF")
    return errors, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--macro", default="kinkajou")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    design = read_def(args.def_file)
    lef = read_lef(args.lef, args.macro)
    if not design["pins"] or not lef["pins"]:
        print("lef check: no pins read", file=sys.stderr)
        return 1
    errors, counts = compare(lef, design, args.supply_layer)
    for error in errors[:50]:
        print(f"lef check: {error}")
    if errors:
        print(f"lef check: FAIL, {len(errors)} differences")
        return 1
    print(f"lef check: pass, {counts['signal']} signal and {counts['supply']} supply pins match the DEF, "
          f"obstructions on {', '.join(sorted(lef['obstructions']))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
