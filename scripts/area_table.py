#!/usr/bin/env python3
"""Area of each unit of a flat netlist, split into registers, clock gates and logic."""

import argparse
import collections
import re
import sys


# LIBRARY

def read_lef(paths):
    cells = {}
    site = None
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and not line.rstrip().endswith(";"):
                name = None
                site = words[1]
            elif words[0] == "SIZE" and name is None and site:
                SITE_HEIGHTS[site] = float(words[3])
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"area": 0.0, "inputs": set(), "outputs": set(), "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_core(path, cells):
    dbu, rows = None, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = float(words[3])
        elif words[:1] == ["ROW"]:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step, words[2]))
        elif words[:1] == ["COMPONENTS"]:
            break
    if dbu is None or not rows:
        sys.exit(f"area_table: no rows in {path}")
    row_height = round(site_height(rows[0][3]) * dbu)
    left, bottom = min(r[0] for r in rows), min(r[1] for r in rows)
    right, top = max(r[2] for r in rows), max(r[1] for r in rows) + row_height
    return (right - left) / dbu, (top - bottom) / dbu


SITE_HEIGHTS = {}


def site_height(site):
    return SITE_HEIGHTS[site]


# NETLIST

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_netlist(path, cells):
    text = open(path).read()
    module = text[text.index("module"):]
    instances = {}
    for match in INSTANCE.finditer(module):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master not in cells:
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = net.replace(" ", "")
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"area_table: no library cell found in {path}")
    return instances


# UNITS

def unit_of(name):
    return re.split(r"[./]", name, 1)[0]


