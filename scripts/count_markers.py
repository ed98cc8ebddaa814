#!/usr/bin/env python3
"""Count the markers of a KLayout report database by rule, and fail on any."""

import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: count_markers.py REPORT.lyrdb")
    root = ElementTree.parse(sys.argv[1]).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        raise SystemExit(f"count_markers: no rule categories in {sys.argv[1]}")
    counts = {rule: 0 for rule in rules}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            raise SystemExit(f"count_markers: marker of unknown rule {rule!r}")
        counts[rule] += 1
    for rule in rules:
        print(f"{rule:<24} {counts[rule]}")
    total = sum(counts.values())
    print(f"{total} markers in {len(rules)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
