#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py  Removed cells and new clock sinks of the ECO
# ----------------------------------------------------------------------------
"""Write the [frozen] table of the ECO's sign-off configuration from the
record of its edit stage: the start cells that it removed and the clock
sinks (flip-flops and clock gates) that it added. The table stands between
the configuration's 'frozen except' marker lines and is rewritten in place
with --update; without it the table is printed."""

import argparse
import re
import sys

BEGIN = "# frozen except: begin"
END = "# frozen except: end"
SINK = re.compile(r"^(SDF|DFF|ICG)")

parser = argparse.ArgumentParser()
parser.add_argument("record", help="the edit stage's record of created and removed cells")
parser.add_argument("--start", required=True, help="start layout named by the table")
parser.add_argument("--update", help="configuration to rewrite between the markers")
args = parser.parse_args()

removed, sinks = [], []
with open(args.record) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 3:
            continue
        kind, name, master = words
        name = name.replace("\\", "")
        if kind == "removed":
            removed.append(name)
        elif kind == "created" and SINK.match(master):
            sinks.append(name)
if not removed or not sinks:
    sys.exit(f"frozen_except: {args.record} names {len(removed)} removed cells and {len(sinks)} new clock sinks")


def quoted(names):
    lines, line = [], "    "
    for name in names:
        item = '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '", '
        if len(line) + len(item) > 100:
            lines.append(line.rstrip())
            line = "    "
        line += item
    lines.append(line.rstrip().rstrip(","))
    return "\n".join(lines)


table = f"""{BEGIN}, written by eco/frozen_except.py from the ECO's record
[frozen]
start  = "{args.start}"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
{quoted(sorted(removed) + sorted(sinks))},
]
reason = "the {len(removed)} removed cells drove only the read multiplexer that the ECO rebuilt, and the {len(sinks)} new clock sinks are the counter registers and their gates"
{END}"""

if not args.update:
    print(table)
    sys.exit(0)
with open(args.update) as handle:
    text = handle.read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    sys.exit(f"frozen_except: no marker lines in {args.update}")
with open(args.update, "w") as handle:
    handle.write(pattern.sub(lambda match: table, text))
print(f"frozen_except: {len(removed)} removed cells and {len(sinks)} clock sinks in {args.update}")
