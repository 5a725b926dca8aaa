#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

# CLASSES
# Clock tree cells are named by the tree builder and the clock tree script, or are clock gates. Registers are
# the scan flops. Fill, tap and antenna cells draw nothing and are left out.
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|memory_clock_|clock_top_|clock_delay_|clock_trim_|clock_ungated_|.*_clkbuf$)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
REGISTER = re.compile(r"^sg13g2_s?dfr")
MACRO = re.compile(r"^RM_IHPSG13_")
EMPTY = re.compile(r"^sg13g2_(fill|decap|antennanp|tiehi|tielo)")

CLASSES = ["clock tree", "registers", "logic", "macros"]


def classify(instance, cell):
    if MACRO.match(cell):
        return "macros"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.match(instance):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


# The memory test is a unit of its own, although its slices sit inside the SRAM wrappers of other units.
MEMORY_TEST = re.compile(r"^u_memory_test_(control|sequencer)\.|\.u_test\.")


def unit_of(instance):
    if MEMORY_TEST.search(instance):
        return "memory test"
    head = instance.split(".", 1)[0]
    return head if head.startswith("u_") and "." in instance else "other"


def read(path):
    table = defaultdict(float)
    total = 0.0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power_table: {path} has no columns {sorted(needed)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_table: {path}: unreadable power on the line of {row.get('instance')}")
            if EMPTY.match(row["cell"]):
                continue
            kind = classify(row["instance"], row["cell"])
            table[(unit_of(row["instance"]), kind)] += watts
            table[("all", kind)] += watts
            total += watts
    if total <= 0.0:
        sys.exit(f"power_table: {path} holds no power")
    return table, total


def main():
    parser = argparse.ArgumentParser(description="Power of two layouts by unit and by class of cell.")
    parser.add_argument("--before", required=True, help="instances.tsv of the first run")
    parser.add_argument("--after", required=True, help="instances.tsv of the second run")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before, before_total = read(args.before)
    after, after_total = read(args.after)

    # BY CLASS
    width = 14
    print(f"{'class':<{width}} {args.names[0]:>12} {args.names[1]:>12}   (mW)")
    for kind in CLASSES:
        print(f"{kind:<{width}} {1e3 * before[('all', kind)]:12.2f} {1e3 * after[('all', kind)]:12.2f}")
    print(f"{'total':<{width}} {1e3 * before_total:12.2f} {1e3 * after_total:12.2f}")
    print()

    # BY UNIT
    units = sorted({unit for unit, _ in list(before) + list(after) if unit != "all"})
    short = {"clock tree": "clock", "registers": "regs", "logic": "logic", "macros": "macros"}
    header = "".join(f"{short[kind]:>16}" for kind in CLASSES) + f"{'total':>16}"
    print(f"{'unit':<18}{header}")
    for unit in units:
        cells = ""
        for kind in CLASSES:
            cells += f"{1e3 * before[(unit, kind)]:8.2f}{1e3 * after[(unit, kind)]:8.2f}"
        totals = [sum(table[(unit, kind)] for kind in CLASSES) for table in (before, after)]
        cells += f"{1e3 * totals[0]:8.2f}{1e3 * totals[1]:8.2f}"
        print(f"{unit:<18}{cells}")

if __name__ == "__main__":
    main()
