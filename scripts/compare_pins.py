#!/usr/bin/env python3
import argparse
import re
import sys


def lef_pins(path):
    with open(path) as file:
        text = file.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    if not pins:
        raise SystemExit(f"compare_pins: no PIN in {path}")
    return pins


def pin_rows(path):
    with open(path) as file:
        rows = [line.rstrip("\n") for line in file]
    if not rows or rows[0] != "edge,order,pin,direction,layer,x_um,y_um" or len(rows) < 2:
        raise SystemExit(f"compare_pins: {path} is not a pin-order table")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser(description="pins of two abstracts and their pin order, which must be equal")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--order", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()

    faults = []
    before, after = (lef_pins(path) for path in args.lef)
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"pin {name} only in {args.lef[0]}")
        elif name not in before:
            faults.append(f"pin {name} only in {args.lef[1]}")
        elif before[name] != after[name]:
            faults.append(f"pin {name} differs")
    print(f"LEF pins: {len(before)} in {args.lef[0]}, {len(after)} in {args.lef[1]}, "
          f"{len(set(before) & set(after)) - sum('differs' in fault for fault in faults)} equal")

    before, after = (pin_rows(path) for path in args.order)
    changed = [f"{old} / {new}" for old, new in zip(before, after) if old != new]
    if len(before) != len(after):
        faults.append(f"pin order: {len(before)} rows against {len(after)}")
    faults.extend(f"pin order: {row}" for row in changed)
    print(f"pin order: {len(before)} rows in {args.order[0]}, {len(after)} in {args.order[1]}, "
          f"{len(changed)} differ")

    for fault in faults:
        print(f"FAIL {fault}")
    print("PINS EQUAL" if not faults else f"PINS DIFFER: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
