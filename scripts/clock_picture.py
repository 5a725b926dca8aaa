#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from check_clock import Tree
from check_floorplan import connectivity, read_def, read_lef, read_settings

# Levels from the port run along these colours, with red kept for the memory branches
LEVEL_SCALE = ["#000000", "#542788", "#8073ac", "#2166ac", "#4393c3", "#01665e", "#35978f", "#5aae61", "#a6d96a",
               "#e6ab02", "#8c510a"]
MEMORY = "#d62728"
REGISTERS = "#c8c8c8"
GATES = "#000000"


def colour(text):
    return int(text.lstrip("#"), 16)


def level_colours(count):
    shades = []
    for level in range(count):
        position = level * (len(LEVEL_SCALE) - 1) / max(count - 1, 1)
        low = min(int(position), len(LEVEL_SCALE) - 2)
        share = position - low
        first, second = colour(LEVEL_SCALE[low]), colour(LEVEL_SCALE[low + 1])
        channels = [round((1 - share) * (first >> shift & 255) + share * (second >> shift & 255))
                    for shift in (16, 8, 0)]
        shades.append("#" + "".join(f"{channel:02x}" for channel in channels))
    return shades


# PIN POSITIONS
# The centre of a pin's first rectangle, placed by the cell's orientation. Rotated cells take the cell's centre.

def pin_point(component, macro, pin, dbu):
    width, height = macro["size"]
    rects = macro["pins"].get(pin, {}).get("rects") or []
    x, y = component["at"]
    if not rects or component["orient"] not in ("N", "S", "FN", "FS"):
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Point(x + round(width * dbu / 2), y + round(height * dbu / 2))
    left, bottom, right, top = rects[0]
    px, py = (left + right) / 2, (bottom + top) / 2
    if component["orient"] in ("S", "FN"):
        px = width - px
    if component["orient"] in ("S", "FS"):
        py = height - py
    return db.Point(x + round(px * dbu), y + round(py * dbu))


def short_name(inst):
    parts = inst.replace("\\", "").split(".")
    return parts[-2] if len(parts) > 1 else parts[0]


