#!/usr/bin/env python3
"""Hold the worst slew at the clock pins of each corner and mode to the corner's limit."""

import argparse
import csv
import math
import os
import sys

COLUMNS = ["pin", "clock", "transition", "slew_ps"]
TRANSITIONS = ("rise", "fall")


def parse_pair(text, option):
    name, separator, value = text.partition("=")
    try:
        number = float(value)
    except ValueError:
        number = math.nan
    if not separator or not name or not math.isfinite(number) or number <= 0:
        raise SystemExit(f"check_clock_slew: {option} {text} is not CORNER=PS with a positive figure")
    return name, number


def read_figures(path):
    """Clocked pins, unclocked pins and the worst clocked row of one session, or an error."""
    if not os.path.isfile(path):
        return None, "missing"
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        return None, "empty"
    if rows[0] != COLUMNS:
        return None, f"header {','.join(rows[0])}"
    clocked = 0
    unclocked = 0
    worst = None
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            return None, f"line {number} has {len(row)} fields"
        pin, clock, transition, slew = row
        try:
            value = float(slew)
        except ValueError:
            value = math.nan
        if not pin or transition not in TRANSITIONS or not math.isfinite(value) or value < 0:
            return None, f"line {number} unparsable"
        if not clock:
            unclocked += 1
            continue
        clocked += 1
        if worst is None or value > worst[0]:
            worst = (value, pin, clock, transition)
    if clocked == 0:
        return None, "no clocked pin"
    return (clocked, unclocked, worst), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of CORNER_MODE.csv")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--limit", action="append", default=[], metavar="CORNER=PS", required=True,
                        help="ceiling on a corner's clock-pin slew, once for each corner")
    options = parser.parse_args()

    limits = dict(parse_pair(text, "--limit") for text in options.limit)
    for corner in options.corners:
        if corner not in limits:
            raise SystemExit(f"check_clock_slew: no --limit for the {corner} corner")

    header = f"{'corner':<6} {'mode':<6} {'pins':>6} {'unclocked':>9} {'worst_ps':>9} {'limit_ps':>9} {'status':<7} worst pin"
    print(header)
    failures = []
    for corner in options.corners:
        limit = limits[corner]
        for mode in options.modes:
            path = os.path.join(options.dir, f"{corner}_{mode}.csv")
            figures, error = read_figures(path)
            if error:
                print(f"{corner:<6} {mode:<6} {'-':>6} {'-':>9} {'-':>9} {limit:>9.1f} {'ERROR':<7} {error}")
                failures.append(f"{path}: {error}")
                continue
            clocked, unclocked, (slew, pin, clock, transition) = figures
            status = "pass" if slew <= limit else "FAIL"
            print(f"{corner:<6} {mode:<6} {clocked:>6} {unclocked:>9} {slew:>9.2f} {limit:>9.1f} {status:<7} "
                  f"{pin} ({clock}, {transition})")
            if status != "pass":
                failures.append(f"{corner} {mode}: {slew:.2f} ps at {pin}, over the {limit:.1f} ps limit")

    print()
    for failure in failures:
        print(f"CLOCK SLEW FAIL {failure}")
    if failures:
        return 1
    print(f"CLOCK SLEW PASS {len(options.corners) * len(options.modes)} corners and modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
