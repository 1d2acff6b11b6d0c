#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_names.py  Register cell names without their type tag
# ----------------------------------------------------------------------------
"""Copy a generic gate dump of synthesis from stdin to stdout with the type
tag ($_DFFE_PP_, $_DFF_P_ and the like) taken off the name of every register
cell. A register that loses its load enable to a clock gate changes its tag,
and the equivalence check pairs registers by their full cell name.

With --packed FILE, each bit k of a packed array that the file lists (array,
entries, width) is renamed to entry (entries - 1 - k / width), bit
k % width, the name it had as an unpacked array."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\s*\\\$_(?:\w*DFF\w*|DLATCH\w*)_\s+\\)(\S+?)\$_[A-Z0-9_]+_(\s+\()$", re.M)
REGISTER_TYPE = re.compile(r"^\s*\\\$_(?:\w*DFF\w*|DLATCH\w*)_\s", re.M)


def rename(text):
    names = []

    def strip(match):
        names.append(match.group(2))
        return match.group(1) + match.group(2) + " " + match.group(3).lstrip()

    text = CELL.sub(strip, text)
    registers = len(REGISTER_TYPE.findall(text))
    if registers == 0:
        raise SystemExit("register_names: no register cells in the input")
    if len(names) != registers:
        raise SystemExit(f"register_names: {registers} register cells, {len(names)} with a type tag")
    if len(set(names)) != len(names):
        raise SystemExit("register_names: two registers share a name once the tags are gone")
    return text


def read_packed(path):
    arrays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise SystemExit(f"register_names: {path}:{number}: expected array, entries and width")
            arrays[fields[0]] = (int(fields[1]), int(fields[2]))
    if not arrays:
        raise SystemExit(f"register_names: {path} lists no array")
    return arrays


def unpack(text, arrays):
    """Rename the bits of the listed packed arrays. A listed array that the
    input lacks, or a bit beyond its entries, stops the run."""
    pattern = re.compile(r"\\((?:[^\s.]+\.)*?)(" + "|".join(re.escape(name) for name in arrays)
                         + r")\[(\d+)\](?=\s)")
    bits = collections.defaultdict(set)

    def entry(match):
        prefix, name, index = match.group(1), match.group(2), int(match.group(3))
        entries, width = arrays[name]
        if index >= entries * width:
            raise SystemExit(f"register_names: {prefix}{name}[{index}] is outside {entries} x {width} bits")
        bits[(prefix, name)].add(index)
        return f"\\{prefix}{name}[{entries - 1 - index // width}][{index % width}]"

    text = pattern.sub(entry, text)
    found = collections.Counter(name for _, name in bits)
    for name in arrays:
        if found[name] == 0:
            raise SystemExit(f"register_names: no bit of {name} in the input")
    return text


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="register cell names without their type tag")
    parser.add_argument("--packed", help="packed arrays to name as release 1.0 named them")
    args = parser.parse_args()
    text = rename(sys.stdin.read())
    if args.packed:
        text = unpack(text, read_packed(args.packed))
    sys.stdout.write(text)
