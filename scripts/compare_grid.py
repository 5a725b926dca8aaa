import argparse
import re
import sys
from collections import Counter


def special_nets(path):
    text = open(path).read()
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match is None:
        sys.exit(f"compare_grid: {path} has no SPECIALNETS section")
    nets = {}
    for block in match.group(1).split(";"):
        words = block.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = " ".join(words[2:])
    if not nets:
        sys.exit(f"compare_grid: {path} holds no special net")
    return nets


def layers(wiring):
    return Counter(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring))


def main():
    parser = argparse.ArgumentParser(description="Holds the special wiring of a layout to that of its start.")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    args = parser.parse_args()

    start = special_nets(args.start)
    final = special_nets(args.final)
    failed = False
    for name in sorted(set(start) | set(final)):
        if name not in final or name not in start:
            print(f"FAIL special net {name} is only in {'the start' if name in start else 'the final layout'}")
            failed = True
            continue
        shapes = ", ".join(f"{layer} {count}" for layer, count in sorted(layers(start[name]).items()))
        if start[name] != final[name]:
            before, after = layers(start[name]), layers(final[name])
            print(f"FAIL special net {name} differs (start {dict(before)}, final {dict(after)})")
            failed = True
        else:
            print(f"PASS special net {name} unchanged: {shapes}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
