import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
CLOCKS = ("clk_core", "pclk")
CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
TIE_OUTPUTS = {"sg13g2_tielo": ("L_LO", 0), "sg13g2_tiehi": ("L_HI", 1)}

# A spare flop of the placement step stays off the chains with its clock and data held low by tie cells, its reset
# held high and its outputs open.
SPARE_NAME = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
SPARE_PINS = {"CLK": 0, "D": 0, "RESET_B": 1}


def fail(reason):
    print(f"scan-check FAIL: {reason}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line")
        index, clock, length, first, last = match.groups()
        if int(index) in chains:
            fail(f"{path}:{number}: chain {index} given twice")
        if clock not in CLOCKS:
            fail(f"{path}:{number}: chain {index} on unknown clock {clock}")
        chains[int(index)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# NETLIST CENSUS
# Every flip-flop must be a scan flop on one of the chains, so the chain lengths must add up to the scan flops
# of the netlist, and no plain flip-flop or latch may be left. Clock gate cells hold a latch of their own and
# are not counted.
def check_netlist(path, chains):
    text = path.read_text()
    cells, pins_of, constants = {}, {}, {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        cells[name] = cell
        pins_of[name] = dict(PIN.findall(body))
        if cell in TIE_OUTPUTS:
            pin, value = TIE_OUTPUTS[cell]
            if pins_of[name].get(pin):
                constants[pins_of[name][pin]] = value
    scan_flops = sum(1 for cell in cells.values() if cell.startswith("sg13g2_sdf"))
    unscanned = [name for name, cell in cells.items() if re.match(r"sg13g2_(df|dl(?!ygate))", cell)]
    spares = [name for name in unscanned if SPARE_NAME.match(name)]
    plain = sorted({cells[name] for name in unscanned if name not in spares})
    total = sum(length for _, length, _, _ in chains.values())
    if plain:
        fail(f"{path}: flip-flops or latches outside scan: {' '.join(plain)}")
    for name in spares:
        held = {pin: constants.get(pins_of[name].get(pin)) for pin in SPARE_PINS}
        driven = sorted(pin for pin, net in pins_of[name].items() if pin not in SPARE_PINS and net)
        if held != SPARE_PINS or driven:
            fail(f"{path}: spare flop {name} is not held off ({held}, outputs {' '.join(driven) or 'open'})")
    print(f"netlist {path}: {len(spares)} spare flops off the chains, clock and data held low, reset held high")
    if scan_flops != total:
        fail(f"{path}: {scan_flops} scan flops, but the chains hold {total}")
    for index, (_, _, first, last) in chains.items():
        for name in (first, last):
            if not cells.get(name, "").startswith("sg13g2_sdf"):
                fail(f"{path}: chain {index} end {name} is not a scan flop of the netlist")
    return len(cells), scan_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the layout flow")
    parser.add_argument("--command", required=True, help="simulation command without the netlist")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    report = pathlib.Path(args.chains)
    for path in (netlist, report):
        if not path.is_file():
            fail(f"{path} is missing")
    chains = read_chains(report)
    cells, scan_flops = check_netlist(netlist, chains)
    print(f"netlist {netlist}: {cells} cells, {scan_flops} scan flops in {CHAINS} chains")

    # SHIFT SIMULATION
    plusargs = []
    for index, (clock, length, _, _) in sorted(chains.items()):
        plusargs.append(f"+length{index}={length}")
        if clock == "pclk":
            plusargs.append(f"+pclk{index}=1")
    command = shlex.split(args.command) + [str(netlist)] + plusargs
    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        text, messages, returncode = done.stdout, done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        text, messages, returncode = str(expired.stdout or ""), "time-out\n", None
    seconds = time.monotonic() - start
    log.write_text(" ".join(shlex.quote(word) for word in command) + "\n\n" + text + messages)

    lines = [line.strip() for line in text.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("chain ") or line.startswith("ERROR"):
            print(line)
    if returncode is None:
        fail(f"simulation timed out after {args.timeout:.0f} s, log {log}")
    if returncode != 0:
        fail(f"simulation exit code {returncode}, log {log}")
    if "SCAN FAIL" in lines or any(line.startswith("ERROR") for line in lines):
        fail(f"chains do not shift as reported, {seconds:.1f} s, log {log}")
    if "SCAN PASS" not in lines:
        fail(f"no verdict from the bench, log {log}")
    print(f"scan-check PASS: {CHAINS} chains of {scan_flops} flops shift, {seconds:.1f} s, log {log}")


if __name__ == "__main__":
    main()