def main():
    parser = argparse.ArgumentParser(description="Draws one clock tree of the routed layout over its floorplan.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    layout = read_def(args.definition)
    components = layout["components"]
    dbu = layout["dbu"]
    if args.clock not in layout["pins"] or layout["pins"][args.clock]["at"] is None:
        sys.exit(f"clock_picture.py: {args.definition} has no placed clock port {args.clock}")
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, _, loads = connectivity(layout, pins_of)
    tree = Tree(args.clock, layout, macros, pins_of, connections, loads)
    if not tree.sinks["register"]:
        sys.exit(f"clock_picture.py: the {args.clock} tree reaches no register")

    # Branches that lead to memory clock pins and to no register
    leads_to_memories = {net: False for net in tree.stage}
    for _, _, net in tree.sinks["memory"]:
        while net is not None and not leads_to_memories[net]:
            leads_to_memories[net] = True
            net = tree.parent[net]
    memory_nets = {net for net in tree.stage if leads_to_memories[net] and not tree.leads_to_registers[net]}

    # Output pin of each tree cell
    source = {tree.root: db.Point(*layout["pins"][args.clock]["at"])}
    for inst, net in tree.outputs.items():
        master = components[inst]["master"]
        output = next(pin for pin, data in pins_of[master].items()
                      if data["direction"] == "OUTPUT" and connections[inst].get(pin) == net)
        source[net] = pin_point(components[inst], macros[master], output, dbu)
    levels = max(tree.stage.values()) + 1
    shades = {f"level {stage}": shade for stage, shade in enumerate(level_colours(levels))}
    shades.update({"memory": MEMORY, "registers": REGISTERS, "gates": GATES})

    out = db.Layout()
    out.dbu = 1.0 / dbu
    top = out.create_cell("CLOCK")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = out.layer(len(layers) + 1, 0)
        return layers[name]

    # Die, core and memories
    die = layout["die"]
    top.shapes(layer("die")).insert(db.Box(*die))
    rows = layout["rows"]
    core = db.Box(min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                  max(r[1] + round(macros[r[3]]["size"][1] * dbu) for r in rows))
    top.shapes(layer("core")).insert(core)
    label_size = round(26 * dbu)
    for inst, comp in sorted(components.items()):
        if macros[comp["master"]]["class"] != "BLOCK" or comp["at"] is None:
            continue
        width, height = macros[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = comp["at"]
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        top.shapes(layer("memories")).insert(box)
        label = db.Text(short_name(inst), db.Trans(box.center()))
        label.size = label_size
        label.halign, label.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        top.shapes(layer("labels")).insert(label)

    # Registers
    dot = round(1.5 * dbu)
    for inst, pin, _ in tree.sinks["register"]:
        point = pin_point(components[inst], macros[components[inst]["master"]], pin, dbu)
        top.shapes(layer("registers")).insert(db.Box(point.x - dot, point.y - dot, point.x + dot, point.y + dot))

    # Lines from each driver to its loads. Lines between tree cells are wider near the port, and the last hop to
    # a register is a hairline.
    cells_at = Counter()
    for net, stage in tree.stage.items():
        name = "memory" if net in memory_nets else f"level {stage}"
        width = round((7.0 - 4.0 * stage / max(levels - 1, 1)) * dbu)
        for inst, pin in loads[net]:
            if inst == "PIN":
                continue
            end = pin_point(components[inst], macros[components[inst]["master"]], pin, dbu)
            if inst in tree.cells or net in memory_nets:
                top.shapes(layer(name)).insert(db.Path([source[net], end], width))
            else:
                top.shapes(layer(name + " leaves")).insert(db.Path([source[net], end], round(1.2 * dbu)))

    # Tree cells, clock gates framed
    half = round(4 * dbu)
    border = round(2 * dbu)
    for inst, net in tree.outputs.items():
        name = "memory" if net in memory_nets else f"level {tree.stage[net]}"
        cells_at[name] += 1
        point = source[net]
        if tree.cells[inst] == "gate":
            top.shapes(layer("gates")).insert(db.Box(point, point).enlarged(half + border))
        top.shapes(layer(name + " cells")).insert(db.Box(point, point).enlarged(half))

    # Clock port
    port = source[tree.root]
    mark = round(18 * dbu)
    corners = [db.Point(port.x - mark, port.y + mark), db.Point(port.x + mark, port.y + mark), port]
    top.shapes(layer("port")).insert(db.Polygon(corners))
    # The text starts inside the mark, which hides the viewer's mark at its origin.
    text = db.Text(f"  {args.clock} port", db.Trans(db.Point(port.x, port.y + round(0.6 * mark))))
    text.size = label_size
    text.valign = db.VAlign.VAlignBottom
    top.shapes(layer("labels")).insert(text)

    # Legend below the die
    roles = Counter(tree.cells.values())
    legend = [("level 0", "level 0, the port's net")]
    for stage in range(1, levels):
        count = cells_at[f"level {stage}"]
        if count:
            legend.append((f"level {stage}", f"level {stage} ({count} {'cell' if count == 1 else 'cells'})"))
    legend.append(("memory", f"memory branches ({cells_at['memory']} cells, {len(tree.sinks['memory'])} pins)"))
    legend.append(("gates", f"clock gates, framed ({roles['gate']})"))
    legend.append(("registers", f"registers ({len(tree.sinks['register']):,})"))
    print(f"clock_picture.py: {args.clock} {roles['buffer']} buffers and inverters, {roles['gate']} clock gates, "
          f"{levels - 1} levels, {len(tree.sinks['register'])} registers, {len(tree.sinks['memory'])} memory pins")
    columns = 4
    row_pitch = round(40 * dbu)
    swatch = round(24 * dbu)
    rows_per_column = -(-len(legend) // columns)
    column_pitch = (die[2] - die[0]) // columns
    legend_top = die[1] - round(70 * dbu)
    for index, (name, entry) in enumerate(legend):
        x = die[0] + (index // rows_per_column) * column_pitch
        y = legend_top - (index % rows_per_column) * row_pitch
        top.shapes(layer(name + " legend")).insert(db.Box(x, y - swatch, x + swatch, y))
        # The text starts at the swatch, which hides the mark that the viewer draws at its origin.
        text = db.Text("  " + entry, db.Trans(db.Point(x + swatch, y - swatch // 2)))
        text.size = round(24 * dbu)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer("labels")).insert(text)
    bottom = legend_top - rows_per_column * row_pitch

    # VIEW
    # The viewer paints the last layer of its list on top, so the leaf levels come before the levels above them.
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "3"),
                       ("apply-text-trans", "true"), ("text-color", "#000000"), ("text-visible", "true")):
        view.set_config(key, value)
    view.show_layout(out, False)
    view.max_hier()
    view.clear_layers()
    order = ["die", "core", "memories"] + [f"level {stage} leaves" for stage in range(levels)] + ["registers"]
    order += [f"level {stage}" for stage in reversed(range(levels))]
    order += ["gates"] + [f"level {stage} cells" for stage in reversed(range(levels))]
    order += ["memory", "memory cells", "port", "labels"] + sorted(name for name in layers if name.endswith(" legend"))
    for name in order:
        if name not in layers:
            continue
        base = name.removesuffix(" cells").removesuffix(" legend").removesuffix(" leaves")
        fill = {"labels": "#000000", "port": "#000000", "memories": "#eceff1", "core": "#ffffff",
                "die": "#f4f4f4"}.get(name, shades.get(base))
        properties = lay.LayerProperties()
        properties.source = f"{out.get_info(layers[name]).layer}/0@1"
        properties.fill_color = colour(fill)
        outline = {"memories": "#455a64", "core": "#90a4ae", "die": "#607d8b"}.get(name, fill)
        properties.frame_color = colour("#303030" if name.endswith(" cells") else outline)
        properties.dither_pattern = 1 if name == "core" else 0
        properties.width = 2 if name in ("memories", "die") else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    pad = round(60 * dbu)
    area = db.DBox(die[0] - pad, bottom - pad, die[2] + pad, die[3] + pad + label_size) * out.dbu
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area, False)
    print(f"clock_picture.py: {args.width} x {height} pixels written to {args.out}")


if __name__ == "__main__":
    main()
