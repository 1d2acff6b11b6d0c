#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset_term.py  Clock gate enable with its reset term removed
# ----------------------------------------------------------------------------
"""Remove the reset term from the enable of one named clock gate instance in
an RTL file, editing the file in place. The term is looked for in the enable
expression and then in the continuous assignments of the signals that it
names. Exactly one term must be found, or nothing is written."""

import re
import sys

RESET = r"[!~]\s*\(?\s*\w*(?:reset|rst)\w*\s*\)?"
TERM_FIRST = re.compile(rf"({RESET})\s*(?:\|\||\|)\s*")
TERM_LAST = re.compile(rf"\s*(?:\|\||\|)\s*({RESET})")


def port_expression(text, start, port):
    match = re.compile(rf"\.{port}\s*\(").search(text, start)
    if match is None:
        return None
    depth = 1
    position = match.end()
    while depth:
        if position >= len(text):
            return None
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def assignment(text, signal):
    match = re.search(rf"^\s*assign\s+{re.escape(signal)}(?:\s*\[[^\]]*\])?\s*=\s*(.*?);", text, re.M | re.S)
    return (match.start(1), match.end(1)) if match else None


def find_terms(text, span, seen):
    expression = text[span[0]:span[1]]
    # A term between two others matches both forms, and is taken once.
    terms = {}
    for pattern in (TERM_LAST, TERM_FIRST):
        for match in pattern.finditer(expression):
            terms[match.start(1)] = (span[0] + match.start(), span[0] + match.end(), match.group(1))
    found = list(terms.values())
    if found:
        return found
    for signal in re.findall(r"\b[A-Za-z_]\w*\b", expression):
        if signal in seen:
            continue
        seen.add(signal)
        inner = assignment(text, signal)
        if inner:
            found += find_terms(text, inner, seen)
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: drop_reset_term.py RTL_FILE GATE_INSTANCE")
    path, instance = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()

    gate = re.search(rf"\blu_clock_gate\s+{re.escape(instance)}\s*\(", text)
    if gate is None:
        raise SystemExit(f"drop_reset_term: no lu_clock_gate {instance} in {path}")
    enable = port_expression(text, gate.end(), "enable")
    if enable is None:
        raise SystemExit(f"drop_reset_term: {instance} has no enable connection")

    terms = find_terms(text, enable, set())
    if len(terms) != 1:
        raise SystemExit(f"drop_reset_term: {len(terms)} reset terms behind the enable of {instance}, expected one")
    start, end, term = terms[0]
    line = text.count("\n", 0, start) + 1
    text = text[:start] + text[end:]

    with open(path, "w") as handle:
        handle.write(text)
    print(f"drop_reset_term: {path}:{line}: removed '{term.strip()}' from the enable of {instance}")


if __name__ == "__main__":
    main()
