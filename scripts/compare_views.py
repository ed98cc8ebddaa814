#!/usr/bin/env python3
"""Compare the timing views of each mode, read back as a black box, with flat timing of the layout, by port group."""

import argparse
import csv
import math
import re
import subprocess
import sys
from pathlib import Path

GROUPS = {
    "front-end samples": ("afe_ecs_data", "afe_ecs_valid", "afe_rdr_data", "afe_rdr_valid"),
    "heater code": ("heater_code",),
    "servo": ("servo_wedge", "servo_wedge_strobe", "servo_track_change"),
    "event port": ("evt_data", "evt_valid", "evt_ready"),
    "register port": ("reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"),
    "scan": ("scan_in", "scan_out", "scan_en", "scan_mode"),
}

# the resets assert asynchronously and have only a set_max_delay bound, so they have no clocked figure
RESETS = ("rst_n", "reg_rst_n")

# figure, its name in the report, and the worst of several ports
FIGURES = (
    ("setup", "input setup", max),
    ("hold", "input hold", max),
    ("output_max", "clock to output, max", max),
    ("output_min", "clock to output, min", min),
)
INPUT_FIGURES = ("setup", "hold")

# differences over the limit whose cause is known, as (mode, corner, port pattern with *, figure, reason),
# where a mode or corner of * stands for all
EXPLAINED = ()


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in RESETS:
        return "resets"
    for group, names in GROUPS.items():
        if base in names:
            return group
    return None


def explanation(mode, corner, port, figure):
    for entry_mode, entry_corner, pattern, entry_figure, reason in EXPLAINED:
        regex = ".*".join(re.escape(part) for part in pattern.split("*"))
        if entry_mode in (mode, "*") and entry_corner in (corner, "*") and entry_figure == figure \
                and re.fullmatch(regex, port):
            return reason
    return None


# the functional mode's files keep their plain names, and those of another mode carry it
def mode_suffix(mode):
    return "" if mode == "func" else f"_{mode}"


def read_ports(path, failures):
    if not path.is_file():
        failures.append(f"{path} is missing")
        return {}
    ports = {}
    with path.open() as file:
        for row in csv.DictReader(file):
            values = {}
            for figure, _, _ in FIGURES:
                text = row.get(f"{figure}_ns")
                if text is None:
                    failures.append(f"{path}: no column {figure}_ns")
                    return {}
                if text == "":
                    continue
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    failures.append(f"{path}: {row['port']} {figure} is not a number ({text!r})")
                    continue
                values[figure] = value
            ports[row["port"]] = {
                "direction": row["direction"],
                "clock": row["clock"],
                "held": row["held"] == "1",
                "crossing": row.get("crossing", ""),
                "values": values,
            }
    if not ports:
        failures.append(f"{path} holds no port")
    return ports


def compare_corner(mode, corner, timing, limit_ps, failures, notes):
    suffix = mode_suffix(mode)
    flat = read_ports(timing / f"flat{suffix}_{corner}.csv", failures)
    view = read_ports(timing / f"view{suffix}_{corner}.csv", failures)
    if not flat or not view:
        return [], []
    for port in sorted(set(flat) ^ set(view)):
        side = "view" if port in flat else "flat timing"
        failures.append(f"{corner}: {port} is missing from the {side}")

    port_rows = []
    groups = {}
    for port in sorted(set(flat) & set(view)):
        group = group_of(port)
        if group is None:
            failures.append(f"{corner}: {port} belongs to no port group")
            continue
        if group == "resets":
            notes.add(f"{port}: asynchronous reset, not compared")
            continue
        for side, ports in (("flat timing", flat), ("view", view)):
            if ports[port]["crossing"]:
                failures.append(f"{corner}: {port} has a path from {ports[port]['crossing']} in the {side}, "
                                "and the views leave out the exceptions between the clocks")
        flat_values = flat[port]["values"]
        view_values = view[port]["values"]
        if not flat_values and not view_values:
            reason = "held by case analysis" if flat[port]["held"] else "no timing path in the view or flat"
            notes.add(f"{port}: {reason}")
            continue
        clock = flat[port]["clock"]
        if view[port]["clock"] != clock:
            failures.append(f"{corner}: {port} is timed on {clock} flat and on {view[port]['clock']} in the view")
            continue
        figures = INPUT_FIGURES if flat[port]["direction"] == "input" else ("output_max", "output_min")
        for figure in figures:
            if figure not in flat_values or figure not in view_values:
                side = "view" if figure in flat_values else "flat timing"
                failures.append(f"{corner}: {port} has no {figure} figure in the {side}")
                continue
            difference = 1000.0 * (view_values[figure] - flat_values[figure])
            status = "ok"
            if abs(difference) > limit_ps:
                reason = explanation(mode, corner, port, figure)
                if reason:
                    status = "explained"
                    notes.add(f"{corner} {port} {figure}: {reason}")
                else:
                    status = "fail"
                    failures.append(f"{corner}: {port} {figure} differs by {difference:+.1f} ps "
                                    f"(view {view_values[figure]:.4f} ns, flat {flat_values[figure]:.4f} ns), "
                                    f"over {limit_ps:g} ps and not explained")
            port_rows.append([corner, port, group, clock, figure, f"{view_values[figure]:.4f}",
                              f"{flat_values[figure]:.4f}", f"{difference:.1f}", status])
            entry = groups.setdefault((group, clock, figure), {"view": [], "flat": [], "ports": []})
            entry["view"].append(view_values[figure])
            entry["flat"].append(flat_values[figure])
            entry["ports"].append((abs(difference), difference, port, status))

    group_rows = []
    for group in GROUPS:
        directions = {flat[port]["direction"] for port in flat if not flat[port]["held"] and group_of(port) == group}
        if not directions:
            failures.append(f"{corner}: port group {group} is missing")
            continue
        clocks = sorted({clock for key_group, clock, _ in groups if key_group == group})
        for figure, label, _ in FIGURES:
            if ("input" if figure in INPUT_FIGURES else "output") in directions \
                    and not any((group, clock, figure) in groups for clock in clocks):
                failures.append(f"{corner}: port group {group} has no {label} figure")
        for clock in clocks:
            for figure, label, worst in FIGURES:
                entry = groups.get((group, clock, figure))
                if not entry:
                    continue
                view_value = worst(entry["view"])
                flat_value = worst(entry["flat"])
                _, port_difference, port, _ = max(entry["ports"])
                statuses = {status for *_, status in entry["ports"]}
                status = "fail" if "fail" in statuses else "explained" if "explained" in statuses else "ok"
                group_rows.append([corner, group, clock, label, f"{view_value:.4f}", f"{flat_value:.4f}",
                                   f"{1000.0 * (view_value - flat_value):.1f}", port, f"{port_difference:.1f}", status])
    return group_rows, port_rows


