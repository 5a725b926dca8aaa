#!/usr/bin/env python3
"""Compare a folded commit with release 1.3's patched sources."""

import argparse
import filecmp
import pathlib
import shutil
import subprocess
import sys


def fail(message):
    print(f"FOLD FAIL {message}")
    sys.exit(1)


def extract(commit, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", commit], capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)


def patched_files(release):
    names = set()
    patches = sorted((release / "eco").glob("*.patch"))
    if not patches:
        fail(f"no patches in {release / 'eco'}")
    for patch in patches:
        for line in patch.read_text().splitlines():
            if line.startswith("+++ b/"):
                names.add(line[len("+++ b/"):].split("\t")[0])
    if not names:
        fail("the patches name no file")
    return sorted(names)


def tree_files(root, folder):
    base = root / folder
    return sorted(str(path.relative_to(root)) for path in base.rglob("*") if path.is_file())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="86151bd", help="commit of release 1.3")
    parser.add_argument("--fold", default="HEAD", help="commit that holds the folded sources")
    parser.add_argument("--work", default="build/fold_check")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    release = work / "release"
    fold = work / "fold"
    extract(args.release, release)
    extract(args.fold, fold)

    # PATCHED COPY
    make = subprocess.run(["make", "-C", str(release), "eco-sources"], capture_output=True, text=True)
    (work / "eco_sources.log").write_text(make.stdout + make.stderr)
    if make.returncode != 0:
        fail(f"make eco-sources at {args.release} stopped, see {work / 'eco_sources.log'}")
    patched = release / "build" / "eco" / "src"

    # COMPARE
    names = patched_files(release)
    cases = sorted(set(tree_files(patched, "tests/cases")) | set(tree_files(fold, "tests/cases")))
    if not cases:
        fail("no cases on either side")
    differences = 0
    for name in names + cases:
        left = patched / name
        right = fold / name
        if not left.is_file() or not right.is_file():
            state = "missing in the patched copy" if not left.is_file() else "missing in the fold"
        elif filecmp.cmp(left, right, shallow=False):
            state = "equal"
        else:
            state = "differs"
        if state != "equal":
            differences += 1
        print(f"{state:28s} {name}")
    print(f"FOLD {len(names)} patched files and {len(cases)} case files compared, {differences} not equal")
    if differences:
        fail(f"{differences} files of {args.fold} are not equal to release {args.release}'s patched copy")
    print(f"FOLD PASS {args.fold} equals release {args.release}'s patched sources")


if __name__ == "__main__":
    main()
