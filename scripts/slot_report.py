#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef, spare_cluster

COLUMNS = ("instance", "kind", "unit", "component", "bit", "x_um", "y_um")


# SLOT TABLE

def read_slots(path):
    slots, problems = {}, []
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        return slots, [f"slot table unreadable: {error}"]
    if not rows or tuple(rows[0]) != COLUMNS:
        return slots, [f"slot table header is not {' '.join(COLUMNS)}"]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            problems.append(f"line {number} has {len(row)} fields")
            continue
        entry = dict(zip(COLUMNS, row))
        try:
            entry["at"] = (float(entry["x_um"]), float(entry["y_um"]))
        except ValueError:
            problems.append(f"line {number} has no slot position")
            continue
        if entry["instance"] in slots:
            problems.append(f"line {number} repeats {entry['instance']}")
            continue
        slots[entry["instance"]] = entry
    if not slots:
        problems.append("slot table holds no register")
    return slots, problems


# REGISTER CELLS
# A register is a standard cell whose Liberty model holds a flip-flop or latch and which has a D pin. Scan flops
# keep their flip-flop inside the test cell group, and clock gates have no D pin.

def liberty_cells(paths):
    cells = {}
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        stack, cell = [], None
        for match in group.finditer(text):
            if match.group(0) == "}":
                if stack and stack.pop() == "cell":
                    cell = None
                continue
            kind, name = match.group(1), match.group(2).strip()
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"sequential": False, "pins": set()})
            elif cell is not None and kind in ("ff", "latch"):
                cell["sequential"] = True
            elif cell is not None and kind == "pin":
                cell["pins"].add(name)
        if stack:
            raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells


def register_masters(layout, lef_macros, lib_cells):
    masters = {component["master"] for component in layout["components"].values()}
    registers, unknown = set(), []
    for master in sorted(masters):
        macro, cell = lef_macros.get(master), lib_cells.get(master)
        if macro is None and cell is None:
            unknown.append(master)
        elif cell is None:
            if "D" in macro["pins"]:
                unknown.append(master)
        elif cell["sequential"] and "D" in cell["pins"] and (macro is None or macro["class"].startswith("CORE")):
            registers.add(master)
    return registers, unknown


def first_name(name):
    return re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]


def unit_of(name, units):
    return first_name(name) if first_name(name) in units else None


# DISTANCES
# A slot is the lower-left corner that the bit-slice script gave the register, which is also what the DEF places.
# A resized register keeps that corner, so the distance is measured between corners.

def measure(slots, layout):
    dbu = layout["dbu"]
    components = layout["components"]
    placed, missing = [], []
    for name, slot in slots.items():
        component = components.get(name)
        if component is None or component["at"] is None:
            missing.append(name)
            continue
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        distance = math.hypot(x - slot["at"][0], y - slot["at"][1])
        placed.append((distance, name, slot, (x, y), component))
    placed.sort(key=lambda item: (-item[0], item[1]))
    return placed, missing


# Names that differ from the table only in their escapes, to tell a renaming flow from a lost register
def near_names(missing, layout):
    plain = defaultdict(list)
    for name in layout["components"]:
        plain[name.replace("\\", "")].append(name)
    return {name: plain[name.replace("\\", "")] for name in missing if plain.get(name.replace("\\", ""))}


# REPORT

