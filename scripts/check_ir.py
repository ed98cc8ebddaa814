#!/usr/bin/env python3
"""Hold the static IR drop of each rail, from the power grid analysis, to the locked limit."""

import argparse
import csv
import math
import re
import sys
import tomllib

RAIL = re.compile(r"^rail (\S+) (POWER|GROUND) ([0-9.]+) (\d+)$")
FIGURE = re.compile(r"^(Net|Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# the analysis prints three digits
AGREEMENT = 0.01


def fail(text):
    raise SystemExit(f"check_ir: {text}")


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the limit from {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        fail(f"{path} has no positive [limits] ir_drop_pct")
    return float(value)


def read_log(path):
    rails = {}
    reports = {}
    current = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = RAIL.match(line)
        if match:
            rails[match.group(1)] = (match.group(2), float(match.group(3)), int(match.group(4)))
            continue
        match = FIGURE.match(line)
        if not match:
            continue
        key, value = match.groups()
        if key == "Net":
            current = reports.setdefault(value, {})
            continue
        if current is None:
            fail(f"{path}: '{line}' comes before any report")
        try:
            current[key] = float(value)
        except ValueError:
            fail(f"{path}: unparsed figure in '{line}'")
    if not rails:
        fail(f"{path} names no rail")
    for rail in rails:
        report = reports.get(rail, {})
        missing = [key for key in ("Total power", "Supply voltage", "Worstcase IR drop") if key not in report]
        if missing:
            fail(f"{path}: the report of {rail} lacks {', '.join(missing)}")
    return rails, reports


def read_total(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not match:
        fail(f"{path} has no total power")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{path}: unparsed total power '{match.group(1)}'")


# worst drop from the voltage of every cell pin, which the report only rounds
def worst_drop(path, kind, supply):
    worst = None
    count = 0
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != COLUMNS:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, 2):
                if len(row) != len(COLUMNS):
                    fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
                try:
                    volts = float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: unparsed voltage '{row[5]}'")
                if not math.isfinite(volts):
                    fail(f"{path}:{number}: voltage {row[5]}")
                drop = supply - volts if kind == "POWER" else volts
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row[0], row[3], row[4], row[2])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if worst is None:
        fail(f"{path} has no pins")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of scripts/ir_drop.tcl")
    parser.add_argument("--voltages", required=True, help="folder of the NET.voltage.csv files")
    parser.add_argument("--limits", required=True, help="locked limits, [limits] ir_drop_pct")
    parser.add_argument("--limit-pct", type=float, help="a limit in percent instead of the locked one")
    parser.add_argument("--power-report", help="power report of the same activity, whose total must agree")
    arguments = parser.parse_args()

    if arguments.limit_pct is not None:
        if not math.isfinite(arguments.limit_pct) or arguments.limit_pct <= 0:
            fail(f"limit {arguments.limit_pct}% is not positive")
        limit = arguments.limit_pct
        origin = "given"
    else:
        limit = read_limit(arguments.limits)
        origin = arguments.limits
    rails, reports = read_log(arguments.log)
    total = read_total(arguments.power_report) if arguments.power_report else None

    print(f"static IR drop, limit {limit:g}% of the supply ({origin})")
    print(f"{'rail':<6} {'supply V':>9} {'power mW':>9} {'worst mV':>9} {'drop':>8}  pins    worst pin")
    failures = 0
    for rail, (kind, supply, pins) in sorted(rails.items()):
        report = reports[rail]
        if supply <= 0:
            fail(f"supply of {rail} is {supply} V")
        (drop, instance, x, y, layer), count = worst_drop(f"{arguments.voltages}/{rail}.voltage.csv", kind, supply)
        if count != pins:
            fail(f"{rail}: {arguments.voltages}/{rail}.voltage.csv gives {count} pins, the net has {pins}")
        if abs(drop - report["Worstcase IR drop"]) > AGREEMENT * report["Worstcase IR drop"] + 1e-6:
            fail(f"{rail}: the pins give {drop:.3e} V, the report {report['Worstcase IR drop']:.3e} V")
        if total is not None and abs(report["Total power"] - total) > AGREEMENT * total:
            fail(f"{rail}: the analysis takes {report['Total power'] * 1e3:.3f} mW, the power report "
                 f"{total * 1e3:.3f} mW")
        percent = 100 * drop / supply
        verdict = "" if percent <= limit else "  FAIL"
        failures += bool(verdict)
        print(f"{rail:<6} {supply:9.3f} {report['Total power'] * 1e3:9.1f} {drop * 1e3:9.3f} {percent:7.4f}%  {count}  "
              f"{instance} ({x}, {y}) {layer}{verdict}")

    print()
    print(f"{'FAIL' if failures else 'PASS'}  static IR drop of every rail at most {limit:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
