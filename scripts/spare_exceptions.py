#!/usr/bin/env python3
"""Hold the frozen exceptions of the stepping's configurations to the spare flip-flops that it renamed."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def renamed_spares(path):
    spares = []
    declared = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"register \S+: spare (\S+) at ", line)
            if match:
                spares.append(match.group(1))
            match = re.search(r"registers renamed (\d+)", line)
            if match:
                declared = int(match.group(1))
    if declared is None or declared != len(spares):
        raise SystemExit(f"spare exceptions: {path} lists {len(spares)} renamed spares against a count of {declared}")
    return set(spares)


def base_spare_flops(path, pattern, cell):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name for name, master in re.findall(r"-\s+(\S+)\s+(\S+)", section)
            if fnmatch.fnmatchcase(name, pattern) and master == cell}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the stepping's report")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of the stepping")
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    renamed = renamed_spares(arguments.report)
    flops = base_spare_flops(arguments.base, settings["spare_pattern"], settings["spare_flop_cell"])
    if not renamed or not flops:
        raise SystemExit(f"spare exceptions: {len(renamed)} renamed spares, {len(flops)} spare flip-flops in the base")
    strays = sorted(renamed - flops)
    if strays:
        raise SystemExit(f"spare exceptions: renamed spares that the base lacks, first {strays[0]}")

    failures = 0
    for path in arguments.configs:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("frozen", {}).get("except")
        if not entries:
            print(f"{path}: FAIL, no [frozen] except list")
            failures += 1
            continue
        exempt = {flop for flop in flops if any(fnmatch.fnmatchcase(flop, entry) for entry in entries)}
        extra = sorted(exempt - renamed)
        missing = sorted(renamed - exempt)
        if extra or missing:
            print(f"{path}: FAIL, {len(exempt)} spare flip-flops exempt from frozen, {len(renamed)} renamed; "
                  f"{len(extra)} exempt but not renamed, {len(missing)} renamed but not exempt, "
                  f"first {(extra or missing)[0]}")
            failures += 1
        else:
            print(f"{path}: pass, the {len(exempt)} exempt spare flip-flops of {len(flops)} are those renamed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
