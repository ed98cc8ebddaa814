#!/usr/bin/env python3
"""Splice the routes of the changed nets from the scratch layout into the released DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def entries(lines):
    """Index of each net's entry in the NETS section: name -> (first line, last line)."""
    found = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                raise SystemExit("splice: unterminated entry %s" % name)
            return found
        if not inside:
            continue
        if start is None:
            match = ENTRY.match(line)
            if not match:
                raise SystemExit("splice: unparsed line %d: %s" % (index + 1, line.rstrip()))
            start, name = index, match.group(1)
        if line.rstrip().endswith(";"):
            found[name] = (start, index)
            start = None
    raise SystemExit("splice: no NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    released = open(args.released).read().splitlines(keepends=True)
    scratch = open(args.scratch).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        raise SystemExit("splice: no nets named in %s" % args.nets)
    released_entries = entries(released)
    scratch_entries = entries(scratch)

    # vias that the new routes use must be defined in the released DEF or the technology
    defined = set(re.findall(r"^\s*- (\S+)", "".join(released[:released.index(next(l for l in released if l.startswith("COMPONENTS ")))]), re.M))

    replacements = {}
    for name in names:
        if name not in released_entries or name not in scratch_entries:
            raise SystemExit("splice: net %s missing from %s" % (name, args.released if name not in released_entries else args.scratch))
        first, last = scratch_entries[name]
        text = scratch[first:last + 1]
        if "ROUTED" not in "".join(text):
            raise SystemExit("splice: net %s has no route in %s" % (name, args.scratch))
        replacements[released_entries[name][0]] = (released_entries[name][1], text)

    out = []
    index = 0
    while index < len(released):
        if index in replacements:
            last, text = replacements[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(released[index])
            index += 1
    open(args.out, "w").write("".join(out))
    for name in names:
        first, last = scratch_entries[name]
        print("spliced %s: %d lines in place of %d" % (name, last - first + 1,
              released_entries[name][1] - released_entries[name][0] + 1))


if __name__ == "__main__":
    sys.exit(main())
