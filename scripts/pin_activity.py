#!/usr/bin/env python3
"""Turn the simulator's net activity into pin activity that the power analysis reads."""

import argparse
import re
import sys

from check_floorplan import read_netlist

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG (\d+)\))?\)$")
SCOPE = re.compile(r"^\(INSTANCE (\S+)$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]/() ])", r"\\\1", name)


def bits(pin, net):
    if not net.startswith("{"):
        return [(pin, net)]
    parts = [part.strip() for part in net.strip("{}").split(",")]
    return [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]


def read_activity(path, scope):
    header = []
    nets = {}
    stack = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line == "(SAIFILE":
                stack.append("SAIFILE")
                continue
            if line.startswith(("(SAIFVERSION", "(DIRECTION", "(DESIGN", "(DATE", "(VENDOR", "(PROGRAM_NAME",
                                "(VERSION", "(DIVIDER", "(TIMESCALE", "(DURATION")) and line.endswith(")"):
                header.append(line)
                continue
            match = SCOPE.match(line)
            if match:
                stack.append(unescape(match.group(1)))
                continue
            if line == "(NET":
                stack.append("NET")
                continue
            if line == ")" and stack:
                stack.pop()
                continue
            match = ENTRY.match(line)
            if not match or not stack or stack[-1] != "NET":
                raise SystemExit(f"pin_activity: {path}:{number}: unparsed line: {line[:80]}")
            if stack[1:-1] == scope:
                nets[unescape(match.group(1))] = match.group(2, 3, 4, 5)
    if stack:
        raise SystemExit(f"pin_activity: {path} ends inside {stack[-1]}")
    if not nets:
        raise SystemExit(f"pin_activity: {path} has no nets under {'/'.join(scope)}")
    return header, nets


def check_window(path, header, start, end):
    fields = dict(line.strip("()").partition(" ")[::2] for line in header)
    timescale = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", fields.get("TIMESCALE", ""))
    duration = fields.get("DURATION", "")
    if not timescale or not duration.isdigit():
        raise SystemExit(f"pin_activity: {path} lacks a TIMESCALE or DURATION")
    tick = int(timescale.group(1)) * UNITS[timescale.group(2)]
    if end <= start or abs(int(duration) * tick - (end - start)) > tick:
        raise SystemExit(f"pin_activity: {path} covers {int(duration) * tick:g} ns, the window "
                         f"{start:g} to {end:g} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as pregel_tad_tb/dut")
    parser.add_argument("--output", required=True)
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="window that the activity must cover exactly")
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    header, nets = read_activity(arguments.activity, scope)
    if arguments.window_ns:
        check_window(arguments.activity, header, *arguments.window_ns)
    instances, assigns = read_netlist(arguments.netlist)

    def resolve(net):
        seen = set()
        while net not in nets and net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    # the power analysis annotates pins only, so each net's figures are copied onto every pin that it reaches
    pins = 0
    missing = 0
    cells = []
    for name, (master, connections) in sorted(instances.items()):
        entries = []
        for pin, net in [bit for item in sorted(connections.items()) for bit in bits(*item)]:
            if not net or "'" in net:
                continue
            figures = nets.get(resolve(net))
            pins += 1
            if figures is None:
                missing += 1
                continue
            entries.append(f"({escape(pin)} (T0 {figures[0]}) (T1 {figures[1]}) (TX {figures[2]}) (TC {figures[3]}))")
        if entries:
            cells.append(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    with open(arguments.output, "w") as output:
        output.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for level in scope:
            output.write(f"(INSTANCE {escape(level)}\n")
        output.write("(NET\n")
        for net, figures in nets.items():
            output.write(f"({escape(net)} (T0 {figures[0]}) (T1 {figures[1]}) (TX {figures[2]}) (TC {figures[3]}))\n")
        output.write(")\n")
        output.write("\n".join(cells) + "\n")
        output.write(")\n" * (len(scope) + 1))

    print(f"pin_activity: {len(nets)} nets onto {pins - missing} of {pins} cell pins")
    if missing > pins * 0.05:
        print(f"pin_activity: {missing} cell pins have no activity")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
