#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_names.py  Register cell names without their type tag
# ----------------------------------------------------------------------------
"""Copy a generic gate dump of synthesis from stdin to stdout with the type
tag ($_DFFE_PP_, $_DFF_P_ and the like) taken off the name of every register
cell. A register that loses its load enable to a clock gate changes its tag,
and the equivalence check pairs registers by their full cell name."""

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


if __name__ == "__main__":
    sys.stdout.write(rename(sys.stdin.read()))
