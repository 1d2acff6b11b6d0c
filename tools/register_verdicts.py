#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_verdicts.py  Verdict of every register from an eqcheck report
# ----------------------------------------------------------------------------
"""One line for every register and macro of the two netlists of a paired
job, with its verdict and the way each side loads it.

With --unpaired FILE, the registers and clock gates that the file lists may
be in the candidate alone. The list must name exactly those. The job is then
run twice: once with no_guess, which stops at the pairing and names every
register that has no partner and that no port rests on (--pairing), and once
without it, whose report must show exactly the listed ones unpaired and
every other store paired and proved."""

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s*(\\?\S+)\s+(?:#\(.*?\)\s*)?\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\?\S+)\s*=\s*(\\?\S+)\s*;", re.M)
REGISTER = re.compile(r"^\\?\$_(\w*DFF\w*|DLATCH\w*)_$")
UNPAIRED_GUESS = re.compile(r"^register (\S+) of the candidate has no partner: no port rests on it$")
RANGE = re.compile(r"^(\S+)\[(\d+):(\d+)\]$")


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
    return loads, set(gates.values())


def read_unpaired(path):
    """Names of the listed registers and clock gates. An entry NAME[A:B]
    stands for bits A to B of NAME."""
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if len(line.split()) != 1:
                raise SystemExit(f"register_verdicts: {path}:{number}: expected one name")
            bits = RANGE.match(line)
            if bits:
                low, high = sorted((int(bits.group(2)), int(bits.group(3))))
                names += [f"{bits.group(1)}[{bit}]" for bit in range(low, high + 1)]
            else:
                names.append(line)
    if not names:
        raise SystemExit(f"register_verdicts: {path} lists nothing")
    if len(set(names)) != len(names):
        raise SystemExit(f"register_verdicts: {path} lists a name twice")
    return set(names)


def read_report(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        print(f"register_verdicts: {what} not read ({error})")
        return {}


def pairing_problems(report, status, listed, assumes):
    """What the run with no_guess found beyond the listed registers. It may
    pass, or stop at the pairing on guesses that are all listed registers
    of the candidate without a partner. The run without no_guess must assume
    no more than it does."""
    if report.get("exit_code") != status:
        return [f"pairing run exit {status}, but its report gives {report.get('exit_code')}"]
    if report.get("assumes") != assumes:
        return [f"the report assumes {assumes}, the pairing run {report.get('assumes')}"]
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return [] if not listed else [f"pairing run found no register without a partner, {len(listed)} listed"]
    reasons = report.get("reasons", [])
    if status != 2 or report.get("end") != "not_checked" or not reasons:
        return [f"pairing run ended {report.get('verdict')}, exit {status}: {report.get('why', '')}"]
    problems = []
    guessed = set()
    for reason in reasons:
        objects = reason.get("objects", [])
        if reason.get("code") != "guess" or reason.get("objects_count") != len(objects):
            problems.append(f"pairing run: {reason.get('code')}: {reason.get('detail')}")
            continue
        for text in objects:
            match = UNPAIRED_GUESS.match(text)
            if match and match.group(1) in listed:
                guessed.add(match.group(1))
            else:
                problems.append(f"pairing run guesses: {text}")
    for name in sorted(listed - guessed, key=natural):
        problems.append(f"pairing run does not name listed {name}")
    return problems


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
    parser.add_argument("--unpaired", help="registers and clock gates that may be in the candidate alone")
    parser.add_argument("--pairing", help="report of the same job run with no_guess")
    parser.add_argument("--pairing-status", type=int)
    args = parser.parse_args()
    if args.unpaired and (args.pairing is None or args.pairing_status is None):
        parser.error("--unpaired needs --pairing and --pairing-status")

    golden, golden_gates = read_netlist(args.golden)
    candidate, candidate_gates = read_netlist(args.candidate)
    listed = read_unpaired(args.unpaired) if args.unpaired else set()
    gates_alone = (candidate_gates - golden_gates) & listed
    names = sorted(set(golden) | set(candidate) | gates_alone, key=natural)

    report = read_report(args.report, "report")
    pairing = read_report(args.pairing, "pairing report") if args.unpaired else {}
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
        if name in listed and name not in golden and name not in golden_gates:
            verdicts[name] = "listed unpaired"
        elif name not in golden:
            verdicts[name] = "candidate only"
        elif name not in candidate:
            verdicts[name] = "golden only"
        elif name in differing:
            verdicts[name] = "differs"
        else:
            verdicts[name] = fallback

    # Count against the report. Clock gates count as stores of their own,
    # unless they are read as enables, so every other store must be paired,
    # except the listed ones of the candidate.
    problems = []
    for name in sorted(listed, key=natural):
        if verdicts.get(name) != "listed unpaired":
            problems.append(f"listed {name} is not a register or clock gate of the candidate alone")
    if args.unpaired:
        problems += pairing_problems(pairing, args.pairing_status, listed, report.get("assumes"))
        unpaired = report.get("registers", {}).get("unpaired")
        if args.status == 0 and unpaired != [0, len(listed)]:
            problems.append(f"the report leaves {unpaired} stores unpaired, {len(listed)} listed in the candidate")
    alone = [0, len(listed)]
    if report.get("exit_code") != args.status:
        problems.append(f"exit {args.status}, but the report gives {report.get('exit_code')}")
    paired = report.get("registers", {}).get("paired")
    stores = report.get("counted", {}).get("stores", [None, None])
    opened = report.get("opened_count") or [len(gates) for gates in report.get("opened", [[], []])]
    common = sum(1 for name in names if name in golden and name in candidate)
    if args.status == 0:
        if paired is None or None in stores or any(store - gates - extra != paired
                                                   for store, gates, extra in zip(stores, opened, alone)):
            problems.append(f"the report pairs {paired} of {stores} stores, with {opened} clock gates read as enables")
        elif paired < common:
            problems.append(f"the report pairs {paired} stores, the netlists share {common} registers and macros")
        counted = report.get("counted", {})
        if counted.get("instances_dropped") != [0, 0] or counted.get("sinks_let_off") != 0 \
                or counted.get("no_source_let_off") != [False, False]:
            problems.append("the report drops instances or lets sinks or sources off")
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
        if args.unpaired:
            handle.write(f"# unpaired in the candidate as {args.unpaired} lists: {len(listed)}, "
                         f"pairing run exit {args.pairing_status}\n")
        for problem in problems + [f"other point differs: {point}" for point in other_points]:
            handle.write(f"# {problem}\n")
        handle.write(f"{'register':<{width}}{'verdict':<17}{'golden load':<{load_width}}candidate load\n")
        for name in names:
            own = candidate.get(name, "clock gate" if name in gates_alone else "-")
            handle.write(f"{name:<{width}}{verdicts[name]:<17}{golden.get(name, '-'):<{load_width}}{own}\n")

    # Summary
    wall = report.get("resources", {}).get("wall_s")
    pairing_wall = pairing.get("resources", {}).get("wall_s")
    print(f"equivalence by register: verdict {verdict}, exit {args.status}, "
          + ", ".join(f"{value} {count}" for value, count in sorted(counts.items()))
          + (f", {wall:.0f} s" if wall is not None else "")
          + (f", pairing run {pairing_wall:.0f} s" if pairing_wall is not None else ""))
    for problem in problems:
        print(f"  {problem}")
    for name in sorted(differing, key=natural)[:20]:
        print(f"  differs: {name}")
    if len(differing) > 20:
        print(f"  and {len(differing) - 20} more, in {args.out}")

    if args.expect == "equivalent":
        passed = (args.status == 0 and verdict == "EQUIVALENT" and not problems
                  and all(value in ("equivalent", "listed unpaired") for value in verdicts.values()))
    else:
        passed = args.status == 1 and verdict == "NOT-EQUIVALENT" and bool(differing)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
