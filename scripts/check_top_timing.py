#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

from check_views import FAILURES, check, listed, run_session, sha256, step_clean

STA = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "4"]
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4"]
SIGNOFF_CORNERS = {"slow": "slow_", "typical": "typ_", "fast": "fast_"}

# Worst slack of each port, late and early, over every path that starts or ends there.
PORT_STEP = """
puts "STEP ports"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {%s}} continue
  set direction [get_property $port direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path $paths {
      if {$path eq "NULL"} continue
      puts "SLACK $name $direction $delay [get_property $path slack]"
    }
  }
}
"""

# FLAT SESSION
# The routed netlist with the SPEF of the corner and the given SDC. The constraints as read are written out, with
# the clock arrival at each reference pin of the port budgets.
FLAT_STEPS = """
puts "STEP spef"
read_spef {%(spef)s}
puts "STEP sdc"
set ::clock_tree_built 1
read_sdc {%(sdc)s}
%(after_sdc)s
puts "STEP written"
write_sdc -digits 6 {%(written)s}
set file [open {%(written)s}]
set text [read $file]
close $file
# The timer runs once before any arrival is read, since reading one first has crashed a session.
report_worst_slack -max
set references [dict create]
foreach {- name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict set references $name 1
}
foreach name [dict keys $references] {
  set pin [get_pins $name]
  puts "REFERENCE $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
foreach clock {%(clocks)s} {
  puts "MEAN $clock [mean_clock_arrival $clock]"
}
%(clock_step)s"""

# CLOCK ARRIVAL
# The clock arrival at every register, and the load on each clock port. The top reads the arrival and slew that
# the driving cell gives the block's clock pin.
REGISTER_STEP = """
foreach clock {%(clocks)s} {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    puts "REGISTER $clock [get_full_name $pin] $early [get_property $pin arrival_max_rise]"
  }
}
"""

LOAD_STEP = """
foreach clock {%(clocks)s} {
  report_net -digits 6 $clock > {%(work)s/load.txt}
  set file [open {%(work)s/load.txt}]
  puts "LOAD $clock [regexp -inline {Total capacitance: [^\\n]*} [read $file]]"
  close $file
}
"""

PIN_STEP = """
puts "STEP clocks"
foreach clock {%(clocks)s} {
  set pin [get_pins u_block/$clock]
  puts "PIN $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \\
    [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]"
}
"""

# RAMP SESSION
# The routed netlist under the SDC without drivers, with each clock port given the slew of the top's clock pin as
# an ideal edge. That is the edge with which the top looks up the model's arcs.
RAMP_STEPS = """
puts "STEP spef"
read_spef {%(spef)s}
puts "STEP sdc"
set ::clock_tree_built 1
read_sdc {%(sdc)s}
%(transitions)s
puts "STEP registers"
report_worst_slack -max
"""

# TOP SESSION
# A one-instance top whose ports are the block's LEF pins, bused as in the netlist, with the block linked to its
# LEF abstract and its Liberty model.
TOP_STEPS = """
read_lef {%(tech_lef)s}
foreach lef {%(lefs)s} {
  read_lef $lef
}
puts "STEP lef"
read_lef {%(lef)s}
puts "STEP liberty"
read_liberty {%(model)s}
set master [[ord::get_db] findMaster %(design)s]
if {$master eq "NULL"} { error "no macro %(design)s in the LEF" }
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set base $name
  set index {}
  regexp {^(.*)\\[(\\d+)\\]$} $name -> base index
  dict lappend buses $base {*}$index
  dict set directions $base [string tolower [$mterm getIoType]]
}
set ports {}
set connections {}
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\\] " : ""}]
  lappend ports "  [dict get $directions $base] $range$base"
  lappend connections "    .$base\\($base\\)"
}
set file [open {%(top_verilog)s} w]
puts $file "module %(design)s_top (\\n[join $ports ,\\n]\\n);\\n  %(design)s u_block (\\n[join $connections ,\\n]\\n  );\\nendmodule"
close $file
read_verilog {%(top_verilog)s}
puts "STEP link"
link_design %(design)s_top
puts "STEP sdc"
read_sdc {%(top_sdc)s}
"""


# TOP CONSTRAINTS
# The written SDC of the flat session is carried to the top: clocks, modes, drivers, loads and derates as they
# stand, port delays without their reference pin and moved by that pin's clock arrival, which the model leaves
# inside the block. Exceptions on inner pins are inside the model already. Any other command fails the check.

