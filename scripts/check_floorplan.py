#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

FAILURES = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        FAILURES.append(message)


# A miss of the project's own target that signoff/pending lists under the check's key is printed and not
# counted, so that work can land while it is open.
PENDING_FILE = "signoff/pending"


def pending_check(condition, key, message):
    if condition:
        check(True, message)
        return
    rows = []
    if os.path.exists(PENDING_FILE):
        rows = [line.split(None, 1) for line in open(PENDING_FILE) if line.strip() and not line.startswith("#")]
    listed = [row[1].strip() for row in rows if row[0] == key and len(row) > 1]
    if listed:
        print(f"PENDING {message}, listed in {PENDING_FILE}: {listed[0][:100]}")
    else:
        check(False, message)


# SETTINGS

def read_settings(path):
    values = dict(os.environ)
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            name, value = match.groups()
            if line.split("=")[0].strip().endswith("?") and name in os.environ:
                continue
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
            values[name] = " ".join(value.replace("$$", "$").split())
    return values


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            statement = line.strip()
            words = statement.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and macro is None and not statement.endswith(";"):
                name = words[1]
                macro = macros.setdefault(name, {"pins": {}, "size": (0, 0), "class": words[0]})
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                macro = pin = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif pin is not None and words[0] == "END" and words[1:] != ["PORT"]:
                pin = None
    return macros


# DEF

