#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from check_clock import Tree
from check_floorplan import connectivity, read_def, read_lef, read_settings

FAILURES = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        FAILURES.append(message)


def plain(name):
    return name.replace("\\", "")


# ROUTED WIRE
# Each ROUTED or NEW part of a net is a path of points, where * repeats the last coordinate. Vias and RECT patches
# add no length, and a VIRTUAL point starts a new path.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PATCH = re.compile(r"\bRECT\s*\([^)]*\)")


def wire_lengths(path, nets, dbu):
    lengths = {net: 0.0 for net in nets}
    routed = set()
    faults = []
    section = False
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if not section:
            section = words[0] == "NETS"
            continue
        if words[0] == "END" and words[1:2] == ["NETS"]:
            break
        if words[0] == "-":
            current = words[1] if words[1] in lengths else None
        if current is None:
            continue
        text = line.split(";")[0]
        for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            routed.add(current)
            for piece in PATCH.sub(" ", part).split("VIRTUAL"):
                points = POINT.findall(piece)
                if not points and "(" in piece and "RECT" not in part:
                    faults.append(f"line {number}")
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if nx is None or ny is None:
                        faults.append(f"line {number}")
                        break
                    if x is not None:
                        lengths[current] += (abs(nx - x) + abs(ny - y)) / dbu
                    x, y = nx, ny
    return lengths, routed, section, faults


# PARASITICS
# The total of each D_NET line is the net's wire capacitance, since the extraction writes PIN_CAP NONE.
def net_capacitance(path, nets):
    wanted = set(nets)
    names, capacitance = {}, {}
    scale = None
    faults = []
    in_map = False
    for line in open(path):
        if not line.startswith("*"):
            continue
        words = line.split()
        if words[0] == "*NAME_MAP":
            in_map = True
        elif in_map and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif words[0] == "*C_UNIT":
            in_map = False
            units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
            if len(words) == 3 and words[2].upper() in units:
                scale = float(words[1]) * units[words[2].upper()]
        elif words[0] == "*D_NET":
            in_map = False
            if len(words) != 3:
                faults.append(line.strip())
                continue
            name = plain(names.get(words[1], words[1]))
            if name in wanted:
                try:
                    capacitance[name] = float(words[2]) * (scale or 0.0)
                except ValueError:
                    faults.append(line.strip())
        else:
            in_map = False
    return capacitance, scale, faults


# POWER
def read_power(path, components):
    table = {}
    faults = []
    try:
        handle = open(path)
    except OSError as error:
        check(False, f"power report readable ({error})")
        return None
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        check(header == columns, f"{path} has the columns {' '.join(columns)}")
        if header != columns:
            return None
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(columns):
                    raise ValueError
                table[row[0]] = (row[1], *(float(value) for value in row[2:]))
            except ValueError:
                faults.append(number)
    check(not faults, f"{path}: every line read ({len(faults)} not"
                      + (f", such as line {faults[0]})" if faults else ")"))
    masters = {plain(inst): comp["master"] for inst, comp in components.items()}
    missing = sorted(set(masters) - set(table))
    extra = sorted(set(table) - set(masters))
    moved = sorted(inst for inst in set(masters) & set(table) if table[inst][0] != masters[inst])
    check(not missing and not extra and not moved,
          f"{path} holds the layout's {len(masters)} instances with their cells ({len(missing)} missing, "
          f"{len(extra)} extra, {len(moved)} other cells"
          + (f", such as {(missing + extra + moved)[0]})" if missing or extra or moved else ")"))
    return table


def read_run(folder, definition_hash):
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError) as error:
        check(False, f"{folder}/report.json readable ({error})")
        return None
    clock_power = report.get("figures", {}).get("clock_power_mw")
    check(isinstance(clock_power, (int, float)), f"{folder}/report.json gives clock_power_mw")
    layouts = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    check(definition_hash in layouts.values(),
          f"{folder} was run on this DEF (SHA-256 {definition_hash[:8]}; the run names "
          f"{' '.join(f'{p} {v[:8]}' for p, v in layouts.items()) or 'none'})")
    return clock_power if isinstance(clock_power, (int, float)) else None


# TREE
class Level:
    def __init__(self):
        self.cells = Counter()
        self.memory_cells = Counter()
        self.instances = []
        self.nets = []


def levels_of(tree, components):
    levels = defaultdict(Level)
    for net, stage in tree.stage.items():
        levels[stage].nets.append(net)
    for inst, net in tree.outputs.items():
        level = levels[tree.stage[net]]
        master = components[inst]["master"].replace("sg13g2_", "")
        (level.cells if tree.leads_to_registers[net] else level.memory_cells)[master] += 1
        level.instances.append(inst)
    return levels