KEEP = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
        "set_load", "set_timing_derate", "set_max_fanout", "set_max_transition"}
INNER = {"set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path"}
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[0-9.eE+-]+)\s+(.*)$")
REFERENCE = re.compile(r"\s*-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")


# A port that signoff/pending lists under top_timing/PORT/DELAY is printed with its figures and not counted, so
# that work can land while the miss is open.
PENDING_FILE = "signoff/pending"
PENDING = {}
if os.path.exists(PENDING_FILE):
    for line in open(PENDING_FILE):
        words = line.split(None, 1)
        if len(words) == 2 and words[0].startswith("top_timing/"):
            PENDING[words[0]] = words[1].strip()


def commands(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def reference_pins(path):
    return sorted({match.group(1) for line in commands(path) for match in REFERENCE.finditer(line)})


def top_constraints(path, arrivals):
    constraints, dropped, unknown = [], 0, []
    for line in commands(path):
        word = line.split()[0]
        inner = "get_pins" in line or "get_cells" in line
        if word == "current_design":
            continue
        if word in KEEP or (word in INNER and not inner):
            constraints.append(line)
            continue
        if word in INNER:
            dropped += 1
            continue
        match = PORT_DELAY.match(line)
        reference = REFERENCE.search(match.group(3)) if match else None
        if not match or (reference and reference.group(1) not in arrivals):
            unknown.append(line)
            continue
        command, value, rest = match.group(1), float(match.group(2)), match.group(3)
        if reference:
            late, early = arrivals[reference.group(1)]
            arrival = late if " -max" in rest else early
            value += arrival if command == "set_input_delay" else -arrival
            rest = REFERENCE.sub("", rest)
        constraints.append(f"{command} {value:.6f} {rest}")

    return "\n".join(constraints) + "\n", len(constraints), dropped, unknown


def unlatched_ports(path):
    ports = set()
    for line in commands(path):
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            source = re.search(r"-from\s+(.*?)(\s-to\s|\s-through\s|$)", line)
            for names in re.findall(r"get_ports\s+\{([^}]*)\}", source.group(1) if source else ""):
                ports.update(names.split())
    return ports


def port_slacks(steps):
    slacks = {}
    for line in steps.get("ports", []):
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 5:
            key = (words[1], words[3])
            slacks[key] = min(slacks.get(key, float("inf")), float(words[4]))
    return slacks


# CLOCK-PORT TERM
# Under the committed SDC the clock ports are driven by the SDC's driving cell. In the top that cell drives the
# model's clock pin, one lumped capacitance as large as the whole port net, and the model's arcs take its slew as
# if it were an ideal edge at the pin, adding the port wire's own slew on top. In the flat design the far end of
# the port net sits behind the wire's resistance, so the cell sees less load and the first clock buffers get a
# faster edge. The registers of the clock therefore get their clock later in the top, each by
#   term = arrival at the block's clock pin in the top
#          + arrival at the register with an ideal edge of the pin's slew at the port, without drivers
#          - arrival at the register in the flat design with the driving cell,
# taken early and late over every register of the clock. A port moves by the term of its clock: input setup and
# output hold by the early term, input hold and output setup by minus the late term. The tolerance held without
# drivers covers the rest, the model's own error and the driving cell of the data port, whose input buffer stands
# at its pin. The term needs the top's load on each clock port to be the flat port net's, which is held too.

LOAD = re.compile(r"^LOAD (\S+) \{?Total capacitance: ([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?\}?$")
CLOCK_OF_DELAY = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")
PORTS_OF_DELAY = re.compile(r"\[get_ports\s+\{([^}]*)\}\]")


def register_arrivals(lines):
    arrivals = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["REGISTER"] and len(words) == 5:
            arrivals.setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
    return arrivals


def clock_pins(lines):
    pins = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 6:
            pins[words[1]] = tuple(float(value) for value in words[2:])
    return pins


def clock_loads(lines):
    loads = {}
    for line in lines:
        match = LOAD.match(line.strip())
        if match:
            loads[match.group(1)] = (float(match.group(2)), float(match.group(3) or match.group(2)))
    return loads


def port_clocks(constraints):
    clocks = {}
    for line in constraints.splitlines():
        clock = CLOCK_OF_DELAY.search(line)
        if line.startswith(("set_input_delay", "set_output_delay")) and clock:
            for names in PORTS_OF_DELAY.findall(line):
                for name in names.split():
                    clocks.setdefault(name, set()).add(clock.group(1))
    return clocks


def port_directions(steps):
    directions = {}
    for line in steps.get("ports", []):
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 5:
            directions[words[1]] = words[2]
    return directions


def clock_terms(args, corner, libs, name, registers, flat_loads, steps):
    pins = clock_pins(steps.get("clocks", []))
    top_loads = clock_loads(steps.get("clocks", []))
    for clock in args.clocks:
        ours, theirs = top_loads.get(clock), flat_loads.get(clock)
        check(ours is not None and theirs is not None
              and all(abs(top - flat) <= args.load_tolerance * flat for top, flat in zip(ours, theirs)),
              f"{name}: load on {clock} in the top equals the flat port net within {args.load_tolerance:.0%} "
              + (f"({ours[0]:.4f}-{ours[1]:.4f} pF against {theirs[0]:.4f}-{theirs[1]:.4f} pF)"
                 if ours and theirs else "(not read)"))
    if not check(set(pins) == set(args.clocks), f"{name}: arrival and slew at the block's clock pins read"):
        return {}

    base = os.path.join(args.views, args.design)
    transitions = "".join(f"set_input_transition -min {early_slew:.6f} [get_ports {{{clock}}}]\n"
                          f"set_input_transition -max {late_slew:.6f} [get_ports {{{clock}}}]\n"
                          for clock, (_, _, early_slew, late_slew) in pins.items())
    body = "".join(f"read_liberty {{{lib}}}\n" for lib in libs)
    body += f"read_verilog {{{base}.v}}\nlink_design {args.design}\n"
    body += RAMP_STEPS % {"spef": f"{base}_{corner}.spef", "sdc": args.model_sdc, "transitions": transitions}
    body += REGISTER_STEP % {"clocks": " ".join(args.clocks)}
    steps = run_session(STA, body, f"{name}: ramp session")
    if steps is None:
        return {}
    step_clean(steps, "spef", f"{name}: ramp SPEF read")
    step_clean(steps, "sdc", f"{name}: ramp SDC read")
    ramp = register_arrivals(steps.get("registers", []))

    terms = {}
    for clock in args.clocks:
        flat, edge = registers.get(clock, {}), ramp.get(clock, {})
        if not check(flat and set(flat) == set(edge),
                     f"{name}: clock arrival at every {clock} register read in both sessions ({len(flat)})"):
            continue
        early_pin, late_pin, early_slew, late_slew = pins[clock]
        early = [early_pin + edge[pin][0] - flat[pin][0] for pin in flat]
        late = [late_pin + edge[pin][1] - flat[pin][1] for pin in flat]
        terms[clock] = (min(early), max(early), min(late), max(late))
        print(f"INFO {name}: clock-port term of {clock} early {min(early) * 1000:+.1f} to "
              f"{max(early) * 1000:+.1f} ps, late {min(late) * 1000:+.1f} to {max(late) * 1000:+.1f} ps "
              f"(pin {early_pin:.4f}/{late_pin:.4f} ns, slew {early_slew:.4f}/{late_slew:.4f} ns)")
        largest = max(abs(value) for value in early + late)
        check(largest <= args.term_limit, f"{name}: clock-port term of {clock} within "
              f"{args.term_limit * 1000:g} ps ({largest * 1000:.1f} ps)")
    return terms


# SIGN-OFF FIGURES
# The sign-off report names the worst path of each check. Where that path starts or ends at a port, the flat port
# slack of the same corner must equal it.

def signoff_items(report, corner, ports):
    prefix = SIGNOFF_CORNERS[corner]
    items = []
    for check_name, entry in report.get("checks", {}).items():
        for item in entry.get("items", []):
            parts = item.get("name", "").split("/")
            if len(parts) != 3 or parts[1] != "func" or not parts[2].startswith(prefix):
                continue
            role = parts[0]
            if role not in ("setup", "hold", "output_setup", "output_hold"):
                continue
            match = re.match(r"^(-?[0-9.eE+-]+) ns \(.*\), (\S+) to (\S+)$", item.get("text", ""))
            if not match:
                items.append((item["name"], None, None, None))
                continue
            slack, start, end = float(match.group(1)), match.group(2), match.group(3)
            delay = "min" if role.endswith("hold") else "max"
            port = start if start in ports else end if end in ports else None
            if port is not None:
                items.append((item["name"], port, delay, slack))
    return items


def compare(args, corner, libs, label, sdc, work, report, rows, drivers, after_sdc=""):
    name = f"{corner} corner, {label}"
    base = os.path.join(args.views, args.design)

    # FLAT
    written = os.path.join(work, f"flat_{corner}_{len(rows)}.sdc")
    clock_step = (REGISTER_STEP + LOAD_STEP) % {"clocks": " ".join(args.clocks), "work": work} if drivers else ""
    body = "".join(f"read_liberty {{{lib}}}\n" for lib in libs)
    body += f"read_verilog {{{base}.v}}\nlink_design {args.design}\n"
    body += FLAT_STEPS % {"spef": f"{base}_{corner}.spef", "sdc": sdc, "written": written, "after_sdc": after_sdc,
                          "clocks": " ".join(args.clocks), "clock_step": clock_step}
    body += PORT_STEP % " ".join(args.clocks)
    steps = run_session(STA, body, f"{name}: flat session")
    if steps is None:
        return
    step_clean(steps, "spef", f"{name}: flat SPEF read")
    step_clean(steps, "sdc", f"{name}: flat SDC read")
    flat = port_slacks(steps)
    check(len(flat) > 0, f"{name}: flat port slacks read ({len(flat)})")
    registers = register_arrivals(steps.get("written", []))
    flat_loads = clock_loads(steps.get("written", []))
    arrivals = {}
    for line in steps.get("written", []):
        words = line.split()
        if words[:1] == ["MEAN"] and len(words) == 3:
            print(f"INFO {name}: mean clock arrival at the {words[1]} registers {float(words[2]):.4f} ns")
        elif words[:1] == ["REFERENCE"] and len(words) == 4:
            arrivals[words[1]] = (float(words[2]), float(words[3]))
            print(f"INFO {name}: reference pin {words[1]}, clock arrival late {float(words[2]):.4f} ns, "
                  f"early {float(words[3]):.4f} ns")
    references = reference_pins(written) if os.path.isfile(written) else []
    if not check(references and set(arrivals) == set(references),
                 f"{name}: clock arrival at every reference pin of the budgets ({len(references)} pins)"):
        return

    # TOP
    constraints, kept, dropped, unknown = top_constraints(written, arrivals)
    check(not unknown, f"{name}: every written constraint carried to the top ({kept} kept, {dropped} on inner "
          f"pins left to the model)" + (f", unparsed: {unknown[0][:120]}" if unknown else ""))
    top_sdc = os.path.join(work, f"top_{corner}_{len(rows)}.sdc")
    with open(top_sdc, "w") as file:
        file.write(constraints)
    body = "".join(f"read_liberty {{{lib}}}\n" for lib in libs)
    body += TOP_STEPS % {"tech_lef": args.tech_lef, "lefs": " ".join(args.lefs), "lef": base + ".lef",
                         "model": f"{base}_{corner}.lib",
                         "design": args.design, "top_verilog": os.path.join(work, "top.v"), "top_sdc": top_sdc}
    body += PORT_STEP % " ".join(args.clocks)
    if drivers:
        body += (PIN_STEP + LOAD_STEP) % {"clocks": " ".join(args.clocks), "work": work}
    steps = run_session(OPENROAD, body, f"{name}: top session")
    if steps is None:
        return
    step_clean(steps, "lef", f"{name}: block LEF read")
    step_clean(steps, "link", f"{name}: top linked to the block's LEF and Liberty")
    step_clean(steps, "sdc", f"{name}: top SDC read")
    top = port_slacks(steps)
    directions = port_directions(steps)

    terms = clock_terms(args, corner, libs, name, registers, flat_loads, steps) if drivers else {}
    owners = port_clocks(constraints)

    # COMPARISON
    # A bound set with -ignore_clock_latency leaves out the clock tree, which a model holds inside its arcs, so
    # those ports' late checks are listed and not compared.
    bounded = unlatched_ports(written)
    if bounded:
        print(f"INFO {name}: not compared, late check bounded with -ignore_clock_latency: {' '.join(sorted(bounded))}")
    only_flat = sorted(f"{port}/{delay}" for port, delay in set(flat) - set(top))
    only_top = sorted(f"{port}/{delay}" for port, delay in set(top) - set(flat))
    check(not only_flat, f"{name}: every port check of the flat design is in the model"
          + (f", missing {listed(only_flat)}" if only_flat else ""))
    check(not only_top, f"{name}: no port check in the model that the flat design lacks"
          + (f" ({listed(only_top)})" if only_top else ""))
    compared, apart = [], []
    for key in sorted(set(flat) & set(top)):
        if key[1] == "max" and key[0] in bounded:
            continue
        difference = top[key] - flat[key]
        low = high = 0.0
        if drivers:
            clocks = owners.get(key[0], set())
            if len(clocks) != 1 or next(iter(clocks)) not in terms:
                owner = " ".join(sorted(clocks)) or "no clock"
                apart.append(f"{key[0]}/{key[1]} without a clock-port term ({owner})")
                continue
            early_low, early_high, late_low, late_high = terms[next(iter(clocks))]
            if (directions.get(key[0]) == "input") == (key[1] == "max"):
                low, high = early_low, early_high
            else:
                low, high = -late_high, -late_low
        remainder = difference - min(max(difference, low), high)
        compared.append((corner, label, key[0], key[1], flat[key], top[key], difference, low, high, remainder))
        listed_row = PENDING.get(f"top_timing/{key[0]}/{key[1]}")
        if abs(remainder) > args.tolerance and listed_row:
            print(f"PENDING {name}: {key[0]}/{key[1]} {difference * 1000:+.1f} ps, listed in {PENDING_FILE}: "
                  f"{listed_row[:100]}")
        elif abs(remainder) > args.tolerance:
            apart.append(f"{key[0]}/{key[1]} {difference * 1000:+.1f} ps"
                         + (f" against {low * 1000:+.1f} to {high * 1000:+.1f} ps" if drivers else ""))
    rows += compared
    largest = max(compared, key=lambda row: abs(row[6]), default=None)
    if drivers:
        rest = max(compared, key=lambda row: abs(row[9]), default=None)
        summary = (f"top and flat port slacks within {args.tolerance * 1000:g} ps of the clock-port term "
                   f"({len(compared)} compared"
                   + (f", largest {largest[6] * 1000:+.1f} ps at {largest[2]}/{largest[3]} against "
                      f"{largest[7] * 1000:+.1f} to {largest[8] * 1000:+.1f} ps, largest remainder "
                      f"{rest[9] * 1000:+.1f} ps at {rest[2]}/{rest[3]})" if largest else ")"))
    else:
        summary = (f"top and flat port slacks within {args.tolerance * 1000:g} ps ({len(compared)} compared"
                   + (f", largest {largest[6] * 1000:+.1f} ps at {largest[2]}/{largest[3]})" if largest else ")"))
    check(compared and not apart, f"{name}: {summary}" + (f", apart {listed(apart, 6)}" if apart else ""))
    for delay in ("max", "min"):
        worst = min((row for row in compared if row[3] == delay), key=lambda row: row[4], default=None)
        if worst:
            print(f"INFO {name}: worst {'setup' if delay == 'max' else 'hold'} port {worst[2]}: flat "
                  f"{worst[4]:.4f} ns, top {worst[5]:.4f} ns")

    if report is not None:
        items = signoff_items(report, corner, {port for port, _ in flat})
        unread = [item[0] for item in items if item[1] is None]
        check(not unread, f"{name}: sign-off items read" + (f" (unparsed {listed(unread)})" if unread else ""))
        for item, port, delay, slack in (item for item in items if item[1] is not None):
            ours = flat.get((port, delay))
            check(ours is not None and abs(ours - slack) <= args.signoff_tolerance,
                  f"{name}: sign-off {item} {slack:.4f} ns at {port}, flat "
                  + (f"{ours:.4f} ns ({(ours - slack) * 1000:+.1f} ps)" if ours is not None else "none"))


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the block's Liberty model in a one-instance top "
                                     "against flat timing of the routed netlist.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True, help="committed SDC of the functional mode")
    parser.add_argument("--model-sdc", required=True, help="the copy without set_driving_cell behind the models")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEF, for the top's libraries")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBS"),
                        help="a corner and its Liberty files; given once for each corner")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "pclk"])
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference in ns")
    # Each clock port meets a buffer beside its pin, so the port net is about 20 um of wire, and the SDC's driving
    # cell sees the same load in the top as in the flat design. The term then stays within a few picoseconds.
    parser.add_argument("--term-limit", type=float, default=0.005,
                        help="largest clock-port term in ns, early or late, at any register")
    # At the slow corner the driving cell's delay grows by about 1.2 ns/pF and its slew by 1.5 ns/pF, so 1% of a
    # clock pin near 0.1 pF moves the clock-port term by about 2 ps.
    parser.add_argument("--load-tolerance", type=float, default=0.01,
                        help="largest share by which the top's load on a clock port may differ from the flat net")
    parser.add_argument("--signoff-tolerance", type=float, default=0.005,
                        help="largest difference in ns between flat timing and the sign-off run")
    parser.add_argument("--signoff", help="folder of a sign-off run of the same layout, with report.json")
    parser.add_argument("--out", required=True, help="table of the port slacks; the top's files go beside it")
    args = parser.parse_args()

    base = os.path.join(args.views, args.design)
    work = os.path.splitext(args.out)[0]
    os.makedirs(work, exist_ok=True)
    report = None
    if args.signoff:
        path = os.path.join(args.signoff, "report.json")
        if check(os.path.isfile(path), f"sign-off report {path} present"):
            with open(path) as file:
                report = json.load(file)
            layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
            same = os.path.isfile(base + ".def") and sha256(base + ".def") in layouts.values()
            check(same, f"sign-off run is of the layout of the views ({' '.join(layouts) or 'no DEF named'})")
            if not same:
                report = None

    rows = []
    for corner, *libs in args.corner:
        files = [base + ".v", base + ".def", base + ".lef", f"{base}_{corner}.spef", f"{base}_{corner}.lib"]
        missing = [path for path in files + [args.sdc, args.model_sdc] if not os.path.isfile(path)]
        if not check(not missing and libs, f"{corner} corner: views, SDC and libraries present" +
                     (f" (missing {' '.join(missing)})" if missing else "") + ("" if libs else " (no library)")):
            continue
        # The model is held to flat timing under the constraints it was written from, and under the committed
        # SDC to flat timing moved by the clock-port term of each port's clock. The committed comparison also
        # holds flat timing to sign-off. Against a sign-off run, the port delays are set again from that run's
        # constraints as written, so that each budget counts from the same reference pin. Registers within a
        # picosecond of the mean arrival can differ by tens of picoseconds in their late arrival, and a pin
        # chosen afresh would compare two different budgets. Only the delays are taken, since other lines of a
        # written SDC can come in other units.
        after_sdc = ""
        if report is not None:
            folders = glob.glob(os.path.join(args.signoff, "timing", "func", SIGNOFF_CORNERS[corner] + "*"))
            found = [os.path.join(folder, "effective.sdc") for folder in folders
                     if os.path.isfile(os.path.join(folder, "effective.sdc"))]
            delays = []
            if len(found) == 1:
                with open(found[0]) as file:
                    delays = [line.replace(" -add_delay", "") for line in file
                              if line.startswith(("set_input_delay ", "set_output_delay "))]
            if not check(len(found) == 1 and any("-reference_pin" in line for line in delays),
                         f"{corner} corner: port delays of the sign-off run read ({len(delays)} lines)"):
                continue
            path = os.path.join(work, f"signoff_delays_{corner}.sdc")
            with open(path, "w") as file:
                file.writelines(delays)
            after_sdc = f"source {{{path}}}"
        compare(args, corner, libs, "committed SDC", args.sdc, work, report, rows, drivers=True,
                after_sdc=after_sdc)
        compare(args, corner, libs, "SDC without drivers", args.model_sdc, work, None, rows, drivers=False)

    with open(args.out, "w") as file:
        file.write("corner\tconstraints\tport\tdelay\tflat_ns\ttop_ns\tdifference_ps\tterm_low_ps\t"
                   "term_high_ps\n")
        for corner, label, port, delay, flat_slack, top_slack, difference, low, high, _ in rows:
            file.write(f"{corner}\t{label}\t{port}\t{delay}\t{flat_slack:.5f}\t{top_slack:.5f}\t"
                       f"{difference * 1000:.2f}\t{low * 1000:.2f}\t{high * 1000:.2f}\n")
    print(f"INFO table of {len(rows)} port slacks written to {args.out}")

    if FAILURES:
        print(f"check_top_timing: {len(FAILURES)} failed")
        sys.exit(1)
    print("check_top_timing: all passed")


if __name__ == "__main__":
    main()
