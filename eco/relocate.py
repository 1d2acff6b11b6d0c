#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# relocate.py  Point a patched design.json at its copy
# ----------------------------------------------------------------------------
"""Rewrite the RTL and bench paths of a design.json copy so that they name
the patched files of the copy, counted from the project's root."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the copy, rewritten in place")
parser.add_argument("root", help="the copy's folder, from the project's root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    copied = os.path.join(args.root, path)
    if not os.path.exists(copied):
        raise SystemExit(f"relocate: {copied} is missing from the copy")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
