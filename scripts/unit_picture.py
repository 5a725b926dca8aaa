#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, deque

import klayout.db as db
import klayout.lay as lay

from check_floorplan import connectivity, read_def, read_lef, read_settings, spare_cluster

# Twenty colours that stay apart on white, strongest first
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22", "#17becf",
           "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94", "#f7b6d2", "#dbdb8d", "#9edae5",
           "#393b79", "#637939"]
TREES = "#b8b8b8"
SPARES = "#000000"
OTHER = "#e0e0e0"

# Pins that a clock, reset or scan tree ends on
TREE_PINS = ("CLK", "RESET_B", "SCE", "SCD")
TREE_NAME = "clock, reset and scan buffers"


# UNITS
# A cell whose name has a hierarchy (registers, clock gates, memories) belongs to the top-level instance that the
# name starts with. The logic that synthesis flattened takes the unit of the nearest registers or memory pins that
# it feeds, found backwards level by level, and what feeds none of them the unit of the cells that drive it.
# Buffers and inverters that lead only to clock, reset and scan pins form the trees.

def unit_of(name):
    plain = name.replace("\\", "")
    return plain.split(".")[0] if "." in plain else None


def assign_units(layout, macros, fill):
    components = layout["components"]
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)

    def inputs(inst):
        pins = pins_of[components[inst]["master"]]
        return [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]

    def outputs(inst):
        pins = pins_of[components[inst]["master"]]
        return [p for p, d in pins.items() if d["direction"] == "OUTPUT"]

    category = {}
    for inst, comp in components.items():
        if comp["master"] in fill:
            continue
        if spare_cluster(inst):
            category[inst] = "spare cells"
        elif unit_of(inst):
            category[inst] = unit_of(inst)

    # Trees, from their leaves up
    single = {inst for inst in components if inst not in category and components[inst]["master"] not in fill
              and inputs(inst) == ["A"] and len(outputs(inst)) == 1}
    changed = True
    while changed:
        changed = False
        for inst in sorted(single):
            net = connections[inst].get(outputs(inst)[0])
            ends = loads.get(net) or []
            if ends and all(pin.endswith(TREE_PINS) or (load in category and category[load] == TREE_NAME and pin == "A")
                            for load, pin in ends):
                category[inst] = TREE_NAME
                single.discard(inst)
                changed = True

    # Backwards from the data inputs of named cells
    queue = deque()
    for inst, unit in list(category.items()):
        if unit in (TREE_NAME, "spare cells"):
            continue
        for pin in inputs(inst):
            if not pin.endswith(TREE_PINS) and pin != "SCD" and pin in connections[inst]:
                queue.append((connections[inst][pin], unit))
    while queue:
        net, unit = queue.popleft()
        source = driver.get(net)
        if source is None or source[0] == "PIN" or source[0] in category:
            continue
        category[source[0]] = unit
        for pin in inputs(source[0]):
            if pin in connections[source[0]]:
                queue.append((connections[source[0]][pin], unit))

    # Forwards from their drivers
    changed = True
    while changed:
        changed = False
        for inst, comp in components.items():
            if inst in category or comp["master"] in fill:
                continue
            units = Counter(category.get(driver.get(connections[inst].get(pin), ("PIN",))[0]) for pin in inputs(inst))
            units.pop(None, None)
            units.pop(TREE_NAME, None)
            if units:
                category[inst] = units.most_common(1)[0][0]
                changed = True
    for inst, comp in components.items():
        if inst not in category and comp["master"] not in fill:
            category[inst] = "other"
    return category


# DRAWING

