#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

from check_floorplan import connectivity, read_def, read_lef, read_settings, spare_cluster, spare_faults

FAILURES = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        FAILURES.append(message)


def name_of(name):
    return name.replace("\\", "")


# A limit that the settings do not give fails the check, as does one that is not a number.
def setting_number(settings, name):
    value = settings.get(name, "")
    try:
        number = float(value)
    except ValueError:
        number = None
    check(number is not None, f"setting {name} is a number ({value!r})")
    return number


# TREES
# A clock passes buffers, inverters and clock gates. Registers, memory clock pins and anything else end it.

class Tree:
    def __init__(self, port, layout, macros, pins_of, connections, loads):
        components = layout["components"]

        def role_of(inst, pin):
            if inst == "PIN":
                return "other", None
            master = components[inst]["master"]
            pins = pins_of[master]
            inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            outputs = [p for p, d in pins.items() if d["direction"] == "OUTPUT"]
            if macros[master]["class"] == "BLOCK":
                return "memory", None
            if pin == "CLK" and "GCLK" in outputs:
                return "cell", "GCLK"
            if pin == "A" and inputs == ["A"] and len(outputs) == 1:
                return "cell", outputs[0]
            if pin == "CLK" and "D" in pins:
                return "register", None
            return "other", None

        self.root = layout["pins"][port]["net"]
        self.stage = {self.root: 0}
        self.parent = {self.root: None}
        self.fanout = {}
        self.cells = {}
        self.outputs = {}
        self.sinks = {"register": [], "memory": [], "other": []}
        nets = [self.root]
        while nets:
            net = nets.pop()
            self.fanout[net] = len(loads[net])
            for inst, pin in loads[net]:
                role, output = role_of(inst, pin)
                next_net = connections[inst].get(output) if role == "cell" else None
                if role != "cell":
                    self.sinks[role].append((inst, pin, net))
                elif next_net is None or next_net in self.stage:
                    self.sinks["other"].append((inst, pin, net))
                else:
                    self.cells[inst] = "gate" if output == "GCLK" else "buffer"
                    self.outputs[inst] = next_net
                    self.stage[next_net] = self.stage[net] + 1
                    self.parent[next_net] = net
                    nets.append(next_net)

        # A net leads to registers if it drives one or any net below it does.
        self.leads_to_registers = {net: False for net in self.stage}
        for _, _, net in self.sinks["register"]:
            while net is not None and not self.leads_to_registers[net]:
                self.leads_to_registers[net] = True
                net = self.parent[net]

    def path(self, net):
        nets = []
        while net is not None:
            nets.append(net)
            net = self.parent[net]
        return nets[::-1]

    def register_stages(self):
        return [self.stage[net] for _, _, net in self.sinks["register"]]


