#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

from pin_table import compare_abstracts, read_abstract

FAILURES = []
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
SOC_LAYERS = {"TopVia2", "TopMetal2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ("clk_core", "pclk")
CORNERS = ("slow", "typical", "fast")
INPUT_CHECKS = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
OUTPUT_ARCS = re.compile(r"^(rising|falling)_edge$")
TIMEOUT = 600


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        FAILURES.append(message)
    return condition


def listed(names, limit=8):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# TOOL SESSIONS
# Each session prints STEP lines between its parts and ends with DONE, so that a crash, an early exit or a Tcl
# error shows as a missing DONE. A warning or error inside a step fails that step.

def run_session(tool, body, name):
    if shutil.which(tool[0]) is None:
        check(False, f"{name}: {tool[0]} not found")
        return None
    script = "if {[catch {\n" + body + "\n} message]} { puts \"SESSION-ERROR $message\"; exit 1 }\nputs DONE\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run(tool + [file.name], capture_output=True, text=True, timeout=TIMEOUT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        check(False, f"{name}: no end after {TIMEOUT} s")
        return None
    finally:
        os.unlink(file.name)
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("SESSION-ERROR")]
    if not check(result.returncode == 0 and "DONE" in lines and not errors,
                 f"{name}: session ran to its end" + (f" ({errors[0]})" if errors else "")):
        print("\n".join(lines[-15:]))
        return None
    steps = {}
    step = None
    for line in lines:
        if line.startswith("STEP "):
            step = line[5:].strip()
            steps[step] = []
        elif step is not None:
            steps[step].append(line)
    return steps


def step_clean(steps, step, name):
    lines = steps.get(step)
    if not check(lines is not None, f"{name}: step reached"):
        return []
    faults = [line for line in lines if re.match(r"^\s*(\[?(ERROR|WARNING)|Error|Warning)", line)]
    check(not faults, f"{name}: no warning or error" + (f" ({faults[0].strip()})" if faults else ""))
    return lines


def check_spef(steps, corner):
    step_clean(steps, "spef", f"SPEF {corner}: read on the netlist")
    if not check("annotation" in steps, f"SPEF {corner}: annotation reported"):
        return
    unannotated = [line.split()[1] for line in steps["annotation"] if line.startswith(("UNANNOTATED", "UNKNOWN"))]
    check(not unannotated, f"SPEF {corner}: every driver with loads annotated"
          + (f" ({listed(unannotated)})" if unannotated else ""))


def sta_design(libs, netlist, design):
    reads = "\n".join(f"read_liberty {{{lib}}}" for lib in libs)
    return f"{reads}\nread_verilog {{{netlist}}}\nlink_design {design}\n"


# Unannotated drivers are allowed only where they drive nothing, as the unused SRAM outputs do.
SPEF_STEP = """
puts "STEP spef"
read_spef {%s}
puts "STEP annotation"
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \\d+ unannotated} $text]} { error "no annotation report" }
foreach line [split $text \\n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "UNKNOWN $name"
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "UNANNOTATED $name"
  }
}
"""

# Each port's paths in the flat design, with the clock of their other end.
PORT_STEP = """
puts "STEP ports"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set clocks {}
  if {$name ni {%s}} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 1]
      set side endpoint_clock
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 1]
      set side startpoint_clock
    }
    foreach path $paths {
      if {$path eq "NULL"} continue
      set clock [get_property $path $side]
      if {$clock ne "" && $clock ne "NULL"} { lappend clocks [get_name $clock] }
    }
  }
  puts "PORT $name $direction [lsort -unique $clocks]"
}
"""


# LIBERTY
# A plain reader of groups and attributes, enough for the pins and timing groups of a timing model.

def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            stack[-1]["attributes"][token] = value
            index += 3
            while index < len(tokens) and tokens[index] != ";" and tokens[index] not in "{}":
                index += 1
            index += tokens[index:index + 1] == [";"]
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = {"type": token, "name": arguments[0] if arguments else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"][token] = arguments
                index = close + 1 + (after == ";")
            continue
        index += 1
    if len(stack) != 1:
        raise ValueError("unbalanced groups")
    return root


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "bus":
            pins.update(liberty_pins(group))
        elif group["type"] == "pin":
            arcs = [(timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""))
                    for timing in group["groups"] if timing["type"] == "timing"]
            insertion = [float(table["attributes"]["values"][0].split(",")[-1])
                         for timing in group["groups"] if timing["type"] == "timing"
                         and timing["attributes"].get("timing_type") == "max_clock_tree_path"
                         for table in timing["groups"] if table["type"] == "cell_rise"]
            pins[group["name"]] = {"direction": group["attributes"].get("direction"),
                                   "clock": group["attributes"].get("clock") == "true", "arcs": arcs,
                                   "insertion": insertion[0] if insertion else None}
    return pins


