#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_proof.py  Mutant against RTL, one unit, by model checking
# ----------------------------------------------------------------------------
"""Prove that a mutant patch changes no output of one unit.

The RTL and a copy with the patch applied are read side by side under one
top, which feeds both the same inputs and asserts that every output agrees
in every cycle once the reset input has been low. Registers start at zero,
and scan_en is held low. Each clock gate is read as the load enable of its
registers, as the equivalence checker reads it. Exit 0 means proved, 1 a
difference (with its trace), 2 no answer."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

GATE = re.compile(
    r"lu_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\((?P<clk>[^()]*)\),\s*"
    r"\.enable\s*\((?P<enable>.*?)\),\s*"
    r"\.scan_en\s*\((?P<scan>[^()]*)\),\s*"
    r"\.gated_clk\s*\((?P<gated>\w+)\)\s*\);",
    re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)


# ----------------------------------------------------------------------------
# Source rewriting
# ----------------------------------------------------------------------------


def gates_as_enables(text):
    """Each gate becomes an enable wire, and its registers load on the
    gate's clock while that wire is high."""
    clocks = {}

    def replace(match):
        gated = match.group("gated")
        clocks[gated] = match.group("clk").strip()
        return "logic %s_enable;\n  assign %s_enable = (%s) || (%s);" % (
            gated, gated, match.group("enable").strip(), match.group("scan").strip())

    text = GATE.sub(replace, text)
    for gated, clock in clocks.items():
        pattern = re.compile(r"always_ff\s*@\(posedge\s+%s\)" % re.escape(gated))
        text, count = pattern.subn("always_ff @(posedge %s) if (%s_enable)" % (clock, gated), text)
        if count == 0:
            raise SystemExit("unit_proof: no register behind %s" % gated)
    if re.search(r"\blu_clock_gate\s+\w+\s*\(", text):
        raise SystemExit("unit_proof: a clock gate was left unread")
    return text


def rename_modules(texts, suffix):
    names = set()
    for text in texts:
        names.update(MODULE.findall(text))
    renamed = []
    for text in texts:
        for name in names:
            text = re.sub(r"\b%s\b" % re.escape(name), name + suffix, text)
        renamed.append(text)
    return renamed


# ----------------------------------------------------------------------------
# Side-by-side top
# ----------------------------------------------------------------------------


