"""Cells and cell area of synthesized netlists by module, side by side."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import read_lef_sizes, read_netlist
from check_power import owners


def count(path, sizes):
    instances, assigns = read_netlist(path)
    owner = owners(instances, assigns)
    cells = {}
    for name, (master, _) in instances.items():
        if master not in sizes:
            raise SystemExit(f"cell_counts: {master} of {name} has no size in the LEF files")
        module = owner[name]
        number, area = cells.get(module, (0, 0.0))
        width, height = sizes[master]
        cells[module] = (number + 1, area + width * height)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=FILE")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    columns = []
    for entry in arguments.netlist:
        label, _, path = entry.partition("=")
        if not label or not path:
            raise SystemExit(f"cell_counts: expected LABEL=FILE, got '{entry}'")
        columns.append((label, count(path, sizes)))

    modules = sorted({module for _, cells in columns for module in cells},
                     key=lambda module: -columns[-1][1].get(module, (0, 0.0))[0])
    header = f"{'module':<22}" + "".join(f"{label + ' cells':>22}{label + ' um2':>22}" for label, _ in columns)
    if len(columns) == 2:
        header += f"{'added cells':>13}"
    print(header)
    for module in modules + ["total"]:
        line = f"{module:<22}"
        figures = []
        for _, cells in columns:
            if module == "total":
                number = sum(value[0] for value in cells.values())
                area = sum(value[1] for value in cells.values())
            else:
                number, area = cells.get(module, (0, 0.0))
            figures.append(number)
            line += f"{number:22d}{area:22.1f}"
        if len(columns) == 2:
            line += f"{figures[1] - figures[0]:+13d}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
