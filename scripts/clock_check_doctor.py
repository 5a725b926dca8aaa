#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from check_clock import LEAD_LINE, NET_LINE, WINDOW_ENTRY, Tree, name_of  # noqa: E402
from check_floorplan import connectivity, read_def, read_lef, read_settings  # noqa: E402


# LOADS
# The leaf net with the most registers takes register clock pins from other leaves until it drives one load more
# than the limit.
def doctor_loads(settings, source, out):
    limit = int(float(settings["CTS_NET_LOADS_MAX"]))
    clock = settings["MEMORY_CLOCK"]
    macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    layout = read_def(source)
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, _, loads = connectivity(layout, pins_of)
    tree = Tree(layout["pins"][clock]["net"], layout, macros, pins_of, connections, loads)
    leaves = {}
    for inst, pin, net in tree.sinks["register"]:
        leaves.setdefault(net, []).append((inst, pin))
    target = max(sorted(leaves), key=lambda net: len(leaves[net]))
    needed = limit + 1 - tree.fanout[target]
    moved = [term for net in sorted(leaves) if net != target for term in sorted(leaves[net])][:needed]

    text = open(source).read()
    head, nets = text.split("\nNETS ", 1)
    for inst, pin in moved:
        term = f" ( {inst} {pin} )"
        if nets.count(term) != 1:
            sys.exit(f"doctor: {term.strip()} is not on exactly one net")
        nets = nets.replace(term, "", 1)
    opening = re.search(rf"^\s*- {re.escape(target)} \( [^)]* \)", nets, re.M)
    if opening is None:
        sys.exit(f"doctor: net {target} not found")
    added = "".join(f" ( {inst} {pin} )" for inst, pin in moved)
    nets = nets[:opening.end()] + added + nets[opening.end():]
    open(out, "w").write(head + "\nNETS " + nets)
    print(f"doctor: {len(moved)} register clock pins moved onto {target}, now {limit + 1} loads")
    return rf"^FAIL every {clock} tree net drives at most .* \(1 over, widest {re.escape(name_of(target))} " \
           rf"with {limit + 1}\)$"


# SLEW
# The first tree net of the report gets a slew 1 ps over the limit.
def doctor_slew(settings, source, out):
    limit = float(settings["CTS_NET_SLEW_MAX"])
    lines = open(source).read().splitlines()
    index = next(i for i, line in enumerate(lines) if NET_LINE.match(line))
    match = NET_LINE.match(lines[index])
    slew = f"{limit + 0.001:.3f}"
    lines[index] = lines[index][:match.start(3)] + slew + lines[index][match.end(3):]
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"doctor: clock net {match.group(1)} given a slew of {slew} ns")
    return rf"^FAIL every {settings['MEMORY_CLOCK']} tree net has a slew of at most .* \(1 over, worst " \
           rf"{re.escape(name_of(match.group(1)))} with {slew} ns\)$"


# LEAD
# The first memory port of the report gets a launch register 1 ps earlier than its window's low end allows.
def doctor_lead(settings, source, corner, out):
    windows = [WINDOW_ENTRY.match(entry) for entry in settings["MEMORY_LEAD_WINDOWS"].split()]
    lines = open(source).read().splitlines()
    index = next(i for i, line in enumerate(lines) if LEAD_LINE.match(line))
    match = LEAD_LINE.match(lines[index])
    pin = name_of(match.group(1))
    instance = pin.rsplit("/", 1)[0]
    low = next(float(w.group(3)) for w in windows if w and w.group(2) == corner
               and fnmatch.fnmatchcase(instance, w.group(1)))
    arrival = float(match.group(2))
    lead = round(low - 0.001, 3)
    start = f"{arrival + lead:.3f}"
    line = lines[index]
    line = line[:match.start(8)] + f"{lead:.3f}" + line[match.end(8):]
    line = line[:match.start(6)] + start + line[match.end(6):]
    lines[index] = line
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"doctor: {pin} given a launch register at {start} ns, a lead of {lead:.3f} ns")
    return rf"^FAIL {corner} {re.escape(pin)} leads its own registers within .*least launch lead {lead:.3f} ns under"


def main():
    parser = argparse.ArgumentParser(description="Writes inputs on which the clock check must fail.")
    parser.add_argument("kind", choices=["loads", "slew", "lead"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--in", dest="source", required=True, help="routed DEF or final slow report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True, help="file for the pattern of the expected failure")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.kind == "loads":
        pattern = doctor_loads(settings, args.source, args.out)
    elif args.kind == "slew":
        pattern = doctor_slew(settings, args.source, args.out)
    else:
        pattern = doctor_lead(settings, args.source, "slow", args.out)
    open(args.expect, "w").write(pattern + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
