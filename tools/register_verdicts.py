#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_verdicts.py  Verdict of every register from an eqcheck report
# ----------------------------------------------------------------------------
"""One line for every register and macro of the two netlists of a paired
job, with its verdict and the way each side loads it."""

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s*(\\?\S+)\s+(?:#\(.*?\)\s*)?\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\?\S+)\s*=\s*(\\?\S+)\s*;", re.M)
REGISTER = re.compile(r"^\\?\$_(\w*DFF\w*|DLATCH\w*)_$")


def net(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    registers = {}
    gates = {}
    macros = set()
    aliases = {}
    for match in CELL.finditer(body):
        kind, name, pins = match.group(1), match.group(2), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        kind = kind.lstrip("\\")
        connections = {pin: net(value) for pin, value in PIN.findall(pins)}
        tag = REGISTER.match(kind)
        if tag:
            registers[name] = (tag.group(1), connections.get("C", ""))
        elif kind.startswith("ICG"):
            gates[connections.get("GCLK", "")] = name
        elif kind == "$_BUF_":
            aliases[connections.get("Y", "")] = connections.get("A", "")
        elif kind.startswith("fakeram"):
            macros.add(name)
    for left, right in ASSIGN.findall(body):
        aliases[net(left)] = net(right)
    if not registers:
        raise SystemExit(f"register_verdicts: no registers in {path}")

    def load(tag, clock):
        seen = set()
        while clock in aliases and clock not in gates and clock not in seen:
            seen.add(clock)
            clock = aliases[clock]
        parts = ["enable"] if tag.split("_")[0].endswith("E") else []
        if clock in gates:
            parts.append("gate " + re.sub(r"\.u_icg$", "", gates[clock]))
        return ", ".join(parts) or "every cycle"

    loads = {name: load(tag, clock) for name, (tag, clock) in registers.items()}
    loads.update({name: "macro" for name in macros})
    return loads


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def point_owner(point, names):
    base = point.rsplit(":", 1)[0]
    if base in names:
        return base
    base = re.sub(r"\.[A-Za-z_]\w*(\[\d+\])?$", "", base)
    return base if base in names else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["equivalent", "differs"], default="equivalent")
    args = parser.parse_args()

    golden = read_netlist(args.golden)
    candidate = read_netlist(args.candidate)
    names = sorted(set(golden) | set(candidate), key=natural)

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        report = {}
        print(f"register_verdicts: report not read ({error})")
    verdict = report.get("verdict", "none")

    # Verdict by register
    differing = set()
    other_points = []
    if args.status == 1:
        points = report.get("comparison", {}).get("differences", [])
        fallback = "not proved"
    elif args.status == 2:
        points = report.get("diagnosis", {}).get("failing", [])
        fallback = "undecided"
    else:
        points = []
        fallback = "equivalent" if args.status == 0 and verdict == "EQUIVALENT" else "not checked"
    for point in points:
        owner = point_owner(point.get("candidate", ""), candidate) or point_owner(point.get("golden", ""), golden)
        if owner:
            differing.add(owner)
        else:
            other_points.append(point.get("golden") or point.get("candidate"))

    verdicts = {}
    for name in names:
        if name not in golden:
            verdicts[name] = "candidate only"
        elif name not in candidate:
            verdicts[name] = "golden only"
        elif name in differing:
            verdicts[name] = "differs"
        else:
            verdicts[name] = fallback

    # Count against the report. Clock gates count as stores of their own,
    # unless they are read as enables, so every other store must be paired.
    problems = []
    if report.get("exit_code") != args.status:
        problems.append(f"exit {args.status}, but the report gives {report.get('exit_code')}")
    paired = report.get("registers", {}).get("paired")
    stores = report.get("counted", {}).get("stores", [None, None])
    opened = report.get("opened_count") or [len(gates) for gates in report.get("opened", [[], []])]
    common = sum(1 for name in names if name in golden and name in candidate)
    if args.status == 0:
        if paired is None or None in stores or any(store - gates != paired for store, gates in zip(stores, opened)):
            problems.append(f"the report pairs {paired} of {stores} stores, with {opened} clock gates read as enables")
        elif paired < common:
            problems.append(f"the report pairs {paired} stores, the netlists share {common} registers and macros")
    if args.status == 0 and report.get("mode", {}).get("strictness") != "strict":
        problems.append("the report claims no strict, register by register comparison")
    if args.status == 1 and report.get("comparison", {}).get("differences_truncated"):
        problems.append("the list of differences is cut short, so registers not listed are not proved")

    # Register file
    width = max(len(name) for name in names) + 2
    load_width = max(len(load) for load in golden.values()) + 2
    counts = {}
    for value in verdicts.values():
        counts[value] = counts.get(value, 0) + 1
    with open(args.out, "w") as handle:
        handle.write(f"# verdict {verdict}, exit {args.status}\n")
        handle.write(f"# claim {report.get('claim', '') or report.get('why', '')}\n")
        handle.write(f"# registers and macros: golden {len(golden)}, candidate {len(candidate)}\n")
        handle.write(f"# stores paired {paired} of {stores}, clock gates read as enables {opened}\n")
        for problem in problems + [f"other point differs: {point}" for point in other_points]:
            handle.write(f"# {problem}\n")
        handle.write(f"{'register':<{width}}{'verdict':<16}{'golden load':<{load_width}}candidate load\n")
        for name in names:
            handle.write(f"{name:<{width}}{verdicts[name]:<16}{golden.get(name, '-'):<{load_width}}{candidate.get(name, '-')}\n")

    # Summary
    wall = report.get("resources", {}).get("wall_s")
    print(f"equivalence by register: verdict {verdict}, exit {args.status}, "
          + ", ".join(f"{value} {count}" for value, count in sorted(counts.items()))
          + (f", {wall:.0f} s" if wall is not None else ""))
    for problem in problems:
        print(f"  {problem}")
    for name in sorted(differing, key=natural)[:20]:
        print(f"  differs: {name}")
    if len(differing) > 20:
        print(f"  and {len(differing) - 20} more, in {args.out}")

    if args.expect == "equivalent":
        passed = (args.status == 0 and verdict == "EQUIVALENT" and not problems
                  and all(value == "equivalent" for value in verdicts.values()))
    else:
        passed = args.status == 1 and verdict == "NOT-EQUIVALENT" and bool(differing)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