def group_of(name, groups):
    for label, pattern in groups:
        if re.search(pattern, name):
            return label
    return unit_of(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--layout-netlist", help="netlist of the routed layout, for the placed area by unit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-def", required=True, help="floorplan, for the core that its rows cover")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    settings = read_settings(args.settings)
    twins = dict(pair.split(":") for pair in settings["SCAN_TWINS"].split())
    fill = set(settings.get("FILL_CELLS", "").split())

    # Rows of their own: storage and test logic that a unit holds
    groups = [
        ("engine delay lines", r"^u_fft_engine\.u_stage\d\.delay_(re|im)_q"),
        ("tracker histories", r"^u_ridge_tracker\.history"),
        ("memory test", r"^(u_memory_test_(control|sequencer)\.|u_\w+\.u_\w+_ram\d?\.u_test\.)"),
    ]

    def table(netlist_path, scan_area):
        instances = read_netlist(netlist_path, cells)
        driver = {}
        loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

        def is_register(master):
            return master.startswith("sg13g2_") and ("dfr" in master or "sdfr" in master)

        def is_gate(master):
            return "lgcp" in master

        def is_block(master):
            return cells[master]["class"] == "BLOCK"

        # Logic is counted with the unit whose registers, gates, macros or ports it feeds, the nearest first,
        # found by a breadth-first walk backwards from every such input pin.
        owner = {}
        frontier = []
        for name in sorted(instances):
            master, pins = instances[name]
            if is_register(master) or is_gate(master) or is_block(master):
                owner[name] = group_of(name, groups)
                frontier.append(name)
        while frontier:
            following = []
            for name in frontier:
                master, pins = instances[name]
                for pin, net in sorted(pins.items()):
                    if pin in cells[master]["outputs"]:
                        continue
                    source = driver.get(net)
                    if source is None or source in owner:
                        continue
                    owner[source] = owner[name] if not is_block(master) else unit_of(name)
                    following.append(source)
            frontier = following
        rows = collections.defaultdict(lambda: collections.Counter())
        for name, (master, pins) in instances.items():
            if master in fill or master.startswith("sg13g2_decap") or master.startswith("sg13g2_fill"):
                continue
            area = cells[master]["area"]
            if is_block(master):
                rows["macros"]["macros"] += area
                rows["macros"]["macro count"] += 1
                continue
            unit = owner.get(name)
            if unit is None:
                unit = "not reaching a register"
            if is_register(master):
                if scan_area:
                    area = cells[twins.get(master, master)]["area"]
                rows[unit]["registers"] += area
                rows[unit]["register count"] += 1
            elif is_gate(master):
                rows[unit]["clock gates"] += area
                rows[unit]["gate count"] += 1
            else:
                rows[unit]["logic"] += area
        return rows

    start = table(args.netlist, scan_area=True)
    placed = table(args.layout_netlist, scan_area=False) if args.layout_netlist else None

    # Spare cells are added in the layout and counted at their own area
    spares = 0.0
    for entry in settings["SPARE_CELLS"].split():
        _, master, count = entry.split(":")
        spares += cells[master]["area"] * int(count)
    spares *= int(settings["SPARE_CLUSTERS"])

    core_width, core_height = read_core(args.floorplan_def, cells)
    core = core_width * core_height
    macros = start.pop("macros")["macros"]
    if placed:
        placed.pop("macros", None)
    names = sorted(start, key=lambda unit: -sum(start[unit][k] for k in ("registers", "clock gates", "logic")))
    lines = []
    total = collections.Counter()
    widths = (28, 10, 12, 7, 10, 12, 12, 12)
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    heads = ("unit", "registers", "reg. um2", "gates", "gate um2", "logic um2", "total um2", "placed um2")
    lines.append("  ".join(h.ljust(w) for h, w in zip(heads, widths)))
    lines.append(rule)
    for unit in names:
        row = start[unit]
        row_total = row["registers"] + row["clock gates"] + row["logic"]
        placed_total = ""
        if placed is not None:
            p = placed.get(unit, collections.Counter())
            placed_total = f"{p['registers'] + p['clock gates'] + p['logic']:,.0f}"
        cols = (unit, f"{row['register count']:,}", f"{row['registers']:,.0f}", f"{row['gate count']:,}",
                f"{row['clock gates']:,.0f}", f"{row['logic']:,.0f}", f"{row_total:,.0f}", placed_total)
        lines.append("  ".join(c.ljust(w) for c, w in zip(cols, widths)))
        for key in row:
            total[key] += row[key]
    placed_rest = ""
    if placed is not None:
        rest = sum(sum(placed[u][k] for k in ("registers", "clock gates", "logic")) for u in placed if u not in start)
        placed_rest = f"{rest:,.0f}"
        cols = ("layout cells outside these", "", "", "", "", "", "", placed_rest)
        lines.append("  ".join(c.ljust(w) for c, w in zip(cols, widths)))
    cols = ("spare cells", "", "", "", "", f"{spares:,.0f}", f"{spares:,.0f}", "")
    lines.append("  ".join(c.ljust(w) for c, w in zip(cols, widths)))
    cells_total = total["registers"] + total["clock gates"] + total["logic"] + spares
    placed_total = ""
    if placed is not None:
        placed_sum = sum(sum(placed[u][k] for k in ("registers", "clock gates", "logic")) for u in placed)
        placed_total = f"{placed_sum:,.0f}"
    cols = ("cells", f"{total['register count']:,}", f"{total['registers']:,.0f}", f"{total['gate count']:,}",
            f"{total['clock gates']:,.0f}", f"{total['logic'] + spares:,.0f}", f"{cells_total:,.0f}", placed_total)
    lines.append("  ".join(c.ljust(w) for c, w in zip(cols, widths)))
    lines.append(rule)

    utilization = 100.0 * (cells_total + macros) / core
    summary = [
        f"macros: {macros:,.0f} um2",
        f"core: {core_width:.2f} x {core_height:.2f} um ({core:,.0f} um2)",
        f"starting utilization: {utilization:.2f}%",
        f"cells allowed at 54.0%: {0.54 * core - macros:,.0f} um2, at 55.0%: {0.55 * core - macros:,.0f} um2",
    ]
    with open(args.out, "w") as out:
        out.write("Generated by scripts/area_table.py from the synthesized netlist" +
                  (" and the routed layout's netlist" if placed is not None else "") + ". Do not edit.\n")
        if args.title:
            out.write(args.title + "\n")
        out.write("\n")
        out.write("\n".join(lines) + "\n\n")
        out.write("\n".join(summary) + "\n")
    print("\n".join(lines))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