def check_liberty(path, corner, design, ports):
    name = f"Liberty {corner}"
    with open(path) as file:
        text = file.read()
    try:
        library = parse_liberty(text)
    except (ValueError, IndexError):
        library = None
    if not check(library is not None, f"{name}: parsed to its end"):
        return {}
    cells = [group for lib in library["groups"] for group in lib["groups"]
             if group["type"] == "cell" and group["name"] == design]
    if not check(len(cells) == 1, f"{name}: one cell {design}"):
        return {}
    pins = liberty_pins(cells[0])
    missing = set(ports) - set(pins)
    check(not missing, f"{name}: every port is a pin ({len(ports)} ports)" + (f", missing {listed(missing)}" if missing else ""))
    extra = set(pins) - set(ports)
    check(not extra, f"{name}: no pin that the netlist lacks" + (f" ({listed(extra)})" if extra else ""))
    for clock in CLOCKS:
        check(clock in pins and pins[clock]["clock"], f"{name}: {clock} is a clock pin")

    unmatched = []
    timed = 0
    for port, (direction, clocks) in ports.items():
        if port not in pins:
            continue
        pattern = INPUT_CHECKS if direction == "input" else OUTPUT_ARCS
        related = {pin for pin, kind in pins[port]["arcs"] if pattern.match(kind)}
        for clock in clocks:
            timed += 1
            if clock not in related:
                unmatched.append(f"{port}/{clock}")
    check(not unmatched, f"{name}: an arc for each of the design's {timed} port and clock pairs"
          + (f", missing {listed(unmatched)}" if unmatched else ""))
    untimed = sorted(port for port, (direction, clocks) in ports.items() if not clocks and port not in CLOCKS)
    print(f"INFO {name}: ports with no timed path in the design, so no arc: {listed(untimed, 40)}")
    return pins


# LEF

LEF_SESSION = """
read_lef {%s}
puts "STEP abstract"
read_lef {%s}
puts "STEP pins"
set master [[ord::get_db] findMaster %s]
if {$master eq "NULL"} { error "no macro %s" }
puts "SIZE [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [$master getType]"
proc box {kind name box} {
  puts "$kind $name [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach mterm [$master getMTerms] {
  puts "PIN [$mterm getName] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] { box SHAPE [$mterm getName] $shape }
  }
}
foreach shape [$master getObstructions] { box OBSTRUCTION - $shape }
"""


def check_lef(path, tech_lef, design, ports):
    steps = run_session(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"],
                        LEF_SESSION % (tech_lef, path, design, design), "LEF")
    if steps is None:
        return None
    step_clean(steps, "abstract", "LEF: read with the technology LEF")
    pins, obstructions, size = {}, set(), None
    for line in steps.get("pins", []):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 3:
            pins[words[1]] = {"use": words[2], "shapes": set()}
        elif words[:1] == ["SHAPE"] and len(words) == 7 and words[1] in pins:
            pins[words[1]]["shapes"].add((words[2],) + tuple(round(float(value), 3) for value in words[3:]))
        elif words[:1] == ["OBSTRUCTION"] and len(words) == 7:
            obstructions.add(words[2])
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[2]))
            check(words[3] == "BLOCK", f"LEF: {design} is of class BLOCK")
    for pin in pins.values():
        pin["layers"] = {shape[0] for shape in pin["shapes"]}
    missing = set(ports) - set(pins)
    check(not missing, f"LEF: every port is a pin ({len(ports)} ports)" + (f", missing {listed(missing)}" if missing else ""))
    extra = set(pins) - set(ports) - set(SUPPLIES)
    check(not extra, f"LEF: no signal pin that the netlist lacks" + (f" ({listed(extra)})" if extra else ""))
    misplaced = [p for p in ports if p in pins and not (pins[p]["layers"] and pins[p]["layers"] <= SIGNAL_LAYERS)]
    check(not misplaced, "LEF: every signal pin has shapes, on Metal1 to Metal5 only"
          + (f" ({listed(misplaced)})" if misplaced else ""))
    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        check(pin is not None and pin["use"] == use and pin["layers"] == {SUPPLY_LAYER},
              f"LEF: {supply} is a {use} pin on {SUPPLY_LAYER} only" + (f" ({' '.join(sorted(pin['layers']))})" if pin else ""))
    check(obstructions == SIGNAL_LAYERS, f"LEF: obstructions on Metal1 to Metal5 exactly, none on {SUPPLY_LAYER} "
          f"or above ({' '.join(sorted(obstructions))})")
    top = [name for name, pin in pins.items() if pin["layers"] & SOC_LAYERS]
    check(not top and not obstructions & SOC_LAYERS, f"LEF: nothing on {' '.join(sorted(SOC_LAYERS))}"
          + (f" ({listed(top)})" if top else ""))
    return size, pins


