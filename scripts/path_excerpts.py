#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Excerpts taken from the sign-off run: (mode, corner, check, count)
EXCERPTS = (
    ("func", "slow", "setup", 5),
    ("func", "fast", "hold", 5),
    ("shift", "fast", "hold", 5),
    ("shift", "slow", "setup", 3),
)

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
POINT = re.compile(r"^\s*(\d+\s+)?(\d+\.\d+\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)")


def split_paths(text):
    paths, current = [], []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and current:
            paths.append(current)
            current = []
        if line.startswith("Startpoint:") or current:
            current.append(line)
    if current:
        paths.append(current)
    return paths


def condense(lines):
    """Header, the data path from the launching clock pin, and the required-time lines of one path."""
    header = [line for line in lines[:6] if line.strip() and not line.startswith("Path Type")]
    slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if slack is None:
        raise ValueError(f"path to '{header[2] if len(header) > 2 else '?'}' has no slack line")
    arrival = [i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if not arrival:
        raise ValueError("path has no data arrival time")
    launch = None
    for i in range(arrival[0]):
        point = POINT.match(lines[i])
        if point and point.group(7).endswith(("/CLK", "/CLK_A", "/CLK_B", "/CLK_A_I", "/CLK_B_I")):
            launch = i
    if launch is None:
        launch = next(i for i, line in enumerate(lines) if "clock source latency" in line or "(in)" in line)
    body = lines[launch:arrival[0] + 1]
    capture = [line for line in lines[arrival[0] + 1:]
               if re.search(r"(clock uncertainty|reconvergence pessimism|library (setup|hold) time|"
                            r"data required time|slack \()", line)]
    capture = [line for i, line in enumerate(capture) if i == 0 or line != capture[i - 1]]
    # points after the launching pin and its output, up to the endpoint's pin
    stages = max(0, sum(1 for line in body if POINT.match(line)) - 3)
    return header, body, capture[:5], float(slack.group(1)), stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--run", required=True, help="run name written into the excerpt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timing = Path(args.timing)
    out = [f"Worst paths of run {args.run}, cut from the sign-off command's timing reports by",
           "scripts/path_excerpts.py (make path-excerpts). Generated; do not edit.", ""]
    for mode, corner, check, count in EXCERPTS:
        folders = sorted(timing.glob(f"{mode}/{corner}_*"))
        if len(folders) != 1:
            sys.exit(f"path_excerpts: expected one {mode}/{corner}_* folder in {timing}, found {len(folders)}")
        report = folders[0] / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"path_excerpts: {report} is missing")
        try:
            paths = [condense(lines) for lines in split_paths(report.read_text())]
        except (ValueError, StopIteration) as error:
            sys.exit(f"path_excerpts: {report}: {error}")
        if len(paths) < count:
            sys.exit(f"path_excerpts: {report} holds {len(paths)} paths, {count} wanted")
        paths.sort(key=lambda path: path[3])
        title = f"{check} / {mode} / {folders[0].name}"
        out += [title, "=" * len(title), ""]
        for number, (header, body, capture, slack, stages) in enumerate(paths[:count], start=1):
            out.append(f"{number}. slack {slack:+.4f} ns, {stages} cells between the registers")
            out += header + body + capture + [""]
    Path(args.out).write_text("\n".join(out))
    print(f"path_excerpts: {args.out} written from {timing}")


if __name__ == "__main__":
    main()
