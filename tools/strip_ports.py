#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py  Output ports of a netlist turned into wires
# ----------------------------------------------------------------------------
"""Copy a flat gate netlist from stdin to stdout with the named output
ports taken off the module header and declared as plain wires, as the
equivalence check wants for ports that the reference leaves out."""

import re
import sys


def strip(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("strip_ports: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"strip_ports: no port {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip_ports: {count} declarations of {name}")
    return text


if __name__ == "__main__":
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