def report_lines(args, slots, layout, placed, missing, registers, unslotted, spares):
    limit = args.limit
    lines = [f"slot table  {args.slots}", f"layout      {args.definition}", f"limit       {limit:.3f} um", ""]
    masters = Counter(layout["components"][name]["master"] for name in registers)
    lines.append(f"register cells        {', '.join(f'{m} {n}' for m, n in sorted(masters.items()))}")
    lines.append(f"spare flops           {len(spares)}, outside the units and never slotted")
    kinds = Counter(slot["kind"] for slot in slots.values())
    lines.append(f"slots by kind         {', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))}")
    over = [item for item in placed if item[0] > limit]
    lines.append(f"over {limit:g} um            {len(over)}")
    statuses = Counter(item[4]["status"] for item in placed)
    lines.append(f"placement status      {', '.join(f'{s} {n}' for s, n in sorted(statuses.items()))}")

    distances = defaultdict(list)
    for distance, name, slot, _, _ in placed:
        distances[first_name(name)].append(distance)
    counts = Counter(unit_of(name, args.units) for name in registers)
    missing_counts = Counter(unit_of(name, args.units) for name in unslotted)
    lines += ["", f"{'unit':<16} {'registers':>9} {'in slots':>9} {'no slot':>8} {'worst um':>9} {'mean um':>8}"]
    for unit in args.units + sorted(set(distances) - set(args.units)):
        found = distances.get(unit, [])
        worst = f"{max(found):.3f}" if found else "-"
        mean = f"{sum(found) / len(found):.3f}" if found else "-"
        total = str(counts[unit]) if unit in args.units else "-"
        without = str(missing_counts[unit]) if unit in args.units else "-"
        lines.append(f"{unit:<16} {total:>9} {len(found):>9} {without:>8} {worst:>9} {mean:>8}")

    lines += ["", f"worst distances ({min(args.worst, len(placed))} of {len(placed)})"]
    for distance, name, slot, _, component in placed[:args.worst]:
        lines.append(f"  {distance:8.3f} um  {slot['kind']:<8} {component['master']:<18} {name}")

    if unslotted:
        lines += ["", f"registers without a slot ({min(args.listed, len(unslotted))} of {len(unslotted)})"]
        lines += [f"  {name}" for name in sorted(unslotted)[:args.listed]]
    if missing:
        lines += ["", f"slotted registers not in the layout ({min(args.listed, len(missing))} of {len(missing)})"]
        near = near_names(missing, layout)
        for name in sorted(missing)[:args.listed]:
            hint = f"  (the layout has {' '.join(near[name])})" if name in near else ""
            lines.append(f"  {name}{hint}")

    return lines, over


def stop(args, failure):
    text = f"FAIL {failure}\nslot report: FAIL\n"
    with open(args.out, "w") as report:
        report.write(text)
    print(text, end="")
    return 1


def main():
    parser = argparse.ArgumentParser(
        description="Every register of the bit-slice units must have a slot and lie within the limit of it.")
    parser.add_argument("--slots", required=True, help="slot table of the bit-slice script")
    parser.add_argument("--def", dest="definition", required=True, help="routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance in um")
    parser.add_argument("--units", nargs="+", required=True, help="instances whose registers all need a slot")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty")
    parser.add_argument("--worst", type=int, default=5, help="registers listed by distance")
    parser.add_argument("--listed", type=int, default=10, help="names listed of each kind of miss")
    args = parser.parse_args()

    slots, problems = read_slots(args.slots)
    try:
        layout = read_def(args.definition)
        lef_macros = read_lef(args.lef)
        lib_cells = liberty_cells(args.liberty)
    except (OSError, ValueError) as error:
        return stop(args, f"input unreadable: {error}")
    if "dbu" not in layout or not layout["components"]:
        return stop(args, f"{args.definition} has no units or components")

    masters, unknown = register_masters(layout, lef_macros, lib_cells)
    problems += [f"cell {master} is in no Liberty, so it can't be told from a register" for master in unknown]
    if not masters:
        problems.append("no cell of the layout is a register by its Liberty")
    registers = [name for name, component in layout["components"].items()
                 if component["master"] in masters and unit_of(name, args.units)]
    unslotted = [name for name in registers if name not in slots]
    spares = [name for name, component in layout["components"].items()
              if component["master"] in masters and spare_cluster(name)]
    slotted_spares = sorted(name for name in slots if spare_cluster(name))
    problems += [f"spare flop {name} has a slot" for name in slotted_spares]
    for unit in args.units:
        if not any(unit_of(name, args.units) == unit for name in registers):
            problems.append(f"unit {unit} has no register in the layout")

    placed, missing = measure(slots, layout)
    lines, over = report_lines(args, slots, layout, placed, missing, registers, unslotted, spares)

    # The verdict closes the written report too, so that a copy of it carries its result.
    failures = problems + [f"registers over {args.limit:g} um: {len(over)}"] * bool(over) + \
        [f"slotted registers not found in the layout: {len(missing)}"] * bool(missing) + \
        [f"registers of {', '.join(args.units)} without a slot: {len(unslotted)}"] * bool(unslotted)
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"slot report: {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
