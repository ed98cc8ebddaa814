#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def read_json(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"group_power: {error}")
    return json.loads(re.sub(r'\\(?=[^"\\/bfnrtu])', "", text))


# cells of the flat netlist with the net on each pin
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"group_power: {error}")
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[name] = (match.group(1), {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    if not cells:
        raise SystemExit(f"group_power: no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="power of a group of flops, the cells that drive their data "
                                                 "inputs and the clock cells that only they load, from the power "
                                                 "reports' instance figures")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="regular expression of the group's flop names")
    parser.add_argument("--report", action="append", required=True, metavar="RUN=REPORT")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)
    pattern = re.compile(args.flops)
    flops = {name for name, (master, _) in cells.items() if FLOP.match(master) and pattern.search(name)}
    if not flops:
        raise SystemExit(f"group_power: no flop matches {args.flops}")
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK"):
                drivers[net] = name
    data = {drivers[cells[flop][1][pin]] for flop in flops for pin in ("D",) if cells[flop][1].get(pin) in drivers}
    data -= flops
    print(f"group: {len(flops)} flops, {len(data)} cells driving their data inputs")
    print(f"{'run':12s} {'flops mW':>10s} {'data mW':>10s} {'total mW':>10s} {'cells mW':>10s} {'share':>7s}")
    for entry in args.report:
        run, _, path = entry.partition("=")
        instances = read_json(path + ".instances.json")
        groups = read_json(path + ".groups.json")
        power = {item["name"]: item["total"] for item in instances}
        missing = [name for name in flops if name not in power]
        if missing:
            raise SystemExit(f"group_power: {path} has no figure for {missing[0]} and {len(missing) - 1} more")
        flop_power = sum(power[name] for name in flops)
        data_power = sum(power.get(name, 0.0) for name in data)
        total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        share = (flop_power + data_power) / total
        print(f"{run:12s} {flop_power * 1e3:10.4f} {data_power * 1e3:10.4f} {(flop_power + data_power) * 1e3:10.4f} "
              f"{total * 1e3:10.3f} {100 * share:6.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
