#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter

SUPPLY_USES = ("POWER", "GROUND")
COLUMNS = ("pin", "direction", "use", "layer", "x_min", "y_min", "x_max", "y_max")

# Statements of a pin that hold no position, and statements outside the macro
PIN_IGNORED = ("ANTENNA", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


# ABSTRACT
# A plain reader of the one macro in a block's LEF. A statement that it does not know stops it, so that a shape in
# an unread form can never pass as an absent one.

def read_abstract(path, design):
    macro = None
    found = None
    pin = port = None
    skip = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if skip:
                if words[0] == "END" and words[1:] == skip[1:]:
                    skip = None
                continue
            if macro is None:
                if words[0] == "MACRO" and words[1:] == [design]:
                    macro = found = {"class": "", "foreign": "", "origin": "0 0", "size": "", "site": "",
                                     "symmetry": "", "pins": {}}
                elif words[0] == "MACRO":
                    skip = ["END", words[1]]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    skip = ["END", words[0]]
                elif words[0] not in LIBRARY_STATEMENTS and words != ["END", "LIBRARY"]:
                    raise ValueError(f"{where}: unread statement {words[0]} outside the macro")
            elif port is not None:
                if words == ["END"]:
                    pin["ports"].append((port["layer"], tuple(sorted(port["rects"]))))
                    port = None
                elif words[0] == "LAYER":
                    if port["layer"] is not None:
                        raise ValueError(f"{where}: pin {pin['name']} has two layers in one PORT")
                    port["layer"] = words[1]
                elif words[0] == "RECT":
                    numbers = words[3:] if words[1] == "MASK" else words[1:]
                    if port["layer"] is None or len(numbers) != 4:
                        raise ValueError(f"{where}: pin {pin['name']} has an unread RECT")
                    port["rects"].append(tuple(round(float(value), 3) for value in numbers))
                elif words[0] != "CLASS":
                    raise ValueError(f"{where}: pin {pin['name']} has an unread {words[0]} in a PORT")
            elif pin is not None:
                if words[0] == "END" and words[1:] == [pin["name"]]:
                    pin = None
                elif words == ["PORT"]:
                    port = {"layer": None, "rects": []}
                elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                    pin[words[0].lower()] = " ".join(words[1:])
                elif not words[0].startswith(PIN_IGNORED):
                    raise ValueError(f"{where}: pin {pin['name']} has an unread {words[0]}")
            elif words[0] == "END" and words[1:] == [design]:
                macro = None
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shape": "", "ports": []}
                if words[1] in macro["pins"]:
                    raise ValueError(f"{where}: pin {words[1]} given twice")
                macro["pins"][words[1]] = pin
            elif words == ["OBS"]:
                skip = ["END"]
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = f"{float(words[1]):.3f} {float(words[3]):.3f}"
            elif words[0] == "ORIGIN":
                macro["origin"] = " ".join(f"{float(value):g}" for value in words[1:])
            elif words[0] in ("CLASS", "FOREIGN", "SITE", "SYMMETRY"):
                macro[words[0].lower()] = " ".join(words[1:])
            elif words[0] != "PROPERTY":
                raise ValueError(f"{where}: unread statement {words[0]} in macro {design}")
    if found is None:
        raise ValueError(f"{path}: no macro {design}")
    if macro is not None or pin is not None or skip:
        raise ValueError(f"{path}: ends inside macro {design}")
    return found


# COMPARISON
# Every difference is one line that names the pin, or the outline statement.

def compare_abstracts(new, release):
    outline = [f"{key.upper()} {new[key] or 'none'}, release 1.0 {release[key] or 'none'}"
               for key in ("class", "foreign", "origin", "size", "site", "symmetry") if new[key] != release[key]]
    pins = []
    for name in sorted(set(release["pins"]) - set(new["pins"])):
        pins.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(release["pins"])):
        pins.append(f"pin {name} not in release 1.0")
    for name in sorted(set(new["pins"]) & set(release["pins"])):
        ours, theirs = new["pins"][name], release["pins"][name]
        for key in ("direction", "use", "shape"):
            if ours[key] != theirs[key]:
                pins.append(f"pin {name} {key.upper()} {ours[key] or 'none'}, release 1.0 {theirs[key] or 'none'}")
        if sorted(ours["ports"]) != sorted(theirs["ports"]):
            here = Counter(shapes(ours["ports"]))
            there = Counter(shapes(theirs["ports"]))
            if here == there:
                pins.append(f"pin {name} {len(ours['ports'])} PORT, release 1.0 {len(theirs['ports'])}")
            else:
                pins.append(f"pin {name} has {listed(here - there)} where release 1.0 has {listed(there - here)}")
    return outline, pins


def shapes(ports):
    return [f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rects in ports for rect in rects]


def listed(counter, limit=2):
    names = sorted(counter.elements())
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ("; ".join(names[:limit]) + more) if names else "nothing"




# TABLE

def same_as_release(path, release):
    try:
        result = subprocess.run(["git", "show", release], capture_output=True,
                                cwd=os.path.dirname(os.path.abspath(path)))
    except OSError:
        return None
    if result.returncode != 0:
        return None
    with open(path, "rb") as file:
        return file.read() == result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the signal pin table of the floorplan from a released LEF.")
    parser.add_argument("--lef", required=True, help="the committed copy of the released abstract")
    parser.add_argument("--release", required=True, help="COMMIT:PATH of that abstract in the history")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A checkout without history cannot show the release, and the copy stands on its own then.
    same = same_as_release(args.lef, args.release)
    if same is False:
        sys.exit(f"pin_table: {args.lef} differs from {args.release}")
    if same is None:
        print(f"pin_table: {args.release} is not in this checkout, so the copy is taken as it is")

    try:
        abstract = read_abstract(args.lef, args.design)
    except (OSError, ValueError) as error:
        sys.exit(f"pin_table: {error}")
    rows = []
    for name, pin in abstract["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0][1]) != 1:
            sys.exit(f"pin_table: pin {name} has {len(pin['ports'])} PORT and {len(shapes(pin['ports']))} shapes,"
                     f" where one shape is placed")
        layer, (rect,) = pin["ports"][0]
        rows.append([name, pin["direction"], pin["use"], layer] + [f"{value:.3f}" for value in rect])
    if not rows:
        sys.exit(f"pin_table: no signal pin in {args.lef}")

    commit = args.release.split(":", 1)[0]
    with open(args.out, "w") as file:
        file.write(f"# Generated by scripts/pin_table.py (make pin-table) from {args.lef}, a copy of the LEF of "
                   f"release 1.0, the view built at commit {commit} ({args.release}). Coordinates in um from the "
                   f"die origin.\n")
        file.write(",".join(COLUMNS) + "\n")
        for row in rows:
            file.write(",".join(row) + "\n")
    print(f"pin_table: {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