def read_clocks(mode, corner, timing, failures):
    path = timing / f"clocks{mode_suffix(mode)}_{corner}.csv"
    if not path.is_file():
        failures.append(f"{path} is missing")
        return []
    with path.open() as file:
        rows = [[corner] + [row[key] for key in ("clock", "registers", "min_ns", "mean_ns", "max_ns")]
                for row in csv.DictReader(file)]
    if {row[1] for row in rows} != {"clk", "reg_clk"}:
        failures.append(f"{path}: clk and reg_clk expected, found {sorted(row[1] for row in rows)}")
    return rows


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    return "\n".join(lines)


def read_library_name(path, failures):
    with path.open() as file:
        for line in file:
            match = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                return match.group(1)
    failures.append(f"{path} names no library")
    return None


def read_cell_names(path):
    with path.open() as file:
        return re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", file.read(), flags=re.M)


def compare_mode(mode, args, run):
    suffix = mode_suffix(mode)
    timing = args.handoff / "timing"
    failures = []
    notes = set()
    group_rows, port_rows, clock_rows = [], [], []
    for corner in args.corners:
        name = f"{args.top}{suffix}_{corner}"
        view = args.handoff / f"{name}.lib"
        if not view.is_file():
            failures.append(f"{view} is missing")
        else:
            library = read_library_name(view, failures)
            if library and library != name:
                failures.append(f"{view} holds library {library}, not {name}")
            cells = read_cell_names(view)
            if cells != [args.cell]:
                failures.append(f"{view} holds cells {', '.join(cells) or 'none'}, not {args.cell} alone")
        groups, ports = compare_corner(mode, corner, timing, args.limit_ps, failures, notes)
        group_rows += groups
        port_rows += ports
        clock_rows += read_clocks(mode, corner, timing, failures)

    group_header = ["corner", "group", "clock", "figure", "view_ns", "flat_ns", "difference_ps",
                    "worst_port", "port_difference_ps", "status"]
    port_header = ["corner", "port", "group", "clock", "figure", "view_ns", "flat_ns", "difference_ps", "status"]
    clock_header = ["corner", "clock", "registers", "min_ns", "mean_ns", "max_ns"]
    timing.mkdir(parents=True, exist_ok=True)
    with (timing / f"views{suffix}.csv").open("w", newline="") as file:
        csv.writer(file).writerows([group_header] + group_rows)
    with (timing / f"ports{suffix}.csv").open("w", newline="") as file:
        csv.writer(file).writerows([port_header] + port_rows)
    with (timing / f"clocks{suffix}.csv").open("w", newline="") as file:
        csv.writer(file).writerows([clock_header] + clock_rows)

    title = "timing views" if mode == "func" else f"timing views of the {mode} mode"
    report = [
        f"{title} against flat timing, run {run}, {args.handoff}",
        f"limit {args.limit_ps:g} ps on every port",
        "times in ns from the clock edge at the clock port, without uncertainty",
        "",
        table(group_rows, group_header) if group_rows else "no figures",
        "",
        "clock arrival at the port registers, flat timing",
        table(clock_rows, clock_header) if clock_rows else "no clock figures",
    ]
    if notes:
        report += ["", "ports with no compared figure, and explained differences"] + sorted(notes)
    if failures:
        report += ["", f"{len(failures)} failures"] + failures
    text = "\n".join(report) + "\n"
    (timing / f"views{suffix}.rpt").write_text(text)
    print(text, end="")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder, with the views and timing/")
    parser.add_argument("--top", required=True, help="name of the views' files and libraries")
    parser.add_argument("--cell", required=True, help="cell that every view holds, the RTL top")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func"], help="modes whose views are compared")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest difference that needs no explanation")
    args = parser.parse_args()

    run = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    run = run or "of a source outside git"
    failed = []
    for index, mode in enumerate(dict.fromkeys(args.modes)):
        if index:
            print()
        if compare_mode(mode, args, run):
            failed.append(mode)
    if failed:
        print(f"\nviews of {' and '.join(failed)} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
