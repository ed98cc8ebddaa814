#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise SystemExit(f"sram_liberty: {error}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:[eE]-?\d+)?", text)]


# every bit of the read data bus shares one timing group from A_CLK
def access_range(text, path):
    found = re.search(r"pin\s*\(\s*A_DOUT\[\d+:0\]\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\(|\Z)", text, re.S | re.M)
    if not found:
        raise SystemExit(f"sram_liberty: {path} has no A_DOUT bus pin")
    values = []
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", found.group(1), re.S)
        if not table:
            raise SystemExit(f"sram_liberty: {path} has no {kind} table for A_DOUT")
        values += numbers(table.group(1))
    return min(values), max(values)


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise SystemExit("sram_liberty: unbalanced braces")


# the setup and hold tables of the inputs, in the order of the file
def constraint_tables(text):
    tables = []
    for header in re.finditer(r"^\s*pin\s*\(\s*(A_\w+)(?:\[[\d:]+\])?\s*\)\s*\{", text, re.M):
        body = block(text, header.start())
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = block(body, timing.start())
            kind = re.search(r"timing_type\s*:\s*(setup_rising|hold_rising)\s*;", group)
            if kind:
                values = numbers(" ".join(re.findall(r"values\s*\((.*?)\)\s*;", group, re.S)))
                tables.append((header.group(1), kind.group(1), values))
    return tables


def main():
    parser = argparse.ArgumentParser(description="clock to read data of SRAM macros over their Liberty tables, "
                                                 "and their input setup and hold tables against other macros'")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro", action="append", required=True, metavar="NAME[=REFERENCE]",
                        help="a macro, with the macro whose input tables it is compared with")
    args = parser.parse_args()
    print("macro,corner,clock_to_dout_min_ns,clock_to_dout_max_ns,input_tables,largest_input_difference_ns,reference")
    for entry in args.macro:
        name, _, reference = entry.partition("=")
        for corner, suffix in CORNERS.items():
            path = f"{args.lib_dir}/{name}_{suffix}.lib"
            text = read(path)
            low, high = access_range(text, path)
            tables = constraint_tables(text)
            if not tables:
                raise SystemExit(f"sram_liberty: {path} has no setup or hold table")
            difference = ""
            if reference:
                other_path = f"{args.lib_dir}/{reference}_{suffix}.lib"
                others = constraint_tables(read(other_path))
                shapes = [(pin, kind, len(values)) for pin, kind, values in tables]
                if shapes != [(pin, kind, len(values)) for pin, kind, values in others]:
                    raise SystemExit(f"sram_liberty: {path} and {other_path} have different input tables")
                difference = f"{max(abs(a - b) for (_, _, mine), (_, _, theirs) in zip(tables, others) for a, b in zip(mine, theirs)):.4f}"
            print(f"{name},{corner},{low:.4f},{high:.4f},{len(tables)},{difference},{reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