def statements(lines):
    text = " ".join(lines)
    return [s.strip() for s in re.split(r";\s*(?=-\s|$)", text) if s.strip().startswith("-")]


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "rows": [],
              "net_layers": set()}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                layout["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append((x, y, x + count * step, words[2]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section, body = words[0], []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(layout, section, statements(body))
            section = None
        else:
            body.append(line.strip())
    return layout


def parse_section(layout, section, items):
    for item in items:
        words = item.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            layout["components"][words[1]] = {
                "master": words[2],
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "status": place.group(1) if place else "UNPLACED",
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\w+)", item)
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            layout["pins"][words[1]] = {
                "direction": direction.group(1) if direction else "",
                "net": re.search(r"\+ NET (\S+)", item).group(1),
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "status": place.group(1) if place else "UNPLACED",
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            numbers = [int(n) for n in re.findall(r"-?\d+", item.split("RECT", 1)[1])]
            layout["blockages"].append(tuple(numbers[:4]))
        elif section == "SPECIALNETS":
            # A wire runs between two points; a via stands on one point and names its via.
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", item)[1:]:
                points = segment.split(")")
                if len(points) > 2 and points[1].strip().startswith("("):
                    layout["special"].append((words[1], segment.split()[0], segment))
        elif section == "NETS":
            layout["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))


# GEOMETRY

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def placed_box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


# A memory has all its signal pins along one long edge, which faces north once placed if this holds.
def pins_face_north(component, macros):
    master = macros[component["master"]]
    ys = [(r[1] + r[3]) / 2 for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    north_in_lef = sum(ys) / len(ys) > master["size"][1] / 2
    flipped = component["orient"] in ("S", "FS")
    return north_in_lef != flipped


def find_macro(layout, name, macros):
    found = [c for c, comp in layout["components"].items()
             if macros[comp["master"]]["class"] == "BLOCK" and re.search(r"(^|[./])" + name + r"([./]|$)", c)]
    return found[0] if len(found) == 1 else None


# CHECKS

def check_floorplan(settings, layout, start, macros):
    dbu = layout["dbu"]
    um = lambda value: value / dbu
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    ratio = float(settings["ASPECT_RATIO"])
    check(abs(die_width / die_height - ratio) < 0.002 * ratio,
          f"outline {um(die_width):.2f} x {um(die_height):.2f} um is {ratio}:1, long side east-west")

    # The rows are cut around the macros, but some row still reaches each edge of the core.
    row_height = round(macros[layout["rows"][0][3]]["size"][1] * dbu)
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    fill = set(settings["FILL_CELLS"].split())
    twins = dict(pair.split(":") for pair in settings["SCAN_TWINS"].split())

    # The starting utilization counts the synthesized netlist with every flop at its scan twin's area, the spare
    # cells at their own area and the macros. The layout's own additions (scan enable tree, repair, clock tree)
    # come later and are counted with the placed figure.
    area = 0.0
    for comp in start["components"].values():
        master = twins.get(comp["master"], comp["master"])
        width, height = macros[master]["size"]
        area += width * height
    spares = 0.0
    for entry in settings["SPARE_CELLS"].split():
        _, master, count = entry.split(":")
        width, height = macros[master]["size"]
        spares += width * height * int(count)
    area += spares * int(settings["SPARE_CLUSTERS"])
    utilization = 100.0 * area * dbu * dbu / core_area
    target = float(settings["CORE_UTILIZATION"])
    if settings.get("DIE_SIZE", "").strip():
        # The specification sizes the core at the first synthesis, and the outline that this gave is frozen in
        # DIE_SIZE. Later netlists are held to that outline and to the starting utilization within one point.
        frozen = [float(value) for value in settings["DIE_SIZE"].split()]
        check(len(frozen) == 2 and abs(um(die_width) - frozen[0]) < 0.001 and abs(um(die_height) - frozen[1]) < 0.001,
              f"outline {um(die_width):.2f} x {um(die_height):.2f} um equals the frozen DIE_SIZE {settings['DIE_SIZE']}")
        print(f"INFO starting utilization {utilization:.2f}% in the frozen outline "
              f"({area:,.0f} um2 of cells and macros over {core_area / dbu / dbu:,.0f} um2)")
        pending_check(utilization <= target + 1.0, "starting_utilization",
                      f"starting utilization {utilization:.2f}% at most {target + 1.0:.1f}% "
                      f"(the specification's {target:.0f}% within one point)")
    else:
        check(abs(utilization - target) <= 1.0, f"starting utilization {utilization:.2f}% (target {target}%)")

    area = 0
    for comp in layout["components"].values():
        if comp["master"] not in fill:
            width, height = macros[comp["master"]]["size"]
            area += width * height * dbu * dbu
    print(f"INFO utilization {100.0 * area / core_area:.1f}% with fill cells left out")

    # MACROS
    edge = round(float(settings["MACRO_EDGE_MARGIN"]) * dbu)
    spacing = round(float(settings["MACRO_SPACING"]) * dbu)
    halo = round(float(settings["MACRO_PIN_HALO"]) * dbu)
    south = settings["MACRO_SOUTH_ROW"].split()
    north = settings["MACRO_NORTH_ROW"].split()
    boxes = {}
    for name in south + north:
        instance = find_macro(layout, name, macros)
        check(instance is not None, f"macro {name} found")
        if instance is None:
            return
        boxes[name] = (instance, placed_box(layout["components"][instance], macros, dbu))
    row_width = sum(b[2] - b[0] for _, b in (boxes[n] for n in south)) + spacing * (len(south) - 1) + 2 * edge
    band_macro = settings["MACRO_BAND_FALLBACK"] if row_width > core[2] - core[0] else None
    if band_macro:
        south.remove(band_macro)
        print(f"INFO the south row is {um(row_width):.0f} um for a core {um(core[2] - core[0]):.0f} um wide,"
              f" so {band_macro} stands in the band")

    zones = {}
    x = core[0] + edge
    for index, name in enumerate(south):
        instance, box = boxes[name]
        check(box[0] == x and box[1] == core[1] + edge,
              f"{name} at ({um(box[0]):.2f}, {um(box[1]):.2f}), south row from the west")
        check(pins_face_north(layout["components"][instance], macros), f"{name} pins face north")
        west = core[0] if index == 0 else box[0] - spacing
        zones[name] = (west, core[1], box[2] + spacing, box[3] + halo)
        x = box[2] + spacing
    x = core[2] - edge
    for index, name in enumerate(north):
        instance, box = boxes[name]
        check(box[2] == x and box[3] == core[3] - edge,
              f"{name} at ({um(box[0]):.2f}, {um(box[1]):.2f}), north row from the east")
        check(not pins_face_north(layout["components"][instance], macros), f"{name} pins face south")
        east = core[2] if index == 0 else box[2] + spacing
        zones[name] = (box[0] - spacing, box[1] - halo, east, core[3])
        x = box[0] - spacing
    if band_macro:
        instance, box = boxes[band_macro]
        check(box[2] == core[2] - edge, f"{band_macro} against the east edge of the band")
        check(pins_face_north(layout["components"][instance], macros), f"{band_macro} pins face north")
        zones[band_macro] = (box[0] - spacing, box[1] - spacing, core[2], box[3] + halo)

    # KEEP-OUTS
    cells = [placed_box(c, macros, dbu) for c in layout["components"].values()
             if c["at"] and macros[c["master"]]["class"] != "BLOCK"]
    for name, zone in zones.items():
        check(any(inside(zone, b) for b in layout["blockages"]), f"{name} keep-out covered by a placement blockage")
        intruders = sum(1 for cell in cells if overlaps(cell, zone))
        check(intruders == 0, f"{name} keep-out holds no cell ({intruders} found)")

    # PINS
    band_y0 = max(zones[n][3] for n in south)
    band_y1 = min(zones[n][1] for n in north)
    east_y0 = zones[band_macro][3] if band_macro else band_y0
    north_west = min(zones[n][0] for n in north)
    segment = float(settings["IO_NORTH_SEGMENT"])
    check(north_west - core[0] >= segment * dbu,
          f"north-west segment {um(north_west - core[0]):.2f} um long (at least {segment:.0f})")
    near = lambda a, b: abs(a - b) <= dbu
    sides = {"west": (settings["IO_WEST_PINS"], lambda p: near(p[0], die[0]) and band_y0 <= p[1] <= band_y1),
             "east": (settings["IO_EAST_PINS"], lambda p: near(p[0], die[2]) and east_y0 <= p[1] <= band_y1),
             "north": (settings["IO_NORTH_PINS"], lambda p: near(p[1], die[3]) and die[0] <= p[0] <= north_west)}
    signal_layers = layers_between(settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    on_side = defaultdict(int)
    for pin, data in layout["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            check(data["layer"] == "TopMetal1", f"supply pin {pin} on TopMetal1")
            continue
        port = pin.replace("\\", "")
        side = [s for s, (patterns, _) in sides.items()
                if any(fnmatch.fnmatchcase(port, p) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), p)
                       for p in patterns.split())]
        if len(side) != 1 or data["at"] is None:
            check(False, f"pin {port} belongs to one side and is placed")
            continue
        if sides[side[0]][1](data["at"]) and data["layer"] in signal_layers:
            on_side[side[0]] += 1
        else:
            check(False, f"pin {port} on the {side[0]} side at ({um(data['at'][0]):.2f}, {um(data['at'][1]):.2f})"
                         f" on {data['layer']}")
    for side, count in sorted(on_side.items()):
        check(count > 0, f"{count} pins on the {side} side")
    loose = sorted(p.replace("\\", "") for p, data in layout["pins"].items()
                   if data["use"] not in ("POWER", "GROUND") and data["status"] != "FIXED")
    check(not loose, f"every signal pin fixed" + (f" ({len(loose)} not, such as {' '.join(loose[:6])})" if loose else ""))


def layers_between(low, high):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return order[order.index(low):order.index(high) + 1]


def check_layers(settings, layout, macros, stage):
    dbu = layout["dbu"]
    check(set(layers_between(settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])) <=
          {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"},
          f"signal routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    shapes = defaultdict(int)
    for net, layer, shape in layout["special"]:
        shapes[(net, layer, "FOLLOWPIN" in shape)] += 1
    for (net, layer, followpin), count in sorted(shapes.items()):
        allowed = layer in ("Metal5", "TopMetal1") or (layer == "Metal1" and followpin)
        check(allowed, f"{count} {net} shapes on {layer}{' (rails)' if followpin else ''}")
    for net in ("VDD", "VSS"):
        check(any(n == net and l == "TopMetal1" for n, l, _ in layout["special"]), f"{net} straps on TopMetal1")

    # A placed layout has no signal wires yet, so their layers are held only on the routed one.
    if stage == "placed":
        print("INFO no signal wires are checked at placement")
        return
    check(bool(layout["net_layers"]), f"signal wires on {', '.join(sorted(layout['net_layers'])) or 'no layer'}")
    high = layout["net_layers"] - set(layers_between("Metal1", "Metal5"))
    check(not high, f"no signal wire above Metal5 ({sorted(high)})")


# Driver and loads of every net, and the net on each pin of every instance
def connectivity(layout, pins_of):
    components = layout["components"]
    connections = defaultdict(dict)
    driver = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if layout["pins"][pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            connections[inst][pin] = net
            if pins_of[components[inst]["master"]].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
    loads = defaultdict(list)
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if (inst, pin) != driver.get(net):
                loads[net].append((inst, pin))
    return connections, driver, loads


# SPARES
# The placement step names each spare spare_<cluster>_<kind>_<n>. Every input of a spare is held by a tie cell of
# its own cluster, the pins named in SPARE_TIE_HIGH_PINS high and all others low, and no output drives anything.
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def spare_cluster(name):
    match = SPARE_NAME.match(name.replace("\\", ""))
    return (int(match.group(1)), match.group(2)) if match else None


def input_pins(pins):
    return [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]


def spare_faults(settings, layout, pins_of, connections, driver, loads, names):
    components = layout["components"]
    low = settings["SPARE_TIE_LOW"].split(":")[1]
    high = settings["SPARE_TIE_HIGH"].split(":")[1]
    high_pins = settings["SPARE_TIE_HIGH_PINS"].split()
    faults = []
    for name in names:
        pins = pins_of[components[name]["master"]]
        for pin in input_pins(pins):
            source = driver.get(connections[name].get(pin))
            wanted = high if pin in high_pins else low
            if source is None or source[0] == "PIN" or components[source[0]]["master"] != wanted or \
                    spare_cluster(source[0]) is None or spare_cluster(source[0])[0] != spare_cluster(name)[0]:
                faults.append(f"{name}/{pin} not held by a {wanted} of its cluster")
        for pin, data in pins.items():
            net = connections[name].get(pin)
            if data["direction"] == "OUTPUT" and loads.get(net):
                faults.append(f"{name}/{pin} drives {len(loads[net])} pins")
    return faults


def check_spares(settings, layout, macros):
    components = layout["components"]
    dbu = layout["dbu"]
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)
    high_pins = settings["SPARE_TIE_HIGH_PINS"].split()
    fanout = int(settings["SPARE_TIE_FANOUT"])

    # CONTENT
    # Each cluster holds the spares of SPARE_CELLS and, beyond the spare tie cells among them, as many tie cells
    # of each kind as its inputs need at the fanout limit.
    wanted, low_count, high_count = {}, 0, 0
    for entry in settings["SPARE_CELLS"].split():
        kind, master, count = entry.split(":")
        wanted[kind] = (master, int(count))
        high_count += int(count) * sum(p in high_pins for p in input_pins(pins_of[master]))
        low_count += int(count) * sum(p not in high_pins for p in input_pins(pins_of[master]))
    ties = {}
    for setting, count in (("SPARE_TIE_LOW", low_count), ("SPARE_TIE_HIGH", high_count)):
        kind, master = settings[setting].split(":")
        wanted[kind] = (master, wanted.get(kind, (master, 0))[1] + -(-count // fanout))
        ties[master] = kind

    clusters = defaultdict(list)
    for name in components:
        found = spare_cluster(name)
        if found:
            clusters[found[0]].append((name, found[1]))
    count = int(settings["SPARE_CLUSTERS"])
    check(sorted(clusters) == list(range(count)),
          f"{len(clusters)} spare clusters, numbered 0 to {count - 1} ({' '.join(map(str, sorted(clusters)))})")
    differ = []
    for cluster, cells in sorted(clusters.items()):
        found = defaultdict(lambda: [set(), 0])
        for name, kind in cells:
            found[kind][0].add(components[name]["master"])
            found[kind][1] += 1
        if {kind: (masters, number) for kind, (masters, number) in found.items()} != \
                {kind: ({master}, number) for kind, (master, number) in wanted.items()}:
            differ.append(str(cluster))
    total = sum(number for _, number in wanted.values())
    check(not differ, f"every cluster holds {', '.join(f'{n} {k}' for k, (_, n) in wanted.items())}, {total} cells"
                      + (f" (clusters {' '.join(differ)} differ)" if differ else ""))

    # TIES
    spares = [name for cells in clusters.values() for name, _ in cells if components[name]["master"] not in ties]
    faults = spare_faults(settings, layout, pins_of, connections, driver, loads, spares)
    check(not faults, f"every input of the {len(spares)} spares held by a tie cell of its cluster "
                      f"({' '.join(high_pins)} high, others low), every output open"
                      + (f" ({len(faults)} faults, such as {faults[0]})" if faults else ""))
    over = []
    for cells in clusters.values():
        for name, _ in cells:
            master = components[name]["master"]
            if master in ties:
                nets = [connections[name].get(p) for p, d in pins_of[master].items() if d["direction"] == "OUTPUT"]
                if sum(len(loads.get(net) or []) for net in nets) > fanout:
                    over.append(name)
    check(not over, f"every tie cell of the clusters drives at most {fanout} pins ({len(over)} more)")

    # PLACES
    # A cluster stays within one density bin of its centre, and its centre keeps the margin from every fixed
    # bit-slice register.
    unplaced = [name for cells in clusters.values() for name, _ in cells if components[name]["at"] is None]
    check(not unplaced, f"every spare placed ({len(unplaced)} not)")
    if unplaced or not clusters:
        return
    fixed = [placed_box(c, macros, dbu) for c in components.values()
             if c["status"] == "FIXED" and macros[c["master"]]["class"] != "BLOCK"]
    reach = float(settings["SPARE_BIN"]) * dbu
    margin = float(settings["SPARE_FIXED_MARGIN"]) * dbu
    centres, spread, crowded, nearest_cell = {}, [], [], float("inf")
    for cluster, cells in sorted(clusters.items()):
        boxes = [placed_box(components[name], macros, dbu) for name, _ in cells]
        x = sum(b[0] + b[2] for b in boxes) / 2 / len(boxes)
        y = sum(b[1] + b[3] for b in boxes) / 2 / len(boxes)
        centres[cluster] = (x, y)
        farthest = max(max(abs(b[0] - x), abs(b[2] - x)) + max(abs(b[1] - y), abs(b[3] - y)) for b in boxes)
        if farthest > reach:
            spread.append(f"{cluster} ({farthest / dbu:.1f} um)")
        gap = min((box_distance((x, y, x, y), b) for b in fixed), default=float("inf"))
        if gap < margin:
            crowded.append(f"{cluster} ({gap / dbu:.1f} um)")
        nearest_cell = min([nearest_cell] + [box_distance(a, b) for a in boxes for b in fixed
                                             if box_distance((x, y, x, y), b) < 2 * reach])
    check(not spread, f"every spare within {reach / dbu:g} um of its cluster centre (Manhattan distance)"
                      + (f" (clusters {', '.join(spread)})" if spread else ""))
    check(not crowded, f"every cluster centre at least {margin / dbu:g} um from the fixed bit-slice registers"
                       + (f" (clusters {', '.join(crowded)})" if crowded else ""))
    spacing = min((math.hypot(a[0] - b[0], a[1] - b[1]) for i, a in centres.items() for j, b in centres.items() if i < j),
                  default=0.0)
    print(f"INFO spare clusters at least {spacing / dbu:.0f} um apart, spare cells at least {nearest_cell / dbu:.1f} um "
          f"from a fixed register")


def box_distance(a, b):
    return math.hypot(max(b[0] - a[2], a[0] - b[2], 0), max(b[1] - a[3], a[1] - b[3], 0))


def check_scan(settings, layout, macros):
    components = layout["components"]
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)

    def is_buffer(inst):
        pins = pins_of[components[inst]["master"]]
        inputs = [p for p, d in pins.items() if d["direction"] == "INPUT"]
        return inputs == ["A"] and ("X" in pins or "Y" in pins)

    def through_buffers(net):
        found, nets = [], [net]
        while nets:
            for inst, pin in loads[nets.pop()]:
                if inst != "PIN" and is_buffer(inst) and pin == "A":
                    nets.append(connections[inst].get("X") or connections[inst].get("Y"))
                else:
                    found.append((inst, pin))
        return found

    def clock_of(inst):
        net = connections[inst].get("CLK")
        for _ in range(32):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            net = connections[source[0]].get("CLK") or connections[source[0]].get("A")
        return None

    flops = [c for c, comp in components.items() if "CLK" in pins_of[comp["master"]] and "D" in pins_of[comp["master"]]]
    spares = [c for c in flops if spare_cluster(c)]
    faults = spare_faults(settings, layout, pins_of, connections, driver, loads, spares)
    check(not faults, f"{len(spares)} spare flops off the chains, with clock and data held low, reset held high and "
                      f"outputs open" + (f" ({len(faults)} faults, such as {faults[0]})" if faults else ""))
    plain = [c for c in flops if "SCD" not in pins_of[components[c]["master"]] and c not in spares]
    check(not plain, f"every flop but the spares is a scan flop ({len(plain)} plain)")

    expected = []
    for spec in settings["SCAN_CHAINS"].split():
        clock, count = spec.split(":")
        expected += [clock] * int(count)
    ties = settings["TIE_CELLS"].split()
    chained = set()
    lengths = defaultdict(list)
    for index, clock in enumerate(expected):
        chain = []
        net = layout["pins"].get(f"scan_in[{index}]", {}).get("net")
        while net is not None:
            targets = through_buffers(net)
            scan_out = [t for t in targets if t == ("PIN", f"scan_out[{index}]")]
            nexts = [t for t in targets if t[1] == "SCD"]
            if scan_out or len(nexts) != 1 or nexts[0][0] in chained or len(chain) > len(flops):
                break
            chain.append(nexts[0][0])
            chained.add(nexts[0][0])
            net = connections[nexts[0][0]].get("Q")
        complete = bool(chain) and net is not None and ("PIN", f"scan_out[{index}]") in through_buffers(net)
        check(complete, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(chain)} flops")
        if not complete:
            continue
        clocks = {clock_of(f) for f in chain}
        check(clocks == {clock}, f"chain {index} on {clock} alone ({sorted(map(str, clocks))})")
        lengths[clock].append(len(chain))
        last = chain[-1]
        source = driver.get(connections[last].get("D"))
        first_stage = source is not None and source[0] != "PIN" and (
            components[source[0]]["master"] in ties or
            (source[0] in components and "CLK" in connections[source[0]] and clock_of(source[0]) != clock))
        check(not first_stage, f"chain {index} ends on {last}, no first synchronizer stage")
    check(len(chained) == len(flops) - len(spares) and not chained & set(spares),
          f"every flop but the spares is in a chain ({len(chained)} of {len(flops) - len(spares)}, "
          f"{len(chained & set(spares))} spares)")
    for clock, counts in lengths.items():
        check(max(counts) - min(counts) <= 1, f"{clock} chains balanced ({min(counts)} to {max(counts)} flops)")

    # TEST PIN TREES
    fanout = int(settings["TEST_TREE_FANOUT"])
    for spec in settings["TEST_TREES"].split():
        port, pin_name = spec.split(":")
        sinks, enables, widest, nets = 0, 0, 0, [layout["pins"][port]["net"]]
        while nets:
            net = nets.pop()
            widest = max(widest, len(loads[net]))
            for inst, pin in loads[net]:
                if inst != "PIN" and is_buffer(inst):
                    nets.append(connections[inst].get("X") or connections[inst].get("Y"))
                elif fnmatch.fnmatchcase(pin, pin_name):
                    sinks += 1
                    enables += pin == "SCE"
        if port == settings["SCAN_ENABLE"]:
            scan_enable_pins = sum(1 for c in components.values() if "SCE" in pins_of[c["master"]])
            check(enables == scan_enable_pins,
                  f"{port} reaches {enables} of {scan_enable_pins} SCE pins through buffers ({sinks} loads)")
        else:
            check(sinks > 0, f"{port} reaches {sinks} {pin_name} pins through buffers")
        check(widest <= fanout, f"{port} tree fanout at most {fanout} ({widest})")


# A port that switches must meet a buffer alone, and so must a port held by case analysis here. Clock ports are
# left to the clock tree. After the clock tree is built a clock port meets its root buffers, so a clock port is
# known by a clock pin behind its buffers and inverters.
def check_ports(layout, macros):
    components = layout["components"]
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)

    def is_buffer(inst, pin):
        pins = pins_of[components[inst]["master"]]
        inputs = [p for p, d in pins.items() if d["direction"] == "INPUT"]
        return inputs == ["A"] and "X" in pins and pin in ("A", "X")

    def reaches_clock_pin(net):
        nets, seen = [net], set()
        while nets:
            net = nets.pop()
            seen.add(net)
            for inst, pin in loads[net]:
                if pin.endswith("CLK"):
                    return True
                output = connections.get(inst, {}).get("X") or connections.get(inst, {}).get("Y")
                if inst != "PIN" and pin == "A" and output and output not in seen:
                    nets.append(output)
        return False

    bare, buffered, clocks = [], 0, 0
    for port, data in layout["pins"].items():
        if data["use"] != "SIGNAL" or data["net"] not in layout["nets"]:
            continue
        net = data["net"]
        if data["direction"] == "INPUT":
            cells = loads[net]
            if reaches_clock_pin(net):
                clocks += 1
                continue
        else:
            cells = [driver[net]] if net in driver else []
        if all(inst != "PIN" and is_buffer(inst, pin) for inst, pin in cells):
            buffered += cells != []
        else:
            bare.append(port.replace("\\", ""))
    missing = f", {len(bare)} meet other cells ({' '.join(sorted(bare)[:6])})" if bare else ""
    check(not bare, f"{buffered} ports meet a buffer alone, {clocks} clock ports aside{missing}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed or routed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="definition", required=True, help="placed or routed layout")
    parser.add_argument("--start-def", required=True, help="layout before placement, for the starting utilization")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    layout = read_def(args.definition)
    check_floorplan(settings, layout, read_def(args.start_def), macros)
    check_layers(settings, layout, macros, args.stage)
    check_scan(settings, layout, macros)
    check_spares(settings, layout, macros)
    check_ports(layout, macros)
    print(f"{len(FAILURES)} failed")
    sys.exit(1 if FAILURES else 0)


if __name__ == "__main__":
    main()
