#!/usr/bin/env python3
"""Sort the failing setup endpoints of a stage into the closure classes of the 140 MHz grade."""
import argparse
import csv
import re
import sys

CLASSES = (
    ("gating", "gating checks of the cluster, pin and memory gates"),
    ("crossing", "crossings and reset release"),
    ("evt_ready", "evt_ready"),
    ("port", "other port paths"),
    ("memory", "memory read and write paths"),
    ("filter", "matched-filter products"),
    ("harmonic", "harmonic multipliers"),
    ("statistics", "statistics and threshold arithmetic"),
    ("other", "other register paths"),
)
STATISTICS_UNITS = ("u_hstats", "u_baseline", "u_asperity", "u_touchdown")


def unit(pin):
    return pin.split(".")[0].split("/")[0]


def classify(row):
    end, start = row["endpoint"], row["startpoint"]
    if end.endswith("/GATE") or row["check"].startswith("clock gating"):
        return "gating"
    if row["path_delay"] == "1":
        return "crossing"
    if start == "evt_ready":
        return "evt_ready"
    if "/" not in start or "/" not in end:
        return "port"
    if re.match(r"u_mem_\w+\.u_macro/", start) or re.match(r"u_mem_\w+\.u_macro/", end):
        return "memory"
    units = {unit(start), unit(end)}
    if "u_mf_bank" in units:
        return "filter"
    if "u_hdemod" in units:
        return "harmonic"
    if units & set(STATISTICS_UNITS):
        return "statistics"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="endpoints.csv of scripts/endpoint_classes.tcl")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--path", action="append", default=[], metavar="TITLE=FILE",
                        help="timing report whose first path is summed up under the table")
    arguments = parser.parse_args()

    with open(arguments.endpoints, newline="") as handle:
        rows = list(csv.DictReader(handle))
    names = {"endpoint", "startpoint", "group", "check", "path_delay", "slack_ns"}
    if rows and not names <= set(rows[0]):
        sys.exit(f"endpoint_classes: {arguments.endpoints} lacks columns {sorted(names - set(rows[0]))}")
    worst = {}
    for row in rows:
        try:
            slack = float(row["slack_ns"])
        except ValueError:
            sys.exit(f"endpoint_classes: unreadable slack in {row}")
        name = classify(row)
        count, least, example = worst.get(name, (0, 0.0, ""))
        if slack < least or not count:
            least, example = slack, f"{row['startpoint']} to {row['endpoint']}"
        worst[name] = (count + 1, least, example)

    print(f"failing setup endpoints at {arguments.stage}, slow corner, clk {arguments.period_ns:.3f} ns: {len(rows)}")
    print()
    print(f"{'class':<52} {'endpoints':>9} {'worst ns':>9}  worst path")
    for name, title in CLASSES:
        count, least, example = worst.get(name, (0, 0.0, ""))
        print(f"{title:<52} {count:>9} {least if count else 0.0:>9.3f}  {example}")

    if arguments.path:
        print()
    for entry in arguments.path:
        title, _, path = entry.partition("=")
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        if not (start and end and slack):
            sys.exit(f"endpoint_classes: no path in {path}")
        print(f"{title}: {float(slack.group(1)):+.3f} ns, {start.group(1)} to {end.group(1)} ({path})")


if __name__ == "__main__":
    main()
