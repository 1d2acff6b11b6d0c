#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restore_reads.py  Register reads of release 1.1 in a release 1.2 copy
# ----------------------------------------------------------------------------
"""Edit the register file of a release 1.2 RTL copy in place so that its
reads answer as release 1.1's do. The PARAMS revision field goes back to 0,
and the read entry of each named word is removed, so that its offset falls
to the default entry (data 0, SLVERR). The revision must be found once and
not be 0 already, and each word's entry must be found once in the read case
whose default leaves the word unmapped. Otherwise nothing is written."""

import argparse
import re

PARAMS = re.compile(r"(localparam\s+logic\s*\[31:0\]\s*PARAMS_VALUE\s*=\s*\{\s*)8'd(\d+)(\s*,)")
READ_CASE = re.compile(r"case\s*\(\s*ar_word_q\s*\)(.*?)endcase", re.S)
UNMAPPED = re.compile(r"default\s*:\s*begin(?:(?!\bend\b).)*?\bread_mapped\s*=\s*1'b0\s*;", re.S)


def fail(message):
    raise SystemExit(f"restore_reads: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", help="register file of the copy, edited in place")
    parser.add_argument("words", nargs="+", help="read entries to remove, by word name")
    args = parser.parse_args()

    with open(args.file) as handle:
        text = handle.read()
    changes = []

    # PARAMS revision
    found = PARAMS.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} PARAMS_VALUE definitions in {args.file}, expected one")
    if int(found[0][1]) == 0:
        fail(f"the PARAMS revision in {args.file} is 0 already")
    text = PARAMS.sub(lambda match: match.group(1) + "8'd0" + match.group(3), text)
    changes.append(f"PARAMS revision {found[0][1]} to 0")

    # Read entries
    cases = list(READ_CASE.finditer(text))
    if len(cases) != 1:
        fail(f"{len(cases)} read cases on ar_word_q in {args.file}, expected one")
    body = cases[0].group(1)
    if not UNMAPPED.search(body):
        fail(f"the read case in {args.file} has no default entry that clears read_mapped")
    for word in args.words:
        entry = re.compile(rf"^[ \t]*{re.escape(word)}\s*:\s*read_value\s*=\s*[^;]+;[ \t]*\n", re.M)
        entries = entry.findall(body)
        if len(entries) != 1:
            fail(f"{len(entries)} read entries for {word} in {args.file}, expected one")
        body = entry.sub("", body)
        changes.append(f"read entry {word} removed")
    text = text[:cases[0].start(1)] + body + text[cases[0].end(1):]

    with open(args.file, "w") as handle:
        handle.write(text)
    for change in changes:
        print(f"restore_reads: {args.file}: {change}")


if __name__ == "__main__":
    main()