def behind_gate(tree, inst, gate_nets):
    return any(net in gate_nets for net in tree.path(tree.parent[tree.outputs[inst]]))


def power_of(instances, table, column):
    return sum(table[plain(inst)][column] for inst in instances) * 1e3 if table else 0.0


def counts(counter):
    return ", ".join(f"{master} {count}" for master, count in sorted(counter.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description="Clock trees of a routed layout by level, with wire, "
                                                 "capacitance and power from sign-off runs.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="definition", required=True, help="routed layout")
    parser.add_argument("--run", required=True, help="sign-off run folder of the workload")
    parser.add_argument("--idle-run", help="sign-off run folder of the idle stretch")
    parser.add_argument("--spef", help="typical SPEF of the sign-off run")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
        layout = read_def(args.definition)
        definition_hash = hashlib.sha256(open(args.definition, "rb").read()).hexdigest()
    except (OSError, KeyError) as error:
        check(False, f"settings, cell views and layout readable ({error})")
        print(f"{len(FAILURES)} failed")
        return 1
    check(bool(layout["nets"]) and bool(layout["components"]), f"{args.definition} has components and nets")
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, _, loads = connectivity(layout, pins_of)
    components = layout["components"]

    # INPUTS
    clocks = [settings["MEMORY_CLOCK"], settings["APB_CLOCK"]]
    trees = {}
    for clock in clocks:
        check(clock in layout["pins"], f"clock port {clock} in the layout")
        if clock in layout["pins"]:
            trees[clock] = Tree(clock, layout, macros, pins_of, connections, loads)
    if len(trees) != len(clocks):
        print(f"{len(FAILURES)} failed")
        return 1
    runs = [("workload", args.run)] + ([("idle", args.idle_run)] if args.idle_run else [])
    tables, sign_off = {}, {}
    for name, folder in runs:
        tables[name] = read_power(os.path.join(folder, "power", "instances.tsv"), components)
        sign_off[name] = read_run(folder, definition_hash)

    tree_nets = [net for tree in trees.values() for net in tree.stage]
    lengths, routed, has_nets, faults = wire_lengths(args.definition, tree_nets, layout["dbu"])
    check(has_nets, f"{args.definition} has a NETS section")
    check(not faults, f"routed segments of the clock nets read ({len(faults)} not"
                      + (f", such as {faults[0]})" if faults else ")"))
    unrouted = sorted(net for net in tree_nets if net not in routed)
    capacitance = {}
    if args.spef:
        try:
            capacitance, scale, spef_faults = net_capacitance(args.spef, [plain(net) for net in tree_nets])
        except OSError as error:
            check(False, f"SPEF readable ({error})")
            scale, spef_faults = None, []
        check(scale is not None, f"{args.spef} gives its capacitance unit")
        check(not spef_faults, f"{args.spef}: every D_NET line read ({len(spef_faults)} not)")
        absent = [net for net in tree_nets if plain(net) not in capacitance]
        check(not absent, f"{args.spef} holds every clock net ({len(absent)} missing"
                          + (f", such as {absent[0]})" if absent else ")"))
    if FAILURES:
        print(f"{len(FAILURES)} failed")
        return 1

    # LEVELS
    core = trees[settings["MEMORY_CLOCK"]]
    levels = levels_of(core, components)
    print(f"\n{settings['MEMORY_CLOCK']} tree by level from the port (level 0 is the port's net; the cells of a "
          f"level drive its nets)\n")
    print(f"{'level':>5} {'nets':>5} {'loads':>6} {'fanout min/mean/max':>20} {'wire um':>9} "
          f"{'cap pF':>8}  cells of the register tree | memory branch")
    for number in sorted(levels):
        level = levels[number]
        fanouts = [core.fanout[net] for net in level.nets]
        wire = sum(lengths[net] for net in level.nets)
        cap = f"{sum(capacitance[plain(net)] for net in level.nets):8.3f}" if capacitance else f"{'-':>8}"
        spread = f"{min(fanouts)}/{sum(fanouts) / len(fanouts):.2f}/{max(fanouts)}"
        memory = f" | {counts(level.memory_cells)}" if level.memory_cells else ""
        print(f"{number:>5} {len(level.nets):>5} {sum(fanouts):>6} {spread:>20} {wire:9.0f} {cap}  "
              f"{counts(level.cells)}{memory}")

    print(f"\n{'':>5} {'workload mW':>26}   {'idle mW':>26}")
    print(f"{'level':>5} {'internal':>8} {'switching':>9} {'total':>7}   {'internal':>8} {'switching':>9} "
          f"{'total':>7}  {'cells':>5}")
    for number in sorted(levels):
        instances = levels[number].instances
        figures = []
        for name in ("workload", "idle"):
            table = tables.get(name)
            if table is None:
                figures.append(f"{'-':>8} {'-':>9} {'-':>7}")
                continue
            internal, switching, total = (power_of(instances, table, column) for column in (1, 2, 4))
            figures.append(f"{internal:8.3f} {switching:9.3f} {total:7.3f}")
        print(f"{number:>5} {figures[0]}   {figures[1]}  {len(instances):>5}")

    # ABOVE AND BELOW THE GATES
    groups = {"memory branches": [], "register tree above the gates": [], "clock gates": [],
              "below the gates": []}
    gate_nets = {net for inst, net in core.outputs.items() if core.cells[inst] == "gate"}
    for inst, net in core.outputs.items():
        if core.cells[inst] == "gate":
            groups["clock gates"].append(inst)
        elif behind_gate(core, inst, gate_nets):
            groups["below the gates"].append(inst)
        elif core.leads_to_registers[net]:
            groups["register tree above the gates"].append(inst)
        else:
            groups["memory branches"].append(inst)
    apb = trees[settings["APB_CLOCK"]]
    rows = list(groups.items()) + [(f"{settings['APB_CLOCK']} tree", list(apb.cells))]
    print(f"\n{'part':<32} {'cells':>6} {'wire um':>9} {'workload mW':>12} {'idle mW':>9}")
    sums = Counter()
    for name, instances in rows:
        tree = apb if name.endswith(" tree") else core
        wire = sum(lengths[tree.outputs[inst]] for inst in instances)
        work = power_of(instances, tables["workload"], 4)
        idle = power_of(instances, tables["idle"], 4) if tables.get("idle") else None
        sums["workload"] += work
        sums["idle"] += idle or 0.0
        shown = f"{idle:9.3f}" if idle is not None else f"{'-':>9}"
        print(f"{name:<32} {len(instances):>6} {wire:9.0f} {work:12.3f} {shown}")
    above = groups["memory branches"] + groups["register tree above the gates"]
    for name in ("workload", "idle"):
        if tables.get(name) is None:
            continue
        high = power_of(above, tables[name], 4)
        gated = power_of(groups["clock gates"], tables[name], 4)
        low = power_of(groups["below the gates"], tables[name], 4)
        whole = high + gated + low
        print(f"INFO {name}: {settings['MEMORY_CLOCK']} {high:.3f} mW above the gates, {gated:.3f} mW in them, "
              f"{low:.3f} mW below them ({100 * high / whole:.1f}%, {100 * gated / whole:.1f}% and "
              f"{100 * low / whole:.1f}% of its {whole:.3f} mW)")
    for name in ("workload", "idle"):
        if tables.get(name) is None:
            continue
        figure = sign_off[name]
        check(abs(sums[name] - figure) <= 0.01 * figure,
              f"{name}: the trees' sum {sums[name]:.3f} mW against sign-off's clock_power_mw {figure:.3f} mW "
              f"({100 * (sums[name] - figure) / figure:+.2f}%, within 1%)")

    # APB CLOCK
    apb_levels = levels_of(apb, components)
    apb_cells = Counter()
    for level in apb_levels.values():
        apb_cells.update(level.cells)
    print(f"\n{settings['APB_CLOCK']}: {len(apb.cells)} cells ({counts(apb_cells)}) in {max(apb_levels)} levels, "
          f"{len(apb.sinks['register'])} registers, {sum(lengths[net] for net in apb.stage):.0f} um of wire"
          + (f", {sum(capacitance[plain(net)] for net in apb.stage):.3f} pF" if capacitance else ""))

    # LEAVES
    for clock, tree in trees.items():
        leaves = Counter(net for _, _, net in tree.sinks["register"])
        spread = Counter(leaves.values())
        wire = sum(lengths[net] for net in leaves)
        registers = sum(leaves.values())
        print(f"{clock}: registers per leaf net {', '.join(f'{n}: {c}' for n, c in sorted(spread.items()))} "
              f"({len(leaves)} leaf nets, {registers} registers, mean {registers / len(leaves):.2f}); leaf wire "
              f"{wire:.0f} um, {wire / registers:.1f} um a register")

    # NOTES
    if unrouted:
        print(f"NOTE {len(unrouted)} clock nets have no routed segments in the DEF: {' '.join(unrouted[:6])}")
    print(f"NOTE sign-off counts the clock group as every cell whose outputs are clocks, so the sum takes both "
          f"trees; wire is the routed length of the nets that a part's cells drive")
    print(f"{len(FAILURES)} failed")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
