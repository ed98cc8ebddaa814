#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

ORDER_HEADER = "edge,order,pin,direction,layer,x_um,y_um"
PIN_HEADER = ["pin", "direction", "use", "shapes", "antenna", "other"]


def lef_pins(path):
    with open(path) as file:
        text = file.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    if not pins:
        raise SystemExit(f"compare_pins: no PIN in {path}")
    return pins


# A pin's statements as the comparison sees them: shapes as layer and rectangle in um, sorted, and
# numbers read as numbers, so that 0 and 0.000 are equal. Any statement not named here is kept whole.
def pin_record(name, lines):
    record = {"pin": name, "direction": "", "use": "", "shapes": [], "antenna": [], "other": []}
    layer = ""
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "DIRECTION":
            record["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            record["use"] = " ".join(words[1:])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            corners = [f"{float(value):.3f}" for value in words[1:5]]
            record["shapes"].append(" ".join([layer] + corners))
        elif words[0].startswith("ANTENNA"):
            values = [f"{float(word):.6f}" if re.fullmatch(r"-?[0-9.]+", word) else word for word in words[1:]]
            record["antenna"].append(" ".join([words[0]] + values))
        elif words[0] in ("PORT", "END"):
            continue
        else:
            record["other"].append(" ".join(words))
    for key in ("shapes", "antenna", "other"):
        record[key] = "; ".join(sorted(record[key]))
    return record


def lef_records(path):
    return {name: pin_record(name, lines) for name, lines in lef_pins(path).items()}


def reference_records(path):
    rows = reference_rows(path, ",".join(PIN_HEADER))
    records = {}
    for row in csv.DictReader(rows):
        if None in row or any(value is None for value in row.values()):
            raise SystemExit(f"compare_pins: {path}: row of {row.get('pin')} does not fit the header")
        records[row["pin"]] = row
    if not records:
        raise SystemExit(f"compare_pins: {path} holds no pin")
    return records


def reference_rows(path, header):
    if not Path(path).is_file():
        raise SystemExit(f"compare_pins: {path} is missing")
    rows = [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    if not rows or rows[0] != header or len(rows) < 2:
        raise SystemExit(f"compare_pins: {path} is not a reference table with the header {header}")
    return rows


def pin_rows(path):
    with open(path) as file:
        rows = [line.rstrip("\n") for line in file if not line.startswith("#")]
    if not rows or rows[0] != ORDER_HEADER or len(rows) < 2:
        raise SystemExit(f"compare_pins: {path} is not a pin-order table")
    return rows[1:]


def diffusion_area(text):
    areas = [float(entry.split()[1]) for entry in filter(None, text.split("; ")) if entry.startswith("ANTENNADIFFAREA ")]
    return max(areas, default=0.0)


# With antenna figures reported, a pin's antenna statements may differ, since they follow the wires inside
# the block, but a pin must keep at least its diffusion area.
def compare_records(before, after, names, faults, antenna_report=False):
    differ = 0
    moved = 0
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"pin {name} only in {names[0]}")
        elif name not in before:
            faults.append(f"pin {name} only in {names[1]}")
        else:
            fields = [key for key in PIN_HEADER[1:] if before[name][key] != after[name][key]]
            if antenna_report and "antenna" in fields:
                fields.remove("antenna")
                moved += 1
                if diffusion_area(after[name]["antenna"]) < diffusion_area(before[name]["antenna"]):
                    faults.append(f"pin {name} diffusion area {diffusion_area(after[name]['antenna']):g} um2 "
                                  f"against {diffusion_area(before[name]['antenna']):g} um2")
            if fields:
                differ += 1
            for key in fields:
                old, new = (set(filter(None, record[name][key].split("; "))) for record in (before, after))
                faults.append(f"pin {name} {key}: {'; '.join(sorted(old - new)) or 'none'} / "
                              f"{'; '.join(sorted(new - old)) or 'none'}")
    print(f"LEF pins: {len(before)} in {names[0]}, {len(after)} in {names[1]}, "
          f"{len(set(before) & set(after)) - differ} equal")
    if antenna_report:
        print(f"antenna figures: {moved} pins differ, each keeping at least its diffusion area")


def compare_order(before, after, names, faults):
    changed = [f"{old} / {new}" for old, new in zip(before, after) if old != new]
    if len(before) != len(after):
        faults.append(f"pin order: {len(before)} rows against {len(after)}")
    faults.extend(f"pin order: {row}" for row in changed)
    print(f"pin order: {len(before)} rows in {names[0]}, {len(after)} in {names[1]}, {len(changed)} differ")


# a placed DEF's signal pins along the south and west edges, in order of position
def def_order(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise SystemExit(f"compare_pins: {path} has no units or PINS section")
    scale = float(units.group(1))
    edges = {"south": [], "west": []}
    for match in re.finditer(r"^\s*- (\S+) \+ NET .*?;\s*$", section.group(1), re.M | re.S):
        name = match.group(1).replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", match.group(0)):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(0))
        if not place:
            raise SystemExit(f"compare_pins: pin {name} of {path} is not placed")
        x, y = (int(value) / scale for value in place.groups())
        if y < 1.0:
            edges["south"].append((x, name))
        elif x < 1.0:
            edges["west"].append((y, name))
        else:
            raise SystemExit(f"compare_pins: pin {name} of {path} lies on neither the south nor the west edge")
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# the order of pin names along each edge alone, since positions follow the outline; a derivative's extra
# pin is expected right after the reference pin that it names
def compare_edge_order(reference, path, inserts=()):
    rows = reference_rows(Path(reference) / "pin_order.csv", ORDER_HEADER)[1:]
    before = {}
    for row in rows:
        edge, order, name = row.split(",")[:3]
        before.setdefault(edge, []).append((int(order), name))
    ordered = {edge: [name for _, name in sorted(pins)] for edge, pins in before.items()}
    for insert in inserts:
        added, _, neighbour = insert.partition("=")
        edges = [edge for edge, names in ordered.items() if neighbour in names]
        if not added or len(edges) != 1:
            raise SystemExit(f"compare_pins: --insert {insert}: {neighbour} is not a pin of the reference")
        names = ordered[edges[0]]
        names.insert(names.index(neighbour) + 1, added)
        print(f"{edges[0]} edge: {added} expected after {neighbour}")
    after = def_order(path)
    faults = []
    for edge in sorted(set(ordered) | set(after)):
        old = ordered.get(edge, [])
        new = after.get(edge, [])
        changed = sum(1 for first, second in zip(old, new) if first != second)
        print(f"{edge} edge: {len(old)} pins in the reference, {len(new)} in {path}, {changed} out of order")
        if len(old) != len(new) or changed:
            faults.append(f"{edge} edge order differs")
    for fault in faults:
        print(f"FAIL {fault}")
    print("PIN ORDER EQUAL" if not faults else f"PIN ORDER DIFFERS: {len(faults)} faults")
    return 1 if faults else 0


def write_reference(args):
    folder = Path(args.write_reference)
    folder.mkdir(parents=True, exist_ok=True)
    lef, order = args.lef[0], args.order[0]
    records = lef_records(lef)
    rows = pin_rows(order)
    digest = {path: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12] for path in (lef, order)}
    with open(folder / "lef_pins.csv", "w", newline="") as file:
        file.write(f"# {args.note}; from {lef} sha256 {digest[lef]}\n")
        writer = csv.DictWriter(file, PIN_HEADER, lineterminator="\n")
        writer.writeheader()
        writer.writerows(records[name] for name in sorted(records))
    with open(folder / "pin_order.csv", "w") as file:
        file.write(f"# {args.note}; from {order} sha256 {digest[order]}\n")
        file.write("\n".join([ORDER_HEADER] + rows) + "\n")
    print(f"wrote {folder}/lef_pins.csv ({len(records)} pins) and {folder}/pin_order.csv ({len(rows)} rows)")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="pins of two abstracts and their pin order, which must be equal; the earlier abstract can be "
                    "a committed reference")
    parser.add_argument("--lef", nargs="+", metavar="LEF", help="BEFORE AFTER, or AFTER with --reference")
    parser.add_argument("--order", nargs="+", metavar="CSV", help="BEFORE AFTER, or AFTER with --reference")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="compare only the order of names along each edge of a placed DEF with --reference")
    parser.add_argument("--reference", help="folder with the reference's lef_pins.csv and pin_order.csv")
    parser.add_argument("--insert", action="append", default=[], metavar="PIN=AFTER",
                        help="with --def, a pin that the reference lacks, expected right after AFTER")
    parser.add_argument("--write-reference", metavar="FOLDER", help="write the reference of one LEF and pin order")
    parser.add_argument("--note", help="first line of each written file, which says how it was made")
    parser.add_argument("--antenna-report", action="store_true",
                        help="report the pins' antenna figures instead of requiring them equal")
    args = parser.parse_args()
    if args.def_file:
        if not args.reference or args.lef or args.order or args.write_reference:
            parser.error("--def takes --reference alone")
        return compare_edge_order(args.reference, args.def_file, args.insert)
    if args.insert:
        parser.error("--insert goes with --def")
    if not args.lef or not args.order:
        parser.error("give --lef and --order")
    single = bool(args.reference or args.write_reference)
    if len(args.lef) != (1 if single else 2) or len(args.order) != len(args.lef):
        parser.error("give --lef and --order two files each, or one each with --reference or --write-reference")
    if args.write_reference:
        if not args.note:
            parser.error("--write-reference needs --note")
        return write_reference(args)

    faults = []
    if args.reference:
        folder = Path(args.reference)
        names = (str(folder), args.lef[0])
        compare_records(reference_records(folder / "lef_pins.csv"), lef_records(args.lef[0]), names, faults,
                        args.antenna_report)
        before = reference_rows(folder / "pin_order.csv", ORDER_HEADER)[1:]
        compare_order(before, pin_rows(args.order[0]), (str(folder), args.order[0]), faults)
    else:
        compare_records(lef_records(args.lef[0]), lef_records(args.lef[1]), args.lef, faults, args.antenna_report)
        compare_order(pin_rows(args.order[0]), pin_rows(args.order[1]), args.order, faults)

    for fault in faults:
        print(f"FAIL {fault}")
    print("PINS EQUAL" if not faults else f"PINS DIFFER: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