# RELEASE 1.0
# A later netlist must drop into the SoC in place of release 1.0, so the outline and every pin of the new LEF,
# supplies included, must equal that release's LEF.

def check_release(path, release_path, design):
    try:
        new = read_abstract(path, design)
        release = read_abstract(release_path, design)
    except (OSError, ValueError) as error:
        check(False, f"release 1.0: both LEF read ({error})")
        return
    outline, pins = compare_abstracts(new, release)
    check(not outline, "release 1.0: CLASS, FOREIGN, ORIGIN, SIZE, SITE and SYMMETRY equal"
          + (f" ({'; '.join(outline)})" if outline else ""))
    check(not pins, f"release 1.0: the same {len(release['pins'])} pins, each with its DIRECTION, USE, PORT layers "
          f"and RECT" + (f" ({len(pins)} differ)" if pins else ""))
    for line in pins[:20]:
        print(f"  {line}")
    if len(pins) > 20:
        print(f"  and {len(pins) - 20} more")


# DEF PINS
# The block's own pins as placed in the routed layout, in microns. Each shape is turned by the pin's orientation
# about its placement point.

ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def_pins(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise ValueError("no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    outline = tuple(int(value) / dbu for value in die.groups())
    pins = {}
    for item in section.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)", item)
        if not name:
            continue
        shapes = set()
        for port in re.split(r"\+\s+PORT\b", item)[1:] or [item]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                raise ValueError(f"pin {name.group(1)} is not placed")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            a, b, c, d = ORIENT[orient]
            for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                              r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                xa, ya, xb, yb = (int(value) for value in corners)
                points = [(x0 + a * x + b * y, y0 + c * x + d * y) for x, y in ((xa, ya), (xb, yb))]
                xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
                shapes.add((layer, round(xs[0] / dbu, 3), round(ys[0] / dbu, 3), round(xs[1] / dbu, 3),
                            round(ys[1] / dbu, 3)))
        if not shapes:
            raise ValueError(f"pin {name.group(1)} has no shape")
        pins[name.group(1)] = shapes
    if len(pins) != int(section.group(1)):
        raise ValueError(f"PINS announces {section.group(1)} pins and holds {len(pins)}")
    return outline, pins


def sides(shapes, outline, limit=0.001):
    found = set()
    for _, x0, y0, x1, y1 in shapes:
        if abs(x0 - outline[0]) < limit:
            found.add("west")
        if abs(x1 - outline[2]) < limit:
            found.add("east")
        if abs(y0 - outline[1]) < limit:
            found.add("south")
        if abs(y1 - outline[3]) < limit:
            found.add("north")
    return found


def check_pins_against_def(path, size, pins):
    try:
        outline, placed = read_def_pins(path)
    except (OSError, ValueError, KeyError) as error:
        check(False, f"DEF: pins read ({error})")
        return
    check(abs(outline[2] - outline[0] - size[0]) < 0.001 and abs(outline[3] - outline[1] - size[1]) < 0.001,
          f"DEF: die {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um equals the LEF size")
    offset = outline[:2]
    shifted = {name: {(s[0], round(s[1] - offset[0], 3), round(s[2] - offset[1], 3), round(s[3] - offset[0], 3),
                       round(s[4] - offset[1], 3)) for s in shapes} for name, shapes in placed.items()}
    box = (0.0, 0.0, size[0], size[1])
    check(set(shifted) == set(pins), f"LEF and DEF: the same {len(pins)} pin names" +
          (f" (LEF only {listed(set(pins) - set(shifted))}; DEF only {listed(set(shifted) - set(pins))})"
           if set(shifted) != set(pins) else ""))
    common = sorted(set(shifted) & set(pins))
    layers = [n for n in common if {s[0] for s in shifted[n]} != pins[n]["layers"]]
    check(not layers, f"LEF and DEF: every pin on the same layers" + (f" ({listed(layers)})" if layers else ""))
    moved = [n for n in common if shifted[n] != pins[n]["shapes"]]
    check(not moved, f"LEF and DEF: every pin shape at the same position" + (f" ({listed(moved)})" if moved else ""))
    turned = [n for n in common if sides(shifted[n], box) != sides(pins[n]["shapes"], box)]
    check(not turned, f"LEF and DEF: every pin on the same sides" + (f" ({listed(turned)})" if turned else ""))
    count = {}
    for name in common:
        if name not in SUPPLIES:
            for side in sides(pins[name]["shapes"], box) or {"inside"}:
                count[side] = count.get(side, 0) + 1
    print("INFO LEF: signal pins by side, " + ", ".join(f"{side} {count[side]}" for side in sorted(count)))


# GDS
# TopMetal1 of the layout must be exactly the supply pins of the LEF, and nothing may lie on the SoC's layers.

def read_layer_map(path):
    layers = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[0] != "NAME":
                layers.setdefault(words[0], []).append((words[1].split(","), int(words[2]), int(words[3])))
    return layers


def check_gds(path, design, size, pins, layer_map):
    try:
        import klayout.db as db
    except ImportError:
        check(False, "GDS: KLayout's Python module not found")
        return
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if not check(top is not None and [c.name for c in layout.top_cells()] == [design], f"GDS: one top cell {design}"):
        return
    box = top.dbbox()
    print(f"INFO GDS: top cell {box.width():.2f} x {box.height():.2f} um")
    if size is not None:
        check(abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01,
              f"GDS: outline equals the LEF size {size[0]:.2f} x {size[1]:.2f} um")
    try:
        layers = read_layer_map(layer_map)
    except OSError as error:
        check(False, f"GDS: layer map read ({error})")
        return
    drawn = [(layer, datatype) for purposes, layer, datatype in layers.get(SUPPLY_LAYER, []) if "NET" in purposes]
    numbers = {layer for name in SOC_LAYERS for _, layer, _ in layers.get(name, [])}
    if not check(len(set(drawn)) == 1 and len(numbers) == len(SOC_LAYERS),
                 f"GDS: layer numbers of {SUPPLY_LAYER} and {' '.join(sorted(SOC_LAYERS))} in the layer map"):
        return
    soc = [f"{info.layer}/{info.datatype}" for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())
           if info.layer in numbers and not db.Region(top.begin_shapes_rec(index)).is_empty()]
    check(not soc, f"GDS: no shape on {' '.join(sorted(SOC_LAYERS))}" + (f" ({' '.join(soc)})" if soc else ""))
    index = layout.find_layer(*drawn[0])
    supply = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    lef = db.Region()
    for name in SUPPLIES:
        for _, x0, y0, x1, y1 in (pins or {}).get(name, {}).get("shapes", ()):
            lef.insert(db.Box(*(round(value / layout.dbu) for value in (x0, y0, x1, y1))))
    difference = supply ^ lef.merged()
    check(not lef.is_empty() and difference.is_empty(), f"GDS: {SUPPLY_LAYER} equals the LEF's VDD and VSS pins "
          f"({supply.count()} shapes" + (f", {difference.area() * layout.dbu ** 2:.1f} um2 apart)" if not difference.is_empty() else ")"))


