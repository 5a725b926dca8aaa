import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def read(path):
    if not path.is_file():
        sys.exit(f"patch_path_table: {path} is missing")
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"patch_path_table: {path} holds no net")
    return {row["net"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with patch_paths_MODE_CORNER.tsv")
    parser.add_argument("--run", required=True, help="sign-off run whose parasitics were read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = {(mode, corner): read(Path(args.reports) / f"patch_paths_{mode}_{corner}.tsv")
              for mode in MODES for corner in CORNERS}
    nets = sorted(next(iter(tables.values())))
    for key, table in tables.items():
        if sorted(table) != nets:
            sys.exit(f"patch_path_table: the nets of {key[0]} {key[1]} differ from the others")

    lines = [f"Worst paths through each net of the release 1.3 patch, on the parasitics of run {args.run}. Written by",
             "scripts/patch_path_table.py from the reports of make eco-patch-paths. Generated; do not edit.",
             "Slacks in ns, worst over the three corners; 'none' is a net with no such path (the hold of the",
             "handshake's transfer registers and, in shift, of the resets is cut by the constraints).", ""]
    header = f"{'net':36s} {'func setup':>10s} {'func hold':>10s} {'shift setup':>11s} {'shift hold':>10s}  worst setup endpoint (func)"
    lines += [header, "-" * len(header)]
    worst = {}
    for net in nets:
        cells = []
        for mode in MODES:
            for kind in ("setup", "hold"):
                values = [tables[(mode, corner)][net][f"{kind}_ns"] for corner in CORNERS]
                numbers = [float(value) for value in values if value != "none"]
                cells.append(f"{min(numbers):+.3f}" if numbers else "none")
                if numbers:
                    worst[(mode, kind)] = min(worst.get((mode, kind), numbers[0]), min(numbers))
        slow = tables[("func", "slow_1p08V_125C")][net]
        lines.append(f"{net:36s} {cells[0]:>10s} {cells[1]:>10s} {cells[2]:>11s} {cells[3]:>10s}  {slow['setup_to']}")
    lines += ["", "worst over the patch: " + ", ".join(f"{mode} {kind} {value:+.3f} ns"
                                                    for (mode, kind), value in sorted(worst.items()))]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
