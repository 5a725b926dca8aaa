import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(args.source)
    design = json.loads((root / "design.json").read_text())

    def moved(paths):
        for path in paths:
            if not (root / path).exists():
                raise SystemExit(f"eco_design: {root / path} does not exist")
        return [str(root / path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    # The bench reads its cases from the folder that +cases names.
    cases = root / "tests" / "cases"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved([design["model"]])[0]
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
