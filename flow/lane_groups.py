#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_groups.py  Lane of every standard cell, by name and netlist
# ----------------------------------------------------------------------------
"""Assign each standard cell of a DEF to a lane or to the shared logic.

Registers keep their hierarchical names, so g_lane[N] names a lane's own.
Synthesis leaves the combinational cells anonymous, and they take the
group that most of their neighbours hold, over nets of at most
MAX_FANOUT pins, until nothing changes. Cells that reach no named cell
join the shared logic. Writes one line 'LANE NAME' for each lane cell.
"""

import collections
import re
import sys

MAX_FANOUT = 24
LANE = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        if not SKIP.match(match.group(2)):
            cells[match.group(1)] = match.group(2)
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for body in section.split(";")[1:]:
        pins = re.findall(r"\( (\S+) \S+ \)", body)
        members = [name for name in pins if name in cells]
        if 1 < len(members) <= MAX_FANOUT:
            nets.append(members)
    return cells, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lane_groups.py DEF OUT")
    cells, nets = read_def(sys.argv[1])
    # Lists in netlist order, not sets, so that ties break the same way in
    # every run.
    neighbours = collections.defaultdict(dict)
    for members in nets:
        for name in members:
            neighbours[name].update(dict.fromkeys(members))

    group = {}
    for name in cells:
        match = LANE.match(name)
        if match:
            group[name] = int(match.group(1))
        elif "." in name:
            group[name] = "shared"

    open_cells = [name for name in cells if name not in group]
    for _ in range(50):
        found = {}
        for name in open_cells:
            votes = collections.Counter(group[other] for other in neighbours[name]
                                        if other != name and other in group)
            if votes:
                found[name] = max(sorted(votes, key=str), key=votes.get)
        if not found:
            break
        group.update(found)
        open_cells = [name for name in open_cells if name not in found]

    counts = collections.Counter(group.get(name, "shared") for name in cells)
    with open(sys.argv[2], "w") as handle:
        for name in sorted(cells):
            if isinstance(group.get(name), int):
                handle.write(f"{group[name]} {name}\n")
    print("Lane groups: " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts, key=str))
          + f", {len(open_cells)} unreached")


if __name__ == "__main__":
    main()
