#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py  Changed register cones of a resynthesized netlist
# ----------------------------------------------------------------------------
"""Take the registers and clock gates of the synthesized netlist of the
patched RTL that are new or named as changed, and write the cells and connections that rebuild those cones in the base's
routed database.

Registers keep their names through synthesis, while gate and net names do
not. A cone is traced from the register input back to register outputs and
ports, which are named, and every cell of it is copied, so that no gate of the
routed database gains a load that it did not have.

The edit file has one line a record, tab-separated:
  cell    NAME  MASTER  KIND       a cell to create (KIND comb, tie, flop, gate)
  pin     NAME  PIN     NET        a pin of a created cell and its net
  rewire  NAME  PIN     NET        a pin of a base register, moved to a net
A NET is new:NAME (created by the ECO), reg:INSTANCE:PIN (the net on that
pin of a base register in the database), port:NAME, or clock:PORT for the
clock pin of a new gate, which the ECO script hangs on the tree.
"""

import argparse
import collections
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
GATE       = re.compile(r"^ICG")
TIE        = re.compile(r"^TIE")
STRENGTH   = re.compile(r"x\d+(p\d+)?(DC)?_ASAP7_75t_\w+$")


def function(master):
    """A cell's function, without its drive strength and threshold flavour."""
    return STRENGTH.sub("", master)
CLOCK_PINS = {"CLK", "clk"}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
PIN      = re.compile(r"^\s*\.(\w+)\((.*)\)[,]?$")
PORT     = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);")


def read_directions(lef_files):
    """Output pins of every macro of the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        current = None
        with open(path) as handle:
            for line in handle:
                match = PORT.match(line)
                if match:
                    width = match.group(2)
                    name = match.group(3)
                    if width:
                        high, low = map(int, re.findall(r"\d+", width))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).lstrip("\\"), match.group(1))
                    self.cells[current[0]] = (current[1], {})
                    continue
                match = PIN.match(line)
                if match and current:
                    name, master = current
                    for pin, net in self.bits(match.group(1), match.group(2).strip()):
                        self.cells[name][1][pin] = net
                        if pin in outputs.get(master, ()):
                            self.driver[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))
                    continue
                if line.strip() == ");":
                    current = None
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        if not self.cells:
            raise SystemExit(f"cones: no cells read from {path}")

    @staticmethod
    def bits(pin, connection):
        """Pin and net of each bit; a bus is joined as a concatenation,
        most significant bit first."""
        if connection.startswith("{"):
            nets = [net.strip().lstrip("\\").strip() for net in connection.strip("{} ").split(",")]
            return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets) if net]
        net = connection.lstrip("\\").strip()
        return [(pin, net)] if net else []

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def sink_pins(netlist, name):
    """The input pins of a register or gate whose cones are compared."""
    master, pins = netlist.cells[name]
    if GATE.match(master):
        return ["ENA"]
    if master.startswith("fakeram"):
        return []
    return ["D"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("base", help="synthesized netlist of the base RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files for pin directions")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="patterns of the base registers that the change is meant to touch")
    parser.add_argument("--edits", required=True, help="edit file to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new = Netlist(args.new, outputs)
    base = Netlist(args.base, outputs)

    # Registers that are new, and base registers whose cones the change
    # rebuilds. Resynthesis moves the structure of cones that did not change
    # in function too, so the changed registers are named, and the proof of
    # the change against the base shows that no other register differs.
    added = sorted(name for name in new.cells if new.sequential(name) and name not in base.cells)
    changed = sorted(name for name in new.cells if new.sequential(name) and name in base.cells
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    removed = sorted(name for name in base.cells if base.sequential(name) and name not in new.cells)
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            raise SystemExit(f"cones: no register matches {pattern}")

    # Cells of the changed and new cones, and the nets between them
    copied = {}
    new_nets = set()
    records = []
    work = []
    for name in added:
        master = new.cells[name][0]
        kind = "gate" if GATE.match(master) else "flop"
        records.append(("cell", name, master, kind))
        for pin, net in sorted(new.cells[name][1].items()):
            work.append(net)
            records.append(("pin", name, pin, None, net))
    for name in changed:
        for pin in sink_pins(new, name):
            net = new.cells[name][1][pin]
            work.append(net)
            records.append(("rewire", name, pin, None, net))

    reference = {}
    while work:
        net = work.pop()
        if net in reference:
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"cones: net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "":
            reference[net] = f"port:{net}"
        elif name in added:
            reference[net] = f"new:{net}"
            new_nets.add(net)
        elif new.sequential(name):
            reference[net] = f"reg:{name}:{pin}"
        else:
            reference[net] = f"new:{net}"
            new_nets.add(net)
            if name not in copied:
                master = new.cells[name][0]
                copied[name] = master
                records.append(("cell", name, master, "tie" if TIE.match(master) else "comb"))
                for cell_pin, cell_net in sorted(new.cells[name][1].items()):
                    records.append(("pin", name, cell_pin, None, cell_net))
                    work.append(cell_net)

    # Outputs of new registers must reach only copied or new cells.
    for name in added:
        for pin, net in new.cells[name][1].items():
            if new.driver.get(net) != (name, pin):
                continue
            for load, load_pin in new.loads[net]:
                if load not in copied and load not in added and load not in changed:
                    raise SystemExit(f"cones: {name}/{pin} feeds {load}/{load_pin}, whose cone is not rebuilt")

    with open(args.edits, "w") as handle:
        for record in records:
            if record[0] == "cell":
                handle.write("\t".join(record) + "\n")
                continue
            kind, name, pin, _, net = record
            if kind == "pin" and pin in CLOCK_PINS and new.driver.get(net, ("", ""))[0] == "":
                target = f"clock:{net}"
            elif kind == "pin" and new.driver.get(net) == (name, pin):
                target = f"new:{net}"
            else:
                target = reference[net]
            handle.write(f"{kind}\t{name}\t{pin}\t{target}\n")

    masters = collections.Counter(copied.values())
    with open(args.report, "w") as handle:
        handle.write(f"{'registers and gates added':<40} {len(added):>6}\n")
        handle.write(f"{'base registers whose cone is rebuilt':<40} {len(changed):>6}\n")
        handle.write(f"{'base registers removed':<40} {len(removed):>6}\n")
        handle.write(f"{'logic cells copied':<40} {len(copied):>6}\n")
        handle.write(f"{'nets created':<40} {len(new_nets):>6}\n")
        for name in added:
            handle.write(f"added    {name} {new.cells[name][0]}\n")
        for name in changed:
            handle.write(f"changed  {name}\n")
        for name in removed:
            handle.write(f"removed  {name}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"copied   {master} {count}\n")
    with open(args.report) as handle:
        print("".join(handle.readlines()[:5]), end="")

    if removed:
        print(f"cones: {len(removed)} base registers are gone: {removed[:8]}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