# NETLIST WITH SUPPLIES
# The same instances as the plain netlist, each joined to VDD and VSS, which are ports of the module.

def verilog_instances(path, design):
    with open(path) as file:
        text = file.read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(design), text, re.S)
    if not module:
        raise ValueError(f"no module {design}")
    ports = set(re.findall(r"[\\\w\[\]$.]+", module.group(1)))
    instances = {}
    for statement in module.group(2).split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            instances[match.group(2)] = match.group(3)
    return ports, instances


def check_power_netlist(path, plain, design):
    try:
        power_ports, power = verilog_instances(path, design)
        plain_ports, instances = verilog_instances(plain, design)
    except (OSError, ValueError) as error:
        check(False, f"netlist with supplies: read ({error})")
        return
    check(power_ports == plain_ports | set(SUPPLIES), "netlist with supplies: the ports of the netlist and "
          + " ".join(SUPPLIES) + (f" (apart {listed(power_ports ^ (plain_ports | set(SUPPLIES)))})"
                                 if power_ports != plain_ports | set(SUPPLIES) else ""))
    check(set(power) == set(instances), f"netlist with supplies: the {len(instances)} instances of the netlist"
          + (f" (apart {listed(set(power) ^ set(instances))})" if set(power) != set(instances) else ""))
    unjoined = [name for name, pins in power.items() if not all(f"({supply})" in pins for supply in SUPPLIES)]
    check(not unjoined, "netlist with supplies: every instance joined to " + " and ".join(SUPPLIES)
          + (f" ({listed(unjoined)})" if unjoined else ""))


