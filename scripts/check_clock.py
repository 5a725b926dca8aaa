#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_floorplan import connectivity, read_def, read_lef, read_settings, spare_cluster, spare_faults

FAILURES = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        FAILURES.append(message)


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


def check_structure(settings, layout, macros, clocks, fanout_limit):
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

    # LEAVES OF EIGHT
    memory_clock = settings["MEMORY_CLOCK"]
    check(memory_clock in trees, f"memory clock {memory_clock} among the clocks checked")
    if memory_clock not in trees:
        return trees
    core = trees[memory_clock]
    wide = sorted((count, net) for net, count in core.fanout.items() if count > fanout_limit)
    check(not wide, f"every {memory_clock} clock net drives at most {fanout_limit} loads "
                    f"({len(wide)} over{', such as ' + wide[-1][1] if wide else ''})")

    # MEMORY BRANCHES
    # Every memory clock pin hangs on a branch that leaves the register tree at the clock port and passes fewer
    # stages than any register's path, the BIST clock pins among them.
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
    register_first = min(core.register_stages()) if core.register_stages() else 0
    for inst, pin in memory_pins:
        name = f"{inst}/{pin}"
        check((inst, pin) in reached, f"{name} on the {memory_clock} tree")
        if (inst, pin) not in reached:
            continue
        path = core.path(reached[(inst, pin)])
        tap = max(i for i, net in enumerate(path) if core.leads_to_registers[net])
        stages = core.stage[path[-1]]
        check(tap == 0 and stages < register_first,
              f"{name} leaves the register tree at {path[tap]} and passes {stages} stages "
              f"(registers {register_first} or more)")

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
# Each stage report gives, per clock, the spread of register arrivals and, per memory clock pin, its lead over the
# mean register arrival of its clock.

CLOCK_LINE = re.compile(r"^clock (\S+)\s+registers\s+(\d+)\s+insertion (-?[\d.]+) to (-?[\d.]+) ns, mean (-?[\d.]+) ns"
                        r"\s+skew (-?[\d.]+) ns$")
MEMORY_LINE = re.compile(r"^memory clock (\S+)\s+arrival (-?[\d.]+) ns, (-?[\d.]+) ns ahead of the mean register$")
GATE_LINE = re.compile(r"^clock gate (\S+)\s+enable setup slack (-?[\d.]+|none) ns$")


def read_report(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        check(False, f"{corner} report readable ({error})")
        return None
    header = lines[0] if lines else ""
    check(re.match(rf"^stage final, corner {corner}, parasitics extracted\b", header) is not None,
          f"{path} is the final stage at the {corner} corner with extracted parasitics ({header!r})")
    clocks, memories, gates = {}, {}, {}
    for line in lines:
        if line.startswith("clock gate "):
            match = GATE_LINE.match(line)
            check(match is not None, f"{corner} clock gate line read: {line!r}")
            if match:
                gates[match.group(1).replace("\\", "")] = None if match.group(2) == "none" else float(match.group(2))
        elif line.startswith("clock "):
            match = CLOCK_LINE.match(line)
            check(match is not None, f"{corner} clock line read: {line!r}")
            if match:
                low, high, mean, skew = (float(v) for v in match.group(3, 4, 5, 6))
                clocks[match.group(1)] = {"registers": int(match.group(2)), "low": low, "high": high,
                                          "mean": mean, "skew": skew}
        elif line.startswith("memory clock "):
            match = MEMORY_LINE.match(line)
            check(match is not None, f"{corner} memory clock line read: {line!r}")
            if match:
                memories[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return clocks, memories, gates


def check_reports(settings, trees, reports):
    memory_clock = settings["MEMORY_CLOCK"]
    figures = []
    gate_slacks = {}
    for corner, path in reports:
        read = read_report(path, corner)
        if read is None:
            continue
        clocks, memories, gate_slacks[corner] = read
        for clock, tree in trees.items():
            check(clock in clocks, f"{corner} report has the {clock} section")
            if clock not in clocks:
                continue
            entry = clocks[clock]
            count = len(tree.sinks["register"])
            check(entry["registers"] == count, f"{corner} report times {entry['registers']} {clock} registers, "
                                               f"the layout has {count}")
            figures.append((clock, corner, entry))

        pins = sorted(f"{inst}/{pin}".replace("\\", "") for inst, pin, _ in trees[memory_clock].sinks["memory"])
        check(bool(memories), f"{corner} report has the memory clock section")
        for pin in pins:
            check(pin in memories, f"{corner} report has {pin}")
        extra = sorted(set(memories) - set(pins))
        check(not extra, f"{corner} report names no memory pin outside the tree ({' '.join(extra)})")
        if memory_clock not in clocks:
            continue
        mean = clocks[memory_clock]["mean"]
        for pin in pins:
            if pin not in memories:
                continue
            arrival, lead = memories[pin]
            check(abs(mean - arrival - lead) <= 0.0015, f"{corner} lead of {pin} agrees with its arrival")
            check(lead > 0, f"{corner} {pin} arrives {lead:.3f} ns ahead of the mean register")
        leads = [memories[pin][1] for pin in pins if pin in memories]
        if leads:
            print(f"INFO {corner} memory clock lead {min(leads):.3f} to {max(leads):.3f} ns")

    # FIGURES
    print(f"\n{'clock':<10} {'corner':<6} {'registers':>9} {'insertion ns':>16} {'mean ns':>8} {'skew ns':>8}")
    for clock, corner, entry in figures:
        print(f"{clock:<10} {corner:<6} {entry['registers']:>9} {entry['low']:>7.3f} to {entry['high']:<5.3f} "
              f"{entry['mean']:>8.3f} {entry['skew']:>8.3f}")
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
    parser.add_argument("--fanout", type=int, required=True, help="most loads on a clock net")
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
        trees = check_structure(settings, layout, macros, args.clocks, args.fanout)
        if settings["MEMORY_CLOCK"] in trees and len(trees) == len(args.clocks):
            slacks = check_reports(settings, trees, [("slow", args.slow), ("fast", args.fast)])
            check("slow" in slacks and bool(slacks["slow"]), "slow report has the clock gate section")
            check_gating(settings, layout, macros, trees, slacks.get("slow", {}), args.gated_share_min)
    print(f"{len(FAILURES)} failed")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