def ports_of(text, top):
    match = re.search(r"module\s+%s\b.*?\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        raise SystemExit("unit_proof: no port list for %s" % top)
    ports = PORT.findall(match.group(1))
    if not ports:
        raise SystemExit("unit_proof: no ports read for %s" % top)
    return [(direction, width, name) for direction, width, name in ports]


def side_by_side(top, ports, clock, reset):
    lines = ["module unit_miter ("]
    inputs = [(width, name) for direction, width, name in ports
              if direction == "input" and name != "scan_en"]
    lines.append(",\n".join("  input logic %s %s" % (width, name) for width, name in inputs))
    lines.append(");")
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for side in ("golden", "mutant"):
        for width, name in outputs:
            lines.append("  logic %s %s_%s;" % (width, side, name))
    for side, module in (("golden", top), ("mutant", top + "_mutant")):
        connections = []
        for direction, width, name in ports:
            if name == "scan_en":
                connections.append("    .scan_en (1'b0)")
            elif direction == "input":
                connections.append("    .%s (%s)" % (name, name))
            else:
                connections.append("    .%s (%s_%s)" % (name, side, name))
        lines.append("  %s %s (\n%s\n  );" % (module, side, ",\n".join(connections)))
    lines.append("  logic reset_seen = 1'b0;")
    lines.append("  always_ff @(posedge %s) if (!%s) reset_seen <= 1'b1;" % (clock, reset))
    lines.append("  always_comb begin")
    lines.append("    if (reset_seen) begin")
    for width, name in outputs:
        lines.append("      same_%s: assert (golden_%s == mutant_%s);" % (name, name, name))
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="reset_n")
    parser.add_argument("--work", required=True)
    parser.add_argument("--engine", default="dprove")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("files", nargs="+", help="sources from the project's root, the top last")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "src"))
    copy = os.path.join(work, "patched")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    with open(args.patch) as patch:
        subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=patch, check=True)

    golden = [open(os.path.join(ROOT, path)).read() for path in args.files]
    mutant = [open(os.path.join(copy if path.startswith("rtl/") else ROOT, path)).read()
              for path in args.files]
    changed = [path for path, a, b in zip(args.files, golden, mutant) if a != b]
    if not changed:
        raise SystemExit("unit_proof: the patch changes none of the files read")
    golden = [gates_as_enables(text) for text in golden]
    mutant = rename_modules([gates_as_enables(text) for text in mutant], "_mutant")

    sources = []
    for path, a, b in zip(args.files, golden, mutant):
        base = os.path.splitext(os.path.basename(path))[0]
        for side, text in (("golden", a), ("mutant", b)):
            name = "%s_%s.sv" % (base, side)
            with open(os.path.join(work, "src", name), "w") as out:
                out.write(text)
            sources.append(name)
    ports = ports_of(golden[-1], args.top)
    with open(os.path.join(work, "src", "unit_miter.sv"), "w") as out:
        out.write(side_by_side(args.top, ports, args.clock, args.reset))
    sources.append("unit_miter.sv")

    # The model follows the formal flow's own steps to an AIGER file, and
    # signal correspondence merges the registers that the two sides share
    # before the property search, which alone does not finish.
    model = [
        "read_slang --top unit_miter %s" % " ".join(sources),
        "prep -top unit_miter",
        "memory_map",
        "opt_clean",
        "setundef -zero -init",
        "memory_nordff",
        "async2sync",
        "chformal -assume -early",
        "formalff -setundef -clk2ff -ff2anyinit -hierarchy",
        "flatten",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "memory_map -formal",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -I -B -zinit -no-startoffset -map ../miter.aim -ywmap ../miter.ywa ../miter.aig",
    ]
    with open(os.path.join(work, "model.ys"), "w") as out:
        out.write("\n".join(model) + "\n")
    with open(os.path.join(work, "model.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", "../model.ys"], cwd=os.path.join(work, "src"),
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.exists(os.path.join(work, "miter.aig")):
        print("NO ANSWER: the model was not built, see %s" % os.path.join(work, "model.log"))
        return 2

    print("changed by the patch: %s" % ", ".join(changed))
    search = "read_aiger miter.aig; fold; strash; print_stats; scorr; print_stats; %s; write_cex -a trace.aiw" % args.engine
    try:
        result = subprocess.run(["yosys-abc", "-c", search], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        log = result.stdout
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log += "\nunit_proof: no answer within %d s\n" % args.timeout
    with open(os.path.join(work, "proof.log"), "w") as out:
        out.write(log)
    for line in log.splitlines():
        if ":" in line and "i/o" in line:
            print(re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
        elif re.search(r"Property|Networks are|was asserted|no answer|UNDECIDED", line):
            print(line.strip())
    if re.search(r"^(Property proved|Networks are equivalent)", log, re.M):
        print("PROVED: no output of %s differs in any cycle after reset" % args.top)
        return 0
    if re.search(r"was asserted|NOT EQUIVALENT", log):
        with open(os.path.join(work, "miter.ywa")) as witness:
            names = [entry[-1].lstrip("\\") for entry in json.load(witness)["asserts"]]
        for output in re.findall(r"Output (\d+) of miter", log):
            if int(output) < len(names):
                print("differs: %s" % names[int(output)])
        print("DIFFERS: counterexample in %s" % os.path.join(work, "trace.aiw"))
        return 1
    print("NO ANSWER: see %s" % os.path.join(work, "proof.log"))
    return 2


if __name__ == "__main__":
    sys.exit(main())