def check_structure(settings, layout, macros, clocks):
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)
    trees = {}
    for clock in clocks:
        check(clock in layout["pins"], f"clock port {clock} in the layout")
        if clock not in layout["pins"]:
            return trees
        trees[clock] = Tree(clock, layout, macros, pins_of, connections, loads)
    dbu = layout["dbu"]
    components = layout["components"]

    # TREE SIZES
    for clock, tree in trees.items():
        roles = Counter(tree.cells.values())
        stages = tree.register_stages()
        check(bool(stages), f"{clock} reaches {len(stages)} registers")
        if not stages:
            continue
        widest = max(tree.fanout.items(), key=lambda item: item[1])
        leaves = Counter(tree.fanout[net] for net in {net for _, _, net in tree.sinks["register"]})
        print(f"INFO {clock}: {roles['buffer']} buffers and inverters, {roles['gate']} clock gates, "
              f"{len(stages)} registers at {min(stages)} to {max(stages)} stages, widest net {widest[0]} "
              f"({widest[1]} loads)")
        print(f"INFO {clock}: nets driving registers by their load count "
              f"{', '.join(f'{n}: {c}' for n, c in sorted(leaves.items()))}")
        if tree.sinks["other"]:
            print(f"INFO {clock}: {len(tree.sinks['other'])} other loads, such as "
                  f"{' '.join(f'{i}/{p}' for i, p, _ in tree.sinks['other'][:4])}")

    # NET LOADS
    # Both limits of a tree net come from the clock tree settings. Its slew is held on the slow report below.
    memory_clock = settings["MEMORY_CLOCK"]
    check(memory_clock in trees, f"memory clock {memory_clock} among the clocks checked")
    if memory_clock not in trees:
        return trees
    core = trees[memory_clock]
    loads_max = setting_number(settings, "CTS_NET_LOADS_MAX")
    if loads_max is not None:
        widest = max(core.fanout.items(), key=lambda item: item[1])
        wide = sorted(net for net, count in core.fanout.items() if count > loads_max)
        check(not wide, f"every {memory_clock} tree net drives at most {loads_max:g} loads ({len(wide)} over, "
                        f"widest {name_of(widest[0])} with {widest[1]})")

    # MEMORY PINS
    # Every memory clock pin hangs on the memory clock's tree, the BIST clock pins among them. Their lead over
    # their own registers is held on the reports.
    ties = settings["TIE_CELLS"].split()
    memory_pins, tied = [], 0
    for inst, comp in sorted(components.items()):
        if macros[comp["master"]]["class"] != "BLOCK":
            continue
        for pin in sorted(macros[comp["master"]]["pins"]):
            if not pin.endswith("CLK") or pin not in connections[inst]:
                continue
            source = driver.get(connections[inst][pin])
            if source is not None and source[0] != "PIN" and components[source[0]]["master"] in ties:
                tied += 1
            else:
                memory_pins.append((inst, pin))
    reached = {(inst, pin): net for inst, pin, net in core.sinks["memory"]}
    check(bool(memory_pins), f"{len(memory_pins)} memory clock pins connected, {tied} tied off")
    for inst, pin in memory_pins:
        name = f"{inst}/{pin}"
        check((inst, pin) in reached, f"{name} on the {memory_clock} tree")
        if (inst, pin) in reached:
            print(f"INFO {name} at stage {core.stage[reached[(inst, pin)]]} on {name_of(reached[(inst, pin)])}")

    # PCLK TREE
    # The second clock has a tree of its own, and it stays in the north-west quarter of the die with its registers.
    die = layout["die"]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for clock, tree in trees.items():
        if clock == memory_clock:
            continue
        shared = set(tree.cells) & set(core.cells)
        check(not shared, f"{clock} tree shares no cell with the {memory_clock} tree ({len(shared)} shared)")
        check(not tree.sinks["memory"], f"{clock} clocks no memory")
        points = [components[inst]["at"] for inst in tree.cells] + \
                 [components[inst]["at"] for inst, _, _ in tree.sinks["register"]]
        if not points:
            continue
        xs, ys = [p[0] / dbu for p in points], [p[1] / dbu for p in points]
        outside = [p for p in points if p[0] >= middle[0] or p[1] <= middle[1]]
        check(not outside, f"{clock} tree and registers in the north-west quarter, x {min(xs):.0f} to "
                           f"{max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um ({len(outside)} outside)")
    return trees


# REPORTS
# Each stage report gives, per clock, the spread of register arrivals, per memory clock pin its lead over the mean
# register arrival, every net of the memory clock's tree with its loads and worst slew, and per memory port the
# arrivals of its own launch and capture registers.

CLOCK_LINE = re.compile(r"^clock (\S+)\s+registers\s+(\d+)\s+insertion (-?[\d.]+) to (-?[\d.]+) ns, mean (-?[\d.]+) ns"
                        r"\s+skew (-?[\d.]+) ns$")
MEMORY_LINE = re.compile(r"^memory clock (\S+)\s+arrival (-?[\d.]+) ns, (-?[\d.]+) ns ahead of the mean register$")
GATE_LINE = re.compile(r"^clock gate (\S+)\s+enable setup slack (-?[\d.]+|none) ns$")
NET_LINE = re.compile(r"^clock net (\S+)\s+loads\s+(\d+)\s+slew (\d+\.\d+) ns$")
RANGE = r"(?: at (-?\d+\.\d+) to (-?\d+\.\d+) ns, lead (-?\d+\.\d+) to (-?\d+\.\d+) ns)?"
LEAD_LINE = re.compile(r"^memory lead (\S+)\s+arrival (-?\d+\.\d+) ns\s+inputs\s+(\d+) unlaunched (\d+)"
                       rf"\s+launch\s+(\d+) regs{RANGE}\s+capture\s+(\d+) regs{RANGE}$")