def colour(text):
    return int(text.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser(description="Draws the routed layout with its standard cells shaded by unit.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--pins", nargs="+", required=True, help="SIDE:LABEL for each side with pins")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    layout = read_def(args.definition)
    components = layout["components"]
    dbu = layout["dbu"]
    fill = set(settings["FILL_CELLS"].split())
    category = assign_units(layout, macros, fill)

    cells = Counter(c for inst, c in category.items() if macros[components[inst]["master"]]["class"] != "BLOCK")
    units = [u for u, _ in cells.most_common() if u not in (TREE_NAME, "spare cells", "other")]
    if len(units) > len(PALETTE):
        sys.exit(f"unit_picture.py: {len(units)} units for {len(PALETTE)} colours")
    legend = [(u, PALETTE[i]) for i, u in enumerate(units)] + \
             [(name, shade) for name, shade in ((TREE_NAME, TREES), ("other", OTHER), ("spare cells", SPARES))
              if cells[name]]
    print("unit_picture.py: " + ", ".join(f"{name} {cells[name]}" for name, _ in legend))

    out = db.Layout()
    out.dbu = 1.0 / dbu
    top = out.create_cell("UNITS")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = out.layer(len(layers) + 1, 0)
        return layers[name]

    # Die, memories and cells
    die = layout["die"]
    top.shapes(layer("die")).insert(db.Box(*die))
    for inst, comp in components.items():
        if inst not in category or comp["at"] is None:
            continue
        width, height = macros[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = comp["at"]
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if macros[comp["master"]]["class"] == "BLOCK":
            top.shapes(layer("memories")).insert(box)
            parts = inst.replace("\\", "").split(".")
            label = db.Text(parts[-2] if len(parts) > 1 else parts[0], db.Trans(box.center()))
            label.size = round(28 * dbu)
            label.halign, label.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            top.shapes(layer("labels")).insert(label)
        else:
            top.shapes(layer(category[inst])).insert(box)

    # Pin groups: a bar along each edge over the span of its pins, labelled outside the die
    sides = {}
    margin = round(3 * dbu)
    for pin, data in layout["pins"].items():
        if data["use"] in ("POWER", "GROUND") or data["at"] is None:
            continue
        x, y = data["at"]
        side = min((abs(x - die[0]), "west"), (abs(die[2] - x), "east"), (abs(die[3] - y), "north"),
                   (abs(y - die[1]), "south"))[1]
        sides.setdefault(side, []).append((x, y))
    labels = dict(item.split(":", 1) for item in args.pins)
    unknown = sorted(set(sides) - set(labels))
    if unknown:
        sys.exit(f"unit_picture.py: pins on the {' and '.join(unknown)} side without a label")
    bar = round(8 * dbu)
    text_size = round(26 * dbu)
    for side, points in sides.items():
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        if side in ("west", "east"):
            x = die[0] - margin - bar if side == "west" else die[2] + margin
            box = db.Box(x, min(ys), x + bar, max(ys))
            at = db.Point(x - margin - text_size // 3 if side == "west" else x + bar + margin + text_size, box.center().y)
            trans = db.Trans(db.Trans.R90, at.x, at.y)
        else:
            y = die[3] + margin if side == "north" else die[1] - margin - bar
            box = db.Box(min(xs), y, max(xs), y + bar)
            trans = db.Trans(db.Point(box.left, y + bar + margin + text_size // 3 if side == "north" else
                                      y - margin - text_size))
        top.shapes(layer("pins")).insert(box)
        text = db.Text(f"{labels[side]} ({len(points)} pins)", trans)
        text.size = text_size
        text.halign = db.HAlign.HAlignLeft if side in ("north", "south") else db.HAlign.HAlignCenter
        top.shapes(layer("labels")).insert(text)

    # Legend below the die, in columns as wide as their longest entry, whose text takes about 0.8 of its size a
    # character
    columns = 3
    row_pitch = round(40 * dbu)
    swatch = round(24 * dbu)
    entries = [f"  {name} ({cells[name]:,})" for name, _ in legend]
    rows = -(-len(legend) // columns)
    lefts = [die[0]]
    for column in range(columns):
        longest = max(map(len, entries[column * rows:(column + 1) * rows]), default=0)
        lefts.append(lefts[-1] + swatch + round(0.8 * 24 * dbu * longest) + round(60 * dbu))
    legend_top = die[1] - round(70 * dbu)
    for index, (name, shade) in enumerate(legend):
        x = lefts[index // rows]
        y = legend_top - (index % rows) * row_pitch
        top.shapes(layer(name)).insert(db.Box(x, y - swatch, x + swatch, y))
        # The text starts at the swatch, which hides the mark that the viewer draws at its origin.
        text = db.Text(entries[index], db.Trans(db.Point(x + swatch, y - swatch // 2)))
        text.size = round(24 * dbu)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer("labels")).insert(text)
    bottom = legend_top - rows * row_pitch

    # VIEW
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "3"),
                       ("apply-text-trans", "true"), ("text-color", "#000000"), ("text-visible", "true")):
        view.set_config(key, value)
    view.show_layout(out, False)
    view.max_hier()
    view.clear_layers()
    shades = dict(legend)
    shades.update({"die": "#f4f4f4", "memories": "#cfd8dc", "pins": "#000000", "labels": "#000000"})
    for name, index in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{out.get_info(index).layer}/0@1"
        properties.fill_color = colour(shades[name])
        properties.frame_color = colour("#607d8b" if name in ("memories", "die") else shades[name])
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    pad = round(60 * dbu)
    right = max(die[2], lefts[-1])
    area = db.DBox(die[0] - pad, bottom - pad, right + pad, die[3] + pad + text_size) * out.dbu
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area, False)
    print(f"unit_picture.py: {args.width} x {height} pixels written to {args.out}")


if __name__ == "__main__":
    main()