# MANIFEST AND HEADERS

def check_manifest(folder):
    path = os.path.join(folder, "manifest.txt")
    if not check(os.path.isfile(path), "manifest: present"):
        return
    listed_files = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[0]) or not words[1].isdigit():
                check(False, f"manifest: line {number} reads as SHA-256, size and name")
                return
            listed_files[words[2]] = (words[0], int(words[1]))
    present = {name for name in os.listdir(folder) if not name.startswith("manifest.")}
    check(set(listed_files) == present, f"manifest: lists every view ({len(present)} files)" +
          (f", unlisted {listed(present - set(listed_files))}" if present - set(listed_files) else "") +
          (f", absent {listed(set(listed_files) - present)}" if set(listed_files) - present else ""))
    wrong = []
    for name, (digest, size) in listed_files.items():
        full = os.path.join(folder, name)
        if name in present and (os.path.getsize(full) != size or sha256(full) != digest):
            wrong.append(name)
    check(not wrong, "manifest: every size and SHA-256 equals the file's" + (f" ({listed(wrong)})" if wrong else ""))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_header(path, view):
    with open(path) as file:
        first = file.readline()
    check("Generated by make views" in first, f"{view}: first line says that make views generated it")


def check_spef_corners(files):
    # The corners are one extraction with a scaled capacitance unit, so the files differ in that line alone.
    handles = {corner: open(files[f"SPEF {corner}"]) for corner in CORNERS}
    units, apart, lines = {}, [], 0
    try:
        for row in zip(*handles.values()):
            lines += 1
            if row[0].startswith("*C_UNIT"):
                for corner, line in zip(handles, row):
                    units[corner] = line.split()[1]
            elif row[0].startswith("*DATE"):
                continue
            elif len(set(row)) != 1 and not apart:
                apart.append(lines)
        ends = [handle.readline() for handle in handles.values()]
    finally:
        for handle in handles.values():
            handle.close()
    check(not apart and not any(ends), "SPEF: the corners are one extraction apart from the capacitance unit"
          + (f" (first difference at line {apart[0]})" if apart else "") + (" (lengths differ)" if any(ends) else ""))
    try:
        scale = {corner: float(unit) for corner, unit in units.items()}
    except ValueError:
        scale = {}
    check(len(scale) == 3 and scale["slow"] > scale["typical"] > scale["fast"],
          "SPEF: capacitance unit " + ", ".join(f"{corner} {units.get(corner, 'none')} PF" for corner in CORNERS))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final netlist.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the GDS layer map of the platform")
    parser.add_argument("--release-lef", required=True, help="the LEF of release 1.0, which every pin must equal")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typical-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    args = parser.parse_args()

    base = os.path.join(args.views, args.design)
    files = {"GDS": base + ".gds", "DEF": base + ".def", "LEF": base + ".lef", "netlist": base + ".v",
             "netlist with supplies": base + "_power.v", "SDC func": base + "_func.sdc",
             "SDC shift": base + "_shift.sdc", "placement script": os.path.join(args.views, "bitslice.tcl"),
             "slot table": os.path.join(args.views, "bitslice_slots.tsv"),
             "slot report": os.path.join(args.views, "slot_report.txt")}
    for corner in CORNERS:
        files[f"Liberty {corner}"] = f"{base}_{corner}.lib"
        files[f"SPEF {corner}"] = f"{base}_{corner}.spef"
    present = {}
    for view, path in files.items():
        present[view] = check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{view}: {path} present")
    if not present["netlist"]:
        sys.exit("check_views: no netlist, so nothing can be compared")
    check_manifest(args.views)
    for view in ["LEF", "SDC func", "SDC shift"] + [f"Liberty {corner}" for corner in CORNERS]:
        if present[view]:
            check_header(files[view], view)
    if present["slot report"]:
        with open(files["slot report"]) as file:
            verdicts = [line.strip() for line in file if line.startswith("slot report:")]
        check(verdicts == ["slot report: PASS"], f"slot report: says PASS ({' '.join(verdicts) or 'no verdict'})")
    if all(present[f"SPEF {corner}"] for corner in CORNERS):
        check_spef_corners(files)
    if present["LEF"]:
        check_release(files["LEF"], args.release_lef, args.design)

    sta = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "4"]
    libraries = {"slow": args.slow_libs, "typical": args.typical_libs, "fast": args.fast_libs}
    ports = {}

    # EACH CORNER
    # The SDC of each mode and the port list are read at the slow corner, which comes first.
    for corner in CORNERS:
        body = sta_design(libraries[corner], files["netlist"], args.design)
        if present[f"SPEF {corner}"]:
            body += SPEF_STEP % files[f"SPEF {corner}"]
        if corner == "slow":
            if present["SDC func"]:
                body += f'puts "STEP sdc"\nread_sdc {{{files["SDC func"]}}}\n'
            body += PORT_STEP % " ".join(CLOCKS)
        if present[f"Liberty {corner}"]:
            body += f'puts "STEP liberty"\nread_liberty {{{files[f"Liberty {corner}"]}}}\n'
        steps = run_session(sta, body, f"{corner} session")
        if steps is None:
            continue
        if corner == "slow":
            for line in steps.get("ports", []):
                words = line.split()
                if words[:1] == ["PORT"]:
                    ports[words[1]] = (words[2], words[3:])
            check(len(ports) > 0, f"netlist: {len(ports)} ports read")
            if present["SDC func"]:
                step_clean(steps, "sdc", "SDC func: read on the netlist")
        if present[f"SPEF {corner}"]:
            check_spef(steps, corner)
        if present[f"Liberty {corner}"]:
            step_clean(steps, "liberty", f"Liberty {corner}: loads in sta")

    # SHIFT MODE AND SUPPLIES
    if present["SDC shift"]:
        body = sta_design(args.slow_libs, files["netlist"], args.design)
        body += f'puts "STEP sdc"\nread_sdc {{{files["SDC shift"]}}}\n'
        steps = run_session(sta, body, "shift session")
        if steps is not None:
            step_clean(steps, "sdc", "SDC shift: read on the netlist")
    if present["netlist with supplies"]:
        check_power_netlist(files["netlist with supplies"], files["netlist"], args.design)

    # PORTS OF THE VIEWS
    if not ports:
        check(False, "ports: none read from the netlist, so LEF and Liberty pins are unchecked")
    else:
        models = {}
        for corner in CORNERS:
            if present[f"Liberty {corner}"]:
                models[corner] = check_liberty(files[f"Liberty {corner}"], corner, args.design, ports)

        # A model written with several corners loaded carries the slow clock tree at the faster corners too.
        if len(models) == 3:
            for clock in CLOCKS:
                delays = {corner: models[corner].get(clock, {}).get("insertion") for corner in CORNERS}
                if check(None not in delays.values(), f"Liberty: {clock} insertion delay at every corner"):
                    check(delays["fast"] < 0.8 * delays["typical"] and delays["typical"] < 0.8 * delays["slow"],
                          f"Liberty: {clock} insertion delay " + ", ".join(f"{corner} {delays[corner]:.3f} ns"
                                                                           for corner in CORNERS))
        lef = check_lef(files["LEF"], args.tech_lef, args.design, ports) if present["LEF"] else None
        size, pins = lef if lef else (None, None)
        if present["DEF"] and lef:
            check_pins_against_def(files["DEF"], size, pins)
        if present["GDS"]:
            check_gds(files["GDS"], args.design, size, pins, args.layer_map)

    if FAILURES:
        print(f"check_views: {len(FAILURES)} failed")
        sys.exit(1)
    print("check_views: all passed")


if __name__ == "__main__":
    main()
