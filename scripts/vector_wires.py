#!/usr/bin/env python3
"""Routed length of the nets on the history-valid flops' data inputs and outputs, from the final DEF."""

import argparse
import re
import sys

from read_wires import read_def

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--flops", required=True, help="regular expression of the group's flop names")
    parser.add_argument("--count", type=int, required=True, help="flops that the group must have")
    args = parser.parse_args()

    units, masters, nets, by_pin = read_def(args.def_file)
    pattern = re.compile(args.flops)
    flops = [name for name, master in masters.items() if FLOP.match(master) and pattern.search(unescape(name))]
    if len(flops) != args.count:
        raise SystemExit(f"vector_wires: {len(flops)} flops match {args.flops}, not {args.count}")
    print(f"{len(flops)} flops of {args.flops} in {args.def_file}")
    print(f"{'pin':4s} {'nets':>6s} {'unrouted':>9s} {'mean_um':>9s} {'longest_um':>11s} {'total_mm':>9s}  longest net")
    for pin in ("D", "Q"):
        lengths = {}
        for flop in flops:
            net = by_pin.get((flop, pin))
            if net is None:
                raise SystemExit(f"vector_wires: {unescape(flop)} pin {pin} is on no net")
            lengths[net] = nets[net]["length"] / units
        unrouted = sum(1 for length in lengths.values() if length == 0)
        longest = max(lengths, key=lengths.get)
        mean = sum(lengths.values()) / len(lengths)
        print(f"{pin:4s} {len(lengths):6d} {unrouted:9d} {mean:9.1f} {lengths[longest]:11.1f} "
              f"{sum(lengths.values()) / 1000:9.2f}  {unescape(longest)}")
        if unrouted:
            raise SystemExit(f"vector_wires: {unrouted} nets on the flops' {pin} pins have no routed wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
