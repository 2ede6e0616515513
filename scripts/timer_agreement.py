#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

TYPES = ["register", "output port", "macro pin", "gate enable"]
GATE_CELL = re.compile(r"^ICG")

# record kinds of sign-off's timing listing; only slack, cell, macro_pin and end are read
LISTING_KINDS = {
    "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "port", "reference", "register", "sdc",
    "sink", "slack", "width", "worst", "nearest", "warning", "unannotated", "no_view", "derived", "diode", "pad",
    "pin_latency", "included", "origin",
}
ROLES = {"setup", "output setup", "recovery", "clock gating setup"}


class ParseError(Exception):
    pass


def read_flow(path):
    slacks = {}
    starts = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                end, start, slack = fields
                slack = float(slack)
            except ValueError:
                raise ParseError(f"{path}:{number}: not 'endpoint startpoint slack_ps': {line.rstrip()}")
            if end not in slacks or slack < slacks[end]:
                slacks[end] = slack
                starts[end] = start
    if not slacks:
        raise ParseError(f"{path}: no endpoints")
    return slacks, starts


def read_signoff(path):
    slacks = {}
    roles = {}
    ports = set()
    macro_pins = set()
    masters = {}
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in LISTING_KINDS:
                raise ParseError(f"{path}:{number}: unknown record '{kind}'")
            if kind == "end":
                ended = True
            elif kind == "macro_pin":
                macro_pins.add(fields[1])
            elif kind == "cell":
                for instance in fields[3:]:
                    masters[instance] = fields[1]
            elif kind == "slack":
                if len(fields) != 7:
                    raise ParseError(f"{path}:{number}: slack record with {len(fields)} fields")
                side, role, is_port, value, pin = fields[1:6]
                if side != "max":
                    continue
                if role not in ROLES:
                    raise ParseError(f"{path}:{number}: unknown check '{role}'")
                try:
                    value = float(value) * 1000.0
                except ValueError:
                    raise ParseError(f"{path}:{number}: slack '{value}' is not a number")
                if is_port == "1":
                    ports.add(pin)
                if pin not in slacks or value < slacks[pin]:
                    slacks[pin] = value
                    roles[pin] = role
    if not ended:
        raise ParseError(f"{path}: no end record, the listing is cut off")
    if not slacks:
        raise ParseError(f"{path}: no setup slacks")
    return slacks, roles, ports, macro_pins, masters


def endpoint_type(pin, role, ports, macro_pins, masters):
    if pin in ports or role == "output setup":
        return "output port"
    if pin in macro_pins:
        return "macro pin"
    instance = pin.rsplit("/", 1)[0]
    if role == "clock gating setup" or GATE_CELL.search(masters.get(instance, "")):
        return "gate enable"
    return "register"


def percentile(values, share):
    ordered = sorted(values)
    at = share * (len(ordered) - 1)
    low = int(at)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (at - low)


def summary(label, ends, flow, signoff):
    gaps = [flow[end] - signoff[end] for end in ends]
    return {
        "type": label,
        "endpoints": len(ends),
        "flow_worst": min(flow[end] for end in ends),
        "signoff_worst": min(signoff[end] for end in ends),
        "flow_failing": sum(flow[end] < 0 for end in ends),
        "signoff_failing": sum(signoff[end] < 0 for end in ends),
        "mean": statistics.fmean(gaps),
        "p1": percentile(gaps, 0.01),
        "p5": percentile(gaps, 0.05),
        "p50": percentile(gaps, 0.50),
        "p95": percentile(gaps, 0.95),
        "p99": percentile(gaps, 0.99),
        "min": min(gaps),
        "max": max(gaps),
        "within": sum(abs(gap) <= 0.5 for gap in gaps),
    }


def main():
    parser = argparse.ArgumentParser(description="setup slack of the flow's timer against sign-off's, by endpoint")
    parser.add_argument("flow", type=Path, help="the flow timer's endpoint list: endpoint startpoint slack_ps")
    parser.add_argument("signoff", type=Path, help="sign-off's timing listing of one mode and corner (sta.tsv)")
    parser.add_argument("--extremes", type=int, default=5, help="endpoints listed at each end of the spread")
    parser.add_argument("--label", default="", help="name of the layout, for the table's title")
    parser.add_argument("--near", type=float, default=50.0,
                        help="second table: endpoints whose sign-off slack is under this many ps")
    args = parser.parse_args()

    try:
        for path in (args.flow, args.signoff):
            if not path.is_file():
                raise ParseError(f"{path}: no such file")
        flow, starts = read_flow(args.flow)
        signoff, roles, ports, macro_pins, masters = read_signoff(args.signoff)
    except ParseError as error:
        print(f"timer agreement: {error}", file=sys.stderr)
        return 1

    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    common = sorted(set(flow) & set(signoff))
    by_type = {label: [] for label in TYPES}
    for end in common:
        by_type[endpoint_type(end, roles[end], ports, macro_pins, masters)].append(end)

    print(f"timer agreement{': ' + args.label if args.label else ''}")
    print(f"  flow {args.flow}")
    print(f"  sign-off {args.signoff}")
    header = ("type", "ends", "flow WS", "s/o WS", "flow fail", "s/o fail", "mean", "p1", "p5", "p50", "p95",
              "p99", "min", "max", "within 0.5")
    for title, limit in (("all endpoints", None), (f"sign-off slack under {args.near:g} ps", args.near)):
        print(f"  {title}, flow minus sign-off in ps")
        print("  " + " ".join(f"{word:>11}" for word in header))
        rows = []
        for label in TYPES + ["all"]:
            ends = common if label == "all" else by_type[label]
            if limit is not None:
                ends = [end for end in ends if signoff[end] < limit]
            if ends:
                rows.append(summary(label, ends, flow, signoff))
        for row in rows:
            values = [row["type"], row["endpoints"]] + [row[key] for key in (
                "flow_worst", "signoff_worst", "flow_failing", "signoff_failing", "mean", "p1", "p5", "p50", "p95",
                "p99", "min", "max", "within")]
            cells = [f"{value:>11.1f}" if isinstance(value, float) else f"{value:>11}" for value in values]
            print("  " + " ".join(cells))

    gaps = sorted((flow[end] - signoff[end], end) for end in common)
    print(f"  flow most pessimistic (flow minus sign-off, ps):")
    for gap, end in gaps[:args.extremes]:
        print(f"    {gap:8.1f}  {end}  from {starts[end]}")
    print(f"  flow most optimistic (flow minus sign-off, ps):")
    for gap, end in reversed(gaps[-args.extremes:]):
        print(f"    {gap:8.1f}  {end}  from {starts[end]}")
    print(f"  endpoints only in the flow: {len(only_flow)}, only in sign-off: {len(only_signoff)}")
    for end in (only_flow + only_signoff)[:10]:
        print(f"    {end}")
    if only_flow or only_signoff:
        print("timer agreement: the two timers do not time the same endpoints", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
