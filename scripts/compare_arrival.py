#!/usr/bin/env python3
"""Mean clock arrival at each interface's port registers, against a reference release."""

import argparse
import csv
import math
import sys
from pathlib import Path

HEADER = ["corner", "interface", "clock", "ports", "registers", "min_ns", "mean_ns", "max_ns", "unregistered"]


class Unreadable(Exception):
    pass


def read_rows(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if not lines:
        raise Unreadable(f"{path} is empty")
    rows = list(csv.reader(lines))
    if rows[0] != HEADER:
        raise Unreadable(f"{path}: header {','.join(rows[0])}, expected {','.join(HEADER)}")
    figures = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
        entry = dict(zip(HEADER, row))
        try:
            for key in ("ports", "registers"):
                entry[key] = int(entry[key])
            for key in ("min_ns", "mean_ns", "max_ns"):
                entry[key] = float(entry[key])
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}")
        if not all(math.isfinite(entry[key]) for key in ("min_ns", "mean_ns", "max_ns")) or entry["registers"] < 1:
            raise Unreadable(f"{path}:{number}: no usable figure")
        key = (entry["corner"], entry["interface"])
        if key in figures:
            raise Unreadable(f"{path}:{number}: {key[1]} at the {key[0]} corner is given twice")
        figures[key] = entry
    if not figures:
        raise Unreadable(f"{path} holds no figure")
    return figures


def read_all(paths):
    figures = {}
    for path in paths:
        for key, entry in read_rows(path).items():
            if key in figures:
                raise Unreadable(f"{path}: {key[1]} at the {key[0]} corner is given in another file too")
            figures[key] = entry
    return figures


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
                     for line in [header] + rows)


def collect(args):
    try:
        figures = read_all(args.inputs)
    except Unreadable as error:
        print(f"compare_arrival: {error}")
        return 1
    with open(args.out, "w", newline="") as file:
        file.write(f"# {args.note}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(HEADER)
        for entry in figures.values():
            writer.writerow([entry["corner"], entry["interface"], entry["clock"], entry["ports"], entry["registers"],
                             f"{entry['min_ns']:.4f}", f"{entry['mean_ns']:.4f}", f"{entry['max_ns']:.4f}",
                             entry["unregistered"]])
    print(f"wrote {args.out}: {len(figures)} rows")
    return 0


def compare(args):
    try:
        reference = read_all([args.reference])
        figures = read_all(args.figures)
    except Unreadable as error:
        print(f"compare_arrival: {error}")
        print("ARRIVAL NOT COMPARED")
        return 1

    failures = []
    notes = []
    rows = []
    for corner in args.corners:
        for interface in args.interfaces:
            key = (corner, interface)
            before = reference.get(key)
            after = figures.get(key)
            if before is None or after is None:
                side = args.reference if before is None else "the new figures"
                failures.append(f"{interface} at the {corner} corner is missing from {side}")
                rows.append([corner, interface] + [""] * 7 + ["missing"])
                continue
            if before["clock"] != after["clock"]:
                failures.append(f"{interface} at the {corner} corner is on {after['clock']}, "
                                f"release {args.release} on {before['clock']}")
            difference = after["mean_ns"] - before["mean_ns"]
            status = "ok"
            if args.limit_ns is None:
                status = "reported"
            elif round(abs(difference), 4) > args.limit_ns:
                status = "fail"
                failures.append(f"{interface} at the {corner} corner: mean arrival {after['mean_ns']:.4f} ns against "
                                f"{before['mean_ns']:.4f} ns, {difference:+.4f} ns, over {args.limit_ns:g} ns")
            if before["registers"] != after["registers"]:
                notes.append(f"{interface} at the {corner} corner: {after['registers']} port registers, "
                             f"release {args.release} {before['registers']}")
            if before["unregistered"] != after["unregistered"]:
                notes.append(f"{interface} at the {corner} corner: ports without a port register "
                             f"'{after['unregistered']}', release {args.release} '{before['unregistered']}'")
            rows.append([corner, interface, after["clock"], f"{before['registers']}/{after['registers']}",
                         f"{before['min_ns']:.4f}/{after['min_ns']:.4f}", f"{before['max_ns']:.4f}/{after['max_ns']:.4f}",
                         f"{before['mean_ns']:.4f}", f"{after['mean_ns']:.4f}", f"{difference:+.4f}", status])
    compared = {(corner, interface) for corner in args.corners for interface in args.interfaces}
    for key in sorted(set(figures) - set(reference) - compared):
        notes.append(f"{key[1]} at the {key[0]} corner has no reference and is not compared")

    header = ["corner", "interface", "clock", "registers", "min_ns", "max_ns",
              f"mean_{args.release}_ns", "mean_ns", "difference_ns", "status"]
    bound = "reported, with no limit" if args.limit_ns is None else f"limit {args.limit_ns:g} ns on the mean"
    print(f"clock arrival at the port registers against release {args.release} ({args.reference}), {bound}")
    print(f"registers, min and max as release {args.release}/new, times in ns from the clock edge at the clock port")
    print()
    print(table(rows, header))
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ARRIVAL DIFFERS: {len(failures)} failures")
    else:
        print("ARRIVAL REPORTED" if args.limit_ns is None else "ARRIVAL WITHIN LIMIT")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    merge = commands.add_parser("collect", help="join the figures of several corners into one file")
    merge.add_argument("--out", required=True)
    merge.add_argument("--note", required=True, help="first line of the file, which says how it was made")
    merge.add_argument("inputs", nargs="+")

    check = commands.add_parser("compare", help="fail on a mean arrival off the reference by more than the limit")
    check.add_argument("--figures", nargs="+", required=True, help="figures of the new build, one file a corner or one")
    check.add_argument("--reference", required=True)
    check.add_argument("--release", default="1.0")
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--interfaces", nargs="+", required=True)
    limit = check.add_mutually_exclusive_group(required=True)
    limit.add_argument("--limit-ns", type=float)
    limit.add_argument("--no-limit", dest="limit_ns", action="store_const", const=None)

    args = parser.parse_args()
    return collect(args) if args.command == "collect" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