def read_registers(count, values):
    if values[0] is None:
        return {"count": count, "at": None, "lead": None}
    low, high, lead_low, lead_high = (float(v) for v in values)
    return {"count": count, "at": (low, high), "lead": (lead_low, lead_high)}


def read_report(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        check(False, f"{corner} report readable ({error})")
        return None
    header = lines[0] if lines else ""
    check(re.match(rf"^stage final, corner {corner}, parasitics extracted\b", header) is not None,
          f"{path} is the final stage at the {corner} corner with extracted parasitics ({header!r})")
    read = {"clocks": {}, "memories": {}, "gates": {}, "nets": {}, "leads": {}}
    unread, twice = [], []
    for line in lines:
        if line.startswith("clock gate "):
            match = GATE_LINE.match(line)
            check(match is not None, f"{corner} clock gate line read: {line!r}")
            if match:
                slack = None if match.group(2) == "none" else float(match.group(2))
                read["gates"][name_of(match.group(1))] = slack
        elif line.startswith("clock net "):
            match = NET_LINE.match(line)
            if match is None:
                unread.append(line)
            elif name_of(match.group(1)) in read["nets"]:
                twice.append(name_of(match.group(1)))
            else:
                read["nets"][name_of(match.group(1))] = (int(match.group(2)), float(match.group(3)))
        elif line.startswith("clock "):
            match = CLOCK_LINE.match(line)
            check(match is not None, f"{corner} clock line read: {line!r}")
            if match:
                low, high, mean, skew = (float(v) for v in match.group(3, 4, 5, 6))
                read["clocks"][match.group(1)] = {"registers": int(match.group(2)), "low": low, "high": high,
                                                  "mean": mean, "skew": skew}
        elif line.startswith("memory clock "):
            match = MEMORY_LINE.match(line)
            check(match is not None, f"{corner} memory clock line read: {line!r}")
            if match:
                read["memories"][name_of(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("memory lead "):
            match = LEAD_LINE.match(line)
            groups = match.groups() if match else ()
            launch = read_registers(int(groups[4]), groups[5:9]) if match else None
            capture = read_registers(int(groups[9]), groups[10:14]) if match else None
            consistent = match is not None and all((entry["count"] > 0) == (entry["at"] is not None)
                                                   for entry in (launch, capture))
            check(consistent, f"{corner} memory lead line read: {line!r}")
            if consistent:
                read["leads"][name_of(groups[0])] = {"arrival": float(groups[1]), "inputs": int(groups[2]),
                                                     "unlaunched": int(groups[3]), "launch": launch,
                                                     "capture": capture}
    check(not unread and not twice, f"{corner} clock net lines read, {len(read['nets'])} nets ({len(unread)} unread"
                                    + (f", such as {unread[0]!r}" if unread else "") + f", {len(twice)} given twice"
                                    + (f", such as {twice[0]}" if twice else "") + ")")
    return read


# Lead windows are entries INSTANCE_GLOB:CORNER:LOW:HIGH in ns, and the first that matches a macro and corner
# binds.
WINDOW_ENTRY = re.compile(r"^([^:\s]+):(slow|fast):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)$")


def read_windows(settings):
    entries = settings.get("MEMORY_LEAD_WINDOWS", "").split()
    check(bool(entries), "setting MEMORY_LEAD_WINDOWS gives lead windows")
    windows = []
    for entry in entries:
        match = WINDOW_ENTRY.match(entry)
        good = match is not None and float(match.group(3)) < float(match.group(4))
        check(good, f"lead window {entry} is INSTANCE_GLOB:CORNER:LOW:HIGH with LOW under HIGH")
        if good:
            windows.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    return windows


def window_of(windows, instance, corner):
    for pattern, window_corner, low, high in windows:
        if window_corner == corner and fnmatch.fnmatchcase(instance, pattern):
            return pattern, low, high
    return None


def check_tree_nets(settings, tree, corner, nets):
    memory_clock = settings["MEMORY_CLOCK"]
    layout_nets = {name_of(net): count for net, count in tree.fanout.items()}
    missing = sorted(set(layout_nets) - set(nets))
    extra = sorted(set(nets) - set(layout_nets))
    check(not missing, f"{corner} report gives all {len(layout_nets)} {memory_clock} tree nets of the layout "
                       f"({len(missing)} missing{', such as ' + missing[0] if missing else ''})")
    check(not extra, f"{corner} report names no net outside the {memory_clock} tree "
                     f"({len(extra)}{', such as ' + extra[0] if extra else ''})")
    differ = sorted(net for net in set(nets) & set(layout_nets) if nets[net][0] != layout_nets[net])
    check(not differ, f"{corner} report's load counts agree with the layout's ({len(differ)} differ"
                      + (f", such as {differ[0]}: {nets[differ[0]][0]} against {layout_nets[differ[0]]})"
                         if differ else ")"))
    if not nets or corner != "slow":
        return
    slew_max = setting_number(settings, "CTS_NET_SLEW_MAX")
    worst = max(nets.items(), key=lambda item: item[1][1])
    print(f"INFO {corner} worst {memory_clock} tree net slew {worst[1][1]:.3f} ns on {worst[0]}")
    if slew_max is not None:
        over = sorted(net for net, (_, slew) in nets.items() if slew > slew_max)
        check(not over, f"every {memory_clock} tree net has a slew of at most {slew_max:g} ns at its loads at the "
                        f"slow corner ({len(over)} over, worst {worst[0]} with {worst[1][1]:.3f} ns)")


def port_clock(pin):
    instance, name = pin.rsplit("/", 1)
    return f"{instance}/{name.replace('_BIST_CLK', '_CLK')}"


def check_leads(corner, pins, leads, memories, windows, rows):
    ports = sorted({port_clock(pin) for pin in pins})
    for pin in pins:
        check(port_clock(pin) in leads, f"{corner} report has the memory lead of {pin} (on {port_clock(pin)})")
    extra = sorted(set(leads) - set(ports))
    check(not extra, f"{corner} report gives no memory lead of a pin outside the tree ({' '.join(extra)})")
    apart = [abs(memories[pin][0] - memories[port_clock(pin)][0]) for pin in pins
             if pin != port_clock(pin) and pin in memories and port_clock(pin) in memories]
    if apart:
        print(f"INFO {corner} BIST clock pins arrive within {max(apart):.3f} ns of their port's clock pin")
    for pin in ports:
        if pin not in leads:
            continue
        entry = leads[pin]
        launch, capture = entry["launch"], entry["capture"]
        check(pin in memories and abs(memories[pin][0] - entry["arrival"]) <= 0.0005,
              f"{corner} memory lead arrival of {pin} agrees with its memory clock line")
        agree = all(abs(group["at"][i] - entry["arrival"] - group["lead"][i]) <= 0.0016
                    for group in (launch, capture) if group["at"] for i in (0, 1))
        check(agree, f"{corner} leads of {pin} agree with its arrivals")
        check(entry["inputs"] > 0 and entry["unlaunched"] == 0 and launch["count"] > 0,
              f"{corner} {pin}: {entry['inputs']} driven inputs launched by {launch['count']} registers "
              f"({entry['unlaunched']} inputs without one), {capture['count']} capture registers")

        instance = pin.rsplit("/", 1)[0]
        window = window_of(windows, instance, corner)
        check(window is not None, f"{corner} {pin} has a lead window")
        faults = []
        if window is not None and launch["lead"]:
            _, low, high = window
            if launch["lead"][0] < low:
                faults.append(f"least launch lead {launch['lead'][0]:.3f} ns under {low:g} ns")
            if capture["lead"] and capture["lead"][0] < low:
                faults.append(f"least capture lead {capture['lead'][0]:.3f} ns under {low:g} ns")
            if launch["lead"][1] > high:
                faults.append(f"greatest launch lead {launch['lead'][1]:.3f} ns over {high:g} ns")
            check(not faults, f"{corner} {pin} leads its own registers within {low:g} to {high:g} ns"
                              + (f" ({', '.join(faults)})" if faults else ""))
        verdict = "PASS" if window is not None and launch["lead"] and not faults else "FAIL"
        rows.append((pin, corner, entry["arrival"], launch["lead"], capture["lead"],
                     window[1:] if window else None, verdict))


def check_reports(settings, trees, reports):
    memory_clock = settings["MEMORY_CLOCK"]
    windows = read_windows(settings)
    figures, rows = [], []
    gate_slacks = {}
    for corner, path in reports:
        read = read_report(path, corner)
        if read is None:
            continue
        clocks, memories, gate_slacks[corner] = read["clocks"], read["memories"], read["gates"]
        for clock, tree in trees.items():
            check(clock in clocks, f"{corner} report has the {clock} section")
            if clock not in clocks:
                continue
            entry = clocks[clock]
            count = len(tree.sinks["register"])
            check(entry["registers"] == count, f"{corner} report times {entry['registers']} {clock} registers, "
                                               f"the layout has {count}")
            figures.append((clock, corner, entry))

        # TREE NETS
        check(bool(read["nets"]), f"{corner} report has the clock net section")
        check_tree_nets(settings, trees[memory_clock], corner, read["nets"])

        # MEMORY CLOCKS
        # The lead over the mean register is recorded; the lead over each port's own registers is judged.
        pins = sorted(name_of(f"{inst}/{pin}") for inst, pin, _ in trees[memory_clock].sinks["memory"])
        check(bool(memories), f"{corner} report has the memory clock section")
        for pin in pins:
            check(pin in memories, f"{corner} report has {pin}")
        extra = sorted(set(memories) - set(pins))
        check(not extra, f"{corner} report names no memory pin outside the tree ({' '.join(extra)})")
        if memory_clock in clocks:
            mean = clocks[memory_clock]["mean"]
            for pin in pins:
                if pin in memories:
                    arrival, lead = memories[pin]
                    check(abs(mean - arrival - lead) <= 0.0015, f"{corner} lead of {pin} agrees with its arrival")
            leads = [memories[pin][1] for pin in pins if pin in memories]
            if leads:
                print(f"INFO {corner} memory clock lead over the mean register {min(leads):.3f} to "
                      f"{max(leads):.3f} ns")
        check(bool(read["leads"]), f"{corner} report has the memory lead section")
        check_leads(corner, pins, read["leads"], memories, windows, rows)

    # FIGURES
    print(f"\n{'clock':<10} {'corner':<6} {'registers':>9} {'insertion ns':>16} {'mean ns':>8} {'skew ns':>8}")
    for clock, corner, entry in figures:
        print(f"{clock:<10} {corner:<6} {entry['registers']:>9} {entry['low']:>7.3f} to {entry['high']:<5.3f} "
              f"{entry['mean']:>8.3f} {entry['skew']:>8.3f}")

    # LEADS
    def span(values):
        return f"{values[0]:.3f} to {values[1]:.3f}" if values else "none"

    print(f"\n{'memory clock pin':<44} {'corner':<6} {'arrival':>7} {'launch lead ns':>16} {'capture lead ns':>16} "
          f"{'window ns':>14}  verdict")
    for pin, corner, arrival, launch, capture, window, verdict in rows:
        print(f"{pin:<44} {corner:<6} {arrival:>7.3f} {span(launch):>16} {span(capture):>16} "
              f"{span(window):>14}  {verdict}")
    print()
    return gate_slacks


# CLOCK GATES
# A register is gated when a clock gate stands anywhere on its path from the clock port. Its unit is the top-level
# instance that its name starts with.

def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def check_gating(settings, layout, macros, trees, slacks, share_min):
    gate_cell = settings["CTS_CLOCK_GATE"]
    gates = sorted(inst for inst, comp in layout["components"].items() if comp["master"] == gate_cell)
    check(bool(gates), f"{len(gates)} {gate_cell} clock gates in the layout")

    behind = {gate: 0 for gate in gates}
    registers, gated = Counter(), Counter()
    for tree in trees.values():
        gate_of = {net: inst for inst, net in tree.outputs.items() if tree.cells[inst] == "gate"}
        for inst, _, net in tree.sinks["register"]:
            above = [gate_of[n] for n in tree.path(net) if n in gate_of]
            unit = unit_of(inst)
            registers[unit] += 1
            gated[unit] += bool(above)
            for gate in above:
                behind[gate] += 1

    # GATES
    named = {gate.replace("\\", ""): gate for gate in gates}
    print(f"\n{'clock gate':<48} {'unit':<18} {'registers':>9} {'enable slack ns':>16}")
    for name, gate in sorted(named.items()):
        slack = slacks.get(name)
        shown = "missing" if name not in slacks else "none" if slack is None else f"{slack:.3f}"
        print(f"{name:<48} {unit_of(name):<18} {behind[gate]:>9} {shown:>16}")
    print()
    for name, gate in sorted(named.items()):
        check(behind[gate] > 0, f"clock gate {name} drives {behind[gate]} registers")
        check(name in slacks, f"slow report has the enable slack of clock gate {name}")
        if name in slacks:
            check(slacks[name] is not None, f"enable of clock gate {name} is timed")
    extra = sorted(set(slacks) - set(named))
    check(not extra, f"slow report names no clock gate outside the layout ({' '.join(extra)})")

    # REGISTERS OFF THE TREES
    # Only the spare flops may stand off every tree, with their clock held low by a tie cell. They are counted on
    # a line of their own and left out of the share.
    pins_of = {m: data["pins"] for m, data in macros.items()}
    connections, driver, loads = connectivity(layout, pins_of)
    on_trees = {inst for tree in trees.values() for inst, _, _ in tree.sinks["register"]}
    off_trees = sorted(inst for inst, comp in layout["components"].items()
                       if macros[comp["master"]]["class"] != "BLOCK" and {"CLK", "D"} <= set(pins_of[comp["master"]])
                       and inst not in on_trees)
    spares = [inst for inst in off_trees if spare_cluster(inst)]
    others = [inst for inst in off_trees if not spare_cluster(inst)]
    clocked_spares = sorted(inst for inst in on_trees if spare_cluster(inst))
    faults = spare_faults(settings, layout, pins_of, connections, driver, loads, spares)
    check(not others, f"every register but the spares is on a clock tree ({len(others)} not"
                      + (f", such as {others[0]})" if others else ")"))
    check(not clocked_spares and not faults,
          f"{len(spares)} spare flops off every tree, with their clock held low"
          + (f" ({len(clocked_spares)} on a tree, such as {clocked_spares[0]})" if clocked_spares else "")
          + (f" ({len(faults)} faults, such as {faults[0]})" if faults else ""))

    # GATED SHARE
    print(f"{'unit':<18} {'registers':>9} {'gated':>7} {'share':>7}")
    for unit in sorted(registers):
        print(f"{unit:<18} {registers[unit]:>9} {gated[unit]:>7} {100 * gated[unit] / registers[unit]:>6.1f}%")
    total, total_gated = sum(registers.values()), sum(gated.values())
    share = 100 * total_gated / total if total else 0.0
    print(f"{'all':<18} {total:>9} {total_gated:>7} {share:>6.1f}%")
    print(f"{'spare flops':<18} {len(spares):>9} {'-':>7} {'-':>7}  clock held low, not counted\n")
    check(share >= share_min, f"{total_gated} of {total} registers behind a clock gate, {share:.1f}% "
                              f"(at least {share_min:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Holds the routed clock trees to the clock structure targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="definition", required=True, help="routed layout")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--slow", required=True, help="final report at the slow corner")
    parser.add_argument("--fast", required=True, help="final report at the fast corner")
    parser.add_argument("--gated-share-min", type=float, required=True,
                        help="least share of registers behind a clock gate, in percent")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    try:
        layout = read_def(args.definition)
    except OSError as error:
        check(False, f"layout readable ({error})")
        layout = None
    if layout is not None:
        trees = check_structure(settings, layout, macros, args.clocks)
        if settings["MEMORY_CLOCK"] in trees and len(trees) == len(args.clocks):
            slacks = check_reports(settings, trees, [("slow", args.slow), ("fast", args.fast)])
            check("slow" in slacks and bool(slacks["slow"]), "slow report has the clock gate section")
            check_gating(settings, layout, macros, trees, slacks.get("slow", {}), args.gated_share_min)
    print(f"{len(FAILURES)} failed")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
