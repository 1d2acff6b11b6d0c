#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of every chain
# ----------------------------------------------------------------------------
"""Shift a known pattern through every scan chain of a stitched netlist.

  scan_shift.py prepare --netlist V --chains TXT --out DIR
  (the simulator runs DIR/files.f with top scan_shift_tb, log in DIR/sim.log)
  scan_shift.py report --out DIR --status N

Exit 0 if every chain passes, 1 if one fails, 2 if an input can't be read.
"""

import argparse
import json
import os
import random
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOURS = ["L", "SL"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
MAX_CHAINS = 8
MAX_CYCLES = 65536
HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "..", "tests", "scan", "scan_shift_tb.sv")
SRAM_MODEL = os.path.join(HERE, "..", "tb", "fakeram_256x128.v")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_chains(path):
    """Chains of the flow's report: index, clock and members in shift order."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)$", line)
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "length": int(match.group(3)), "members": []})
            elif chains and " " not in line:
                chains[-1]["members"].append(line.replace("\\", ""))
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise Fault(f"{path}: no chain")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            raise Fault(f"{path}: chain {chain['index']} lists {len(chain['members'])} "
                        f"flip-flops for a length of {chain['length']}")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise Fault(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_cell_outputs(paths):
    """Output pins of every cell model."""
    outputs = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def plain_name(text):
    """A net or instance name without Verilog escaping."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, outputs):
    """Instances (cell, pin to net) and the driver of every net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    instances, drivers = {}, {}
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not match:
                raise Fault(f"{path}: unparsed assignment: {statement[:80]}")
            drivers[plain_name(match.group(1))] = ("assign", plain_name(match.group(2)))
            continue
        if keyword in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword.startswith("endmodule"):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise Fault(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.group(1), plain_name(match.group(2)), match.group(3)
        pins = {}
        for pin_name, net in pin.findall(body):
            if net.startswith("{"):
                continue
            pins[pin_name] = plain_name(net)
        instances[name] = (cell, pins)
        for pin_name in outputs.get(cell, ()):
            if pin_name in pins and pins[pin_name]:
                drivers[pins[pin_name]] = (name, pin_name)
    return instances, drivers


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_back(net, instances, drivers):
    """Follow a scan net back through buffers and inverters to the scan
    flip-flop or port that drives it: (source, inverters, cells on the way)."""
    inverters = 0
    path = []
    while True:
        driver = drivers.get(net)
        if driver is None:
            return ("port " + net, inverters, path)
        name, pin_name = driver
        if name == "assign":
            net = pin_name
            continue
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            return (name, inverters, path)
        if BUFFER.match(cell):
            path.append(name)
            net = pins.get("A")
        elif INVERTER.match(cell):
            path.append(name)
            inverters += 1
            net = pins.get("A")
        else:
            return (f"{name} ({cell})", inverters, path)
        if net is None:
            return (f"{name} with input open", inverters, path)


def clock_source(net, instances, drivers, known):
    """The clock port behind a clock net, through buffers, inverters and
    clock gates, with a mark where the path inverts."""
    if not net:
        return "an open pin"
    if net in known:
        return known[net]
    driver = drivers.get(net)
    if driver is None:
        result = net
    elif driver[0] == "assign":
        result = clock_source(driver[1], instances, drivers, known)
    else:
        cell, pins = instances[driver[0]]
        if BUFFER.match(cell):
            result = clock_source(pins.get("A"), instances, drivers, known)
        elif INVERTER.match(cell):
            result = clock_source(pins.get("A"), instances, drivers, known)
            result = result[1:] if result.startswith("~") else "~" + result
        elif CLOCK_GATE.match(cell):
            result = clock_source(pins.get("CLK"), instances, drivers, known)
        else:
            result = f"{driver[0]} ({cell})"
    known[net] = result
    return result


def gates_behind(net, instances, drivers, known):
    """The clock gates between a clock net and its port, nearest first."""
    if not net:
        return ()
    if net in known:
        return known[net]
    known[net] = ()
    driver = drivers.get(net)
    result = ()
    if driver is not None and driver[0] == "assign":
        result = gates_behind(driver[1], instances, drivers, known)
    elif driver is not None:
        cell, pins = instances[driver[0]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            result = gates_behind(pins.get("A"), instances, drivers, known)
        elif CLOCK_GATE.match(cell):
            result = (driver[0],) + gates_behind(pins.get("CLK"), instances, drivers, known)
    known[net] = result
    return result


def check_chain(chain, instances, drivers, clocks, gates):
    """Links of one chain in the netlist against the report: inverters on the
    links, every link that leads elsewhere, and the flip-flops clocked
    through gates."""
    index = chain["index"]
    members = chain["members"]
    inverters = 0
    faults = []
    gated = 0
    passed = set()
    expected_source = f"port scan_in[{index}]"
    for member in members:
        if member not in instances:
            faults.append(f"{member} is not in the netlist")
            expected_source = member
            continue
        cell, pins = instances[member]
        if not SCAN_FLOP.match(cell):
            faults.append(f"{member} is a {cell}")
        clock = clock_source(pins.get("CLK", ""), instances, drivers, clocks)
        if clock != chain["clock"]:
            faults.append(f"{member} is clocked from {clock}, not {chain['clock']}")
        behind = gates_behind(pins.get("CLK", ""), instances, drivers, gates)
        if behind:
            gated += 1
            passed.update(behind)
        source, count, _ = trace_back(pins.get("SI", ""), instances, drivers)
        inverters += count
        if source != expected_source:
            faults.append(f"SI of {member} comes from {source}, not {expected_source}")
        expected_source = member
    source, count, _ = trace_back(f"scan_out[{index}]", instances, drivers)
    inverters += count
    if source != expected_source:
        faults.append(f"scan_out[{index}] comes from {source}, not {expected_source}")
    return inverters, faults, gated, passed


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def pattern(index, length, margin):
    """Bits shifted into one chain: a lone one and a lone zero that walk the
    whole chain, alternating bits over its length, then chain-specific
    random bits up to the margin."""
    bits = [1] + [0] * 15 + [0] + [1] * 15
    bits += [(position + 1) % 2 for position in range(length)]
    draw = random.Random(1000 + index)
    bits += [draw.randrange(2) for _ in range(margin - 32)]
    return bits


def write_vectors(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(reversed(row)) + "\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def flavour_copy(source, target, flavour):
    """A cell model file renamed to another Vt flavour, without the UDPs that
    the RVT file already defines."""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
    with open(target, "w") as handle:
        handle.write(text)


def prepare(args):
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "cells"), exist_ok=True)
    for name in ("sim.log", "result.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    # Cell models
    # The kit models RVT cells only, so the L and SL cells come from renamed
    # copies made at run time.
    cell_files = [os.path.join(args.cells, name) for name in CELL_FILES]
    for path in cell_files:
        if not os.path.isfile(path):
            raise Fault(f"missing cell model {path}")
    model_files = list(cell_files)
    for flavour in FLAVOURS:
        for path in cell_files:
            target = os.path.join(out, "cells", f"{flavour}_{os.path.basename(path)}")
            flavour_copy(path, target, flavour)
            model_files.append(target)

    # Chains in the report and in the netlist
    chains = read_chains(args.chains)
    outputs = read_cell_outputs(model_files)
    instances, drivers = read_netlist(args.netlist, outputs)
    flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    listed = sum(chain["length"] for chain in chains)
    clocks = {}
    gates = {}
    passed = set()
    for chain in chains:
        link_inverters, faults, gated, chain_gates = check_chain(chain, instances, drivers, clocks, gates)
        chain["link_inverters"] = link_inverters
        chain["inversions"] = chain["length"] + link_inverters + args.extra_inversions
        chain["faults"] = faults
        chain["gated"] = gated
        chain["gates"] = len(chain_gates)
        passed |= chain_gates
        del chain["members"]
    all_gates = sorted(name for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell))
    gates_off = [name for name in all_gates if name not in passed]

    # Stimulus and expected scan outputs, one row a cycle
    count = len(chains)
    patterns = [pattern(chain["index"], chain["length"], args.margin) for chain in chains]
    cycles = max(chain["length"] - 1 + len(bits) for chain, bits in zip(chains, patterns))
    if count > MAX_CHAINS or cycles > MAX_CYCLES:
        raise Fault(f"{count} chains and {cycles} cycles exceed the testbench's {MAX_CHAINS} and {MAX_CYCLES}")
    stimulus = [["0"] * MAX_CHAINS for _ in range(cycles)]
    expected = [["x"] * MAX_CHAINS for _ in range(cycles)]
    for chain, bits in zip(chains, patterns):
        index, length = chain["index"], chain["length"]
        parity = chain["inversions"] % 2
        for cycle, bit in enumerate(bits):
            stimulus[cycle][index] = str(bit)
            expected[cycle + length - 1][index] = str(bit ^ parity)
        chain["checked"] = len(bits)
    write_vectors(os.path.join(out, "stimulus.mem"), stimulus)
    write_vectors(os.path.join(out, "expected.mem"), expected)

    # File list of the simulation
    files = model_files + [os.path.abspath(args.sram), os.path.abspath(args.netlist),
                           os.path.abspath(args.testbench)]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
        handle.write(f"+stimulus={out}/stimulus.mem\n+expected={out}/expected.mem\n+cycles={cycles}\n")

    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "chain_report": os.path.abspath(args.chains),
                   "scan_flops": flops, "listed": listed, "cycles": cycles, "clock_gates": len(all_gates),
                   "gates_passed": len(passed), "gates_off": gates_off, "chains": chains},
                  handle, indent=1)
    print(f"scan shift: {len(chains)} chains, {listed} flip-flops listed, {flops} scan flip-flops "
          f"in the netlist, {cycles} shift cycles, {len(passed)} of {len(all_gates)} clock gates on their clock paths")
    return 0


def report(args):
    out = os.path.abspath(args.out)
    with open(os.path.join(out, "chains.json")) as handle:
        setup = json.load(handle)
    log_path = os.path.join(out, "sim.log")
    if not os.path.isfile(log_path):
        raise Fault(f"missing simulation log {log_path}")
    with open(log_path, errors="replace") as handle:
        log = handle.read()

    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) checked (\d+) errors (\d+) first_known (-?\d+)\s*$", log, flags=re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    finished = re.search(r"^SCAN done\s*$", log, flags=re.M) is not None

    failed = False
    lines = []
    lines.append(f"Netlist        {setup['netlist']}")
    lines.append(f"Chain report   {setup['chain_report']}")
    lines.append(f"Shift cycles   {setup['cycles']} at 5.0 ns on clk and lite_clk, scan_en = 1")
    lines.append(f"Clock gates    {setup['gates_passed']} of {setup['clock_gates']} lie on the clock paths "
                 "of the chains")
    if setup["gates_off"]:
        lines.append(f"               off them: {', '.join(setup['gates_off'][:6])}"
                     + (f" and {len(setup['gates_off']) - 6} more" if len(setup["gates_off"]) > 6 else ""))
    lines.append("")
    lines.append(f"{'chain':>5}  {'clock':<8} {'length':>6} {'gated':>6} {'gates':>5} {'inversions':>10} "
                 f"{'measured':>8} {'checked':>7} {'errors':>6}  result")
    for chain in setup["chains"]:
        index = chain["index"]
        result = results.get(index)
        if result is None:
            verdict = "FAIL (no result in the log)"
            checked = errors = measured = "-"
        else:
            checked, errors, first_known = result
            measured = first_known + 1 if first_known >= 0 else "-"
            reasons = []
            if checked != chain["checked"]:
                reasons.append(f"{checked} of {chain['checked']} bits checked")
            if errors:
                reasons.append("data")
            if measured != chain["length"]:
                reasons.append("length")
            if chain["faults"]:
                reasons.append("netlist")
            verdict = "pass" if not reasons else "FAIL (" + ", ".join(reasons) + ")"
        failed |= verdict != "pass"
        lines.append(f"{index:>5}  {chain['clock']:<8} {chain['length']:>6} {chain['gated']:>6} {chain['gates']:>5} "
                     f"{chain['inversions']:>10} {measured!s:>8} {checked!s:>7} {errors!s:>6}  {verdict}")
    lines.append("")

    if setup["listed"] != setup["scan_flops"]:
        failed = True
        lines.append(f"FAIL: the chains list {setup['listed']} flip-flops, the netlist has {setup['scan_flops']}")
    for chain in setup["chains"]:
        for fault in chain["faults"][:5]:
            lines.append(f"chain {chain['index']}: {fault}")
        if len(chain["faults"]) > 5:
            lines.append(f"chain {chain['index']}: {len(chain['faults']) - 5} more link faults")
    mismatches = re.findall(r"^SCAN mismatch .*$", log, flags=re.M)
    lines.extend(mismatches[:20])
    if not finished:
        failed = True
        lines.append("FAIL: the simulation did not finish")
    if args.status != 0:
        failed = True
        lines.append(f"FAIL: the simulator exited with {args.status}")
    lines.append("SCAN SHIFT " + ("FAIL" if failed else "PASS"))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "result.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--cells", default=CELL_DIR)
    setup.add_argument("--sram", default=SRAM_MODEL)
    setup.add_argument("--testbench", default=TESTBENCH)
    setup.add_argument("--margin", type=int, default=64)
    setup.add_argument("--extra-inversions", type=int, default=0,
                       help="added to every chain's expected inversions, to see the check fail")

    check = commands.add_parser("report")
    check.add_argument("--out", required=True)
    check.add_argument("--status", type=int, required=True)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            if args.margin < 32:
                raise Fault("the margin must be 32 or more")
            return prepare(args)
        return report(args)
    except (Fault, OSError, ValueError, KeyError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        print("SCAN SHIFT FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
