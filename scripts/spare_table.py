#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

from check_floorplan import connectivity, placed_box, read_def, read_lef, read_settings, SPARE_NAME, \
    spare_cluster, spare_faults

LEVELS = {"L_LO": "low", "L_HI": "high"}
PATCH_COLUMNS = ["action", "instance", "pin", "net", "reason"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def plain(name):
    return name.replace("\\", "")


def literal(name):
    return f"``{name}``"


def fail(message):
    sys.exit(f"spare_table.py: {message}")


# PATCH TABLE
# A rename row gives a spare flop the register name of the changed RTL (old name as the instance, new name as the
# net). A connect row puts one pin on a net. A fault raises ValueError, so that each script that reads the table
# names itself in the message.
def read_patch(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != PATCH_COLUMNS:
            raise ValueError(f"{path} line 1 is not the header {' '.join(PATCH_COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(PATCH_COLUMNS):
                raise ValueError(f"{path} line {number} has {len(fields)} fields, not {len(PATCH_COLUMNS)}")
            row = dict(zip(PATCH_COLUMNS, fields), line=number)
            if row["action"] == "rename":
                if spare_cluster(row["instance"]) is None or not row["net"]:
                    raise ValueError(f"{path} line {number} renames {row['instance']}, which is not a spare, or gives "
                                     f"no new name")
            elif row["action"] == "connect":
                if not (row["instance"] and row["pin"] and row["net"]):
                    raise ValueError(f"{path} line {number} lacks an instance, pin or net")
            else:
                raise ValueError(f"{path} line {number} has the unknown action {row['action']}")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no row")
    return rows


# The spares that the table uses, each with its component in the layout. A renamed flop is found by its new name
# and keeps its spare name here.
def used_spares(patch, components, path, definition):
    in_layout = {plain(name): name for name in components}
    renamed = {}
    for row in patch:
        if row["action"] != "rename":
            continue
        old, new = row["instance"], row["net"]
        if new not in in_layout:
            raise ValueError(f"{old} is renamed to {new} in {path} line {row['line']}, but {new} is missing from "
                             f"{definition}")
        if old in in_layout:
            raise ValueError(f"{old} is still in {definition}, but {path} line {row['line']} renames it to {new}")
        if new in renamed:
            raise ValueError(f"{new} is the new name of two spares in {path}")
        renamed[new] = old
    used = {}
    for row in patch:
        spare = renamed.get(row["instance"], row["instance"])
        if spare_cluster(spare) is None:
            continue
        name = row["net"] if row["action"] == "rename" else row["instance"]
        if name not in in_layout:
            raise ValueError(f"spare {row['instance']} of {path} line {row['line']} is missing from {definition}")
        used[spare] = in_layout[name]
    return used


def kind_counts(names, kinds, kind_of):
    counts = Counter(kind_of[name] for name in names)
    return ", ".join(f"{counts[kind]} {kind}" for kind in kinds if counts[kind]) or "none"


def main():
    parser = argparse.ArgumentParser(description="Writes the table of spare clusters of a placed or routed layout.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="patch table of a metal-only ECO on this layout, to list the spares used")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    layout = read_def(args.definition)
    components = layout["components"]
    dbu = layout["dbu"]
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)

    # RENAMED SPARES
    # A renamed flop is still counted under its spare name.
    patch = []
    spare_of = {}
    if args.patch:
        try:
            patch = read_patch(args.patch)
            used = used_spares(patch, components, args.patch, args.definition)
        except ValueError as error:
            fail(error)
        spare_of = {plain(name): spare for spare, name in used.items() if plain(name) != spare}
    in_layout = {plain(name): name for name in components}

    clusters = defaultdict(list)
    kinds = {}
    for name, component in components.items():
        found = spare_cluster(spare_of.get(plain(name), name))
        if found is None:
            continue
        if component["at"] is None:
            sys.exit(f"spare_table.py: {name} is not placed in {args.definition}")
        clusters[found[0]].append((name, found[1]))
        kinds.setdefault(found[1], set()).add(component["master"])
    if not clusters:
        sys.exit(f"spare_table.py: no spare cell in {args.definition}")
    order = [entry.split(":")[0] for entry in settings["SPARE_CELLS"].split()] + \
        [settings[setting].split(":")[0] for setting in ("SPARE_TIE_LOW", "SPARE_TIE_HIGH")]
    kinds = {kind: kinds[kind] for kind in sorted(kinds, key=lambda k: order.index(k) if k in order else len(order))}
    mixed = [kind for kind, masters in kinds.items() if len(masters) != 1]
    if mixed:
        sys.exit(f"spare_table.py: kinds with more than one cell: {' '.join(mixed)}")

    # CLUSTERS
    rows = []
    for cluster, cells in sorted(clusters.items()):
        xs, ys = [], []
        for name, _ in cells:
            width, height = macros[components[name]["master"]]["size"]
            xs.append(components[name]["at"][0] / dbu + width / 2)
            ys.append(components[name]["at"][1] / dbu + height / 2)
        counts = Counter(kind for _, kind in cells)
        rows.append((cluster, f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}",
                     ", ".join(f"{counts[kind]} {kind}" for kind in kinds if counts[kind])))

    # KINDS
    # The inputs of a kind are given with the level that holds them, and a tie cell with the pins that it holds.
    held = defaultdict(lambda: defaultdict(set))
    free = Counter()
    for cells in clusters.values():
        for name, kind in cells:
            pins = pins_of[components[name]["master"]]
            for pin, data in pins.items():
                net = connections[name].get(pin)
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND"):
                    source = driver.get(net)
                    level = LEVELS.get(source[1], source[1]) if source else "open"
                    held[kind][level].add(pin)
                elif data["direction"] == "OUTPUT" and pin in LEVELS and not loads.get(net):
                    free[kind] += 1
    kind_rows = []
    for kind, masters in kinds.items():
        total = sum(1 for cells in clusters.values() for _, k in cells if k == kind)
        if held[kind]:
            note = "; ".join(f"{', '.join(sorted(pins))} {level}" for level, pins in sorted(held[kind].items(), key=lambda item: item[0] != "low"))
        else:
            note = f"{free[kind]} free, {total - free[kind]} holding spare inputs"
        kind_rows.append((kind, next(iter(masters)), total, note))

    if args.patch:
        check_renamed(args, layout, macros, settings, clusters, spare_of)
        write_used(args, layout, pins_of, settings, clusters, kinds, patch, in_layout, spare_of, connections, driver,
                   loads, rows)
        return

    lines = [f".. Generated by scripts/spare_table.py from {args.definition} (make spare-table). Do not edit.", ""]
    lines += table(("cluster", "centre x (um)", "centre y (um)", "contents"), rows)
    lines += [""] + table(("kind", "cell", "in all", "inputs held"), kind_rows)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_table.py: {len(clusters)} clusters, {sum(len(c) for c in clusters.values())} cells, written to "
          f"{args.out}")


# RENAMED FLOPS
# A renamed flop can't be found by its spare name, so the clusters must still hold the same cells, numbered from 0
# within each kind, and the flop must stand within one density bin of the rest of its cluster.
def check_renamed(args, layout, macros, settings, clusters, spare_of):
    components = layout["components"]
    for cluster, cells in sorted(clusters.items()):
        numbers = defaultdict(list)
        for name, kind in cells:
            numbers[kind].append(int(SPARE_NAME.match(spare_of.get(plain(name), plain(name))).group(3)))
        gaps = [kind for kind, found in numbers.items() if sorted(found) != list(range(len(found)))]
        if gaps:
            fail(f"the {' '.join(gaps)} spares of cluster {cluster} are not numbered from 0 in {args.definition} with "
                 f"the renames of {args.patch}")
    contents = {cluster: tuple(sorted(Counter(kind for _, kind in cells).items()))
                for cluster, cells in clusters.items()}
    usual = Counter(contents.values()).most_common(1)[0][0]
    differ = [str(cluster) for cluster, content in sorted(contents.items()) if content != usual]
    if differ:
        fail(f"clusters {' '.join(differ)} of {args.definition} hold other cells than the rest with the renames of "
             f"{args.patch}")
    for cluster, cells in clusters.items():
        centres = {name: placed_box(components[name], macros, layout["dbu"]) for name, _ in cells}
        centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in centres.items()}
        for name in centres:
            if plain(name) not in spare_of:
                continue
            others = [centre for other, centre in centres.items() if plain(other) not in spare_of]
            x = sum(c[0] for c in others) / len(others)
            y = sum(c[1] for c in others) / len(others)
            distance = (abs(centres[name][0] - x) + abs(centres[name][1] - y)) / layout["dbu"]
            if distance > float(settings["SPARE_BIN"]):
                fail(f"{plain(name)}, renamed from {spare_of[plain(name)]} in {args.patch}, stands {distance:.1f} um "
                     f"from the centre of cluster {cluster}")


# USED SPARES
def write_used(args, layout, pins_of, settings, clusters, kinds, patch, in_layout, spare_of, connections, driver,
               loads, cluster_rows):
    components = layout["components"]
    name_of = {spare: name for name, spare in spare_of.items()}
    layout_name = lambda spare: in_layout[name_of.get(spare, spare)]
    kind_of = {spare_of.get(plain(name), plain(name)): kind for cells in clusters.values() for name, kind in cells}
    cluster_of = {spare_of.get(plain(name), plain(name)): cluster for cluster, cells in clusters.items()
                  for name, _ in cells}

    # Every row must name a pin of the layout that is on the row's net.
    rows_of = defaultdict(list)
    for row in patch:
        instance = spare_of.get(row["instance"], row["instance"])
        if row["action"] == "rename":
            rows_of[instance].append(row)
            continue
        if instance not in in_layout and instance not in name_of:
            fail(f"{row['instance']} of {args.patch} line {row['line']} is missing from {args.definition}")
        name = layout_name(instance)
        if row["pin"] not in pins_of[components[name]["master"]]:
            fail(f"{row['instance']} has no pin {row['pin']} ({args.patch} line {row['line']})")
        found = connections[name].get(row["pin"])
        if found is None or plain(found) != row["net"]:
            fail(f"{row['instance']}/{row['pin']} is on {plain(found) if found else 'no net'} in {args.definition}, "
                 f"but on {row['net']} in {args.patch} line {row['line']}")
        if instance in kind_of:
            rows_of[instance].append(row)
    used = set(rows_of)

    # A spare that the table does not use must still have its inputs tied and its outputs open.
    ties = {settings[setting].split(":")[1] for setting in ("SPARE_TIE_LOW", "SPARE_TIE_HIGH")}
    unused = [name for cells in clusters.values() for name, _ in cells
              if spare_of.get(plain(name), plain(name)) not in used and components[name]["master"] not in ties]
    faults = spare_faults(settings, layout, pins_of, connections, driver, loads, unused)
    if faults:
        fail(f"{len(faults)} pins of spares that {args.patch} does not use are wired, such as {faults[0]}")

    # CLUSTERS
    rows = []
    for (cluster, x, y, _), cells in zip(cluster_rows, (cells for _, cells in sorted(clusters.items()))):
        spares = [spare_of.get(plain(name), plain(name)) for name, _ in cells]
        rows.append((cluster, x, y, kind_counts([s for s in spares if s in used], kinds, kind_of),
                     kind_counts([s for s in spares if s not in used], kinds, kind_of)))
    rows.append(("all", "", "", kind_counts(used, kinds, kind_of),
                 kind_counts([s for s in kind_of if s not in used], kinds, kind_of)))

    # KINDS
    # Inputs held and free tie cells are counted over the spares that are left.
    held = defaultdict(lambda: defaultdict(set))
    free = Counter()
    for spare, kind in kind_of.items():
        name = layout_name(spare)
        for pin, data in pins_of[components[name]["master"]].items():
            net = connections[name].get(pin)
            if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND") and spare not in used:
                source = driver.get(net)
                held[kind][LEVELS.get(source[1], source[1]) if source else "open"].add(pin)
            elif data["direction"] == "OUTPUT" and pin in LEVELS and not loads.get(net):
                free[kind] += 1
    kind_rows = []
    for kind, masters in kinds.items():
        total = sum(1 for k in kind_of.values() if k == kind)
        taken = sum(1 for spare in used if kind_of[spare] == kind)
        if held[kind]:
            note = "; ".join(f"{', '.join(sorted(pins))} {level}"
                             for level, pins in sorted(held[kind].items(), key=lambda item: item[0] != "low"))
        elif pins_of[next(iter(masters))].keys() & LEVELS.keys():
            note = f"{free[kind]} free, {total - taken - free[kind]} holding spare inputs"
        else:
            note = ""
        kind_rows.append((kind, next(iter(masters)), total, taken, total - taken, note))
    kind_rows.append(("all", "", len(kind_of), len(used), len(kind_of) - len(used), ""))

    # FUNCTIONS
    # The function is the reason given for the rename or for an output pin, else the output net with the reasons
    # given for the inputs.
    spare_rows = []
    for spare in sorted(used, key=lambda s: (cluster_of[s], list(kinds).index(kind_of[s]), s)):
        name = layout_name(spare)
        pins = pins_of[components[name]["master"]]
        wired = [row for row in rows_of[spare] if row["action"] == "connect"]
        outputs = [row for row in wired if pins[row["pin"]]["direction"] == "OUTPUT"]
        reasons = [row["reason"] for row in rows_of[spare] if row["action"] == "rename" and row["reason"]] or \
                  [row["reason"] for row in outputs if row["reason"]]
        if reasons:
            function = ", ".join(reasons)
        else:
            function = "drives " + (", ".join(literal(row["net"]) for row in outputs) or "nothing")
            notes = [f"{row['pin']}: {row['reason']}" for row in wired if row not in outputs and row["reason"]]
            if notes:
                function += f" ({', '.join(notes)})"
        label = literal(spare) + (f" as {literal(name_of[spare])}" if spare in name_of else "")
        spare_rows.append((cluster_of[spare], label, kind_of[spare],
                           ", ".join(f"{row['pin']} {literal(row['net'])}" for row in wired), function))

    lines = [f".. Generated by scripts/spare_table.py from {args.definition} with the patch table {args.patch}. "
             f"Do not edit.", ""]
    lines += table(("cluster", "centre x (um)", "centre y (um)", "used", "left"), rows)
    lines += [""] + table(("kind", "cell", "in all", "used", "left", "inputs held"), kind_rows)
    lines += [""] + table(("cluster", "spare", "kind", "pins", "function"), spare_rows)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_table.py: {len(clusters)} clusters, {len(kind_of)} cells, {len(used)} used by {args.patch} in "
          f"clusters {' '.join(str(c) for c in sorted({cluster_of[s] for s in used}))}, written to {args.out}")


if __name__ == "__main__":
    main()
