# Writes design.json for a patched copy of the sources, with its paths from the project root.

import argparse
import json
import os
from pathlib import Path


def moved(folder, paths):
    return [os.path.normpath(os.path.join(folder, path)) for path in paths]


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy")
    parser.add_argument("source", help="the patched copy, such as build/eco/source")
    parser.add_argument("--rtl", help="folder that the RTL is taken from instead of the copy")
    parser.add_argument("--out", help="file to write, by default the copy's own design.json")
    args = parser.parse_args()

    # Sign-off reads every path in design.json from the project root, and the bench runs there too,
    # so the copy's paths carry its folder and the bench is told where its cases are.
    source = Path(args.source)
    design = json.loads((source / "design.json").read_text())
    design["files"] = moved(args.rtl or source, design["files"])
    design["inc"] = moved(args.rtl or source, design["inc"])
    design["model"] = os.path.join(source, design["model"])

    bench = design["bench"]
    bench["files"] = moved(source, bench["files"])
    bench["inc"] = moved(source, bench["inc"])
    bench["data"] = moved(source, bench["data"])
    bench["defines"] = {"CALTRG_CASES": json.dumps(f"{source}/tests/cases/")}

    out = Path(args.out) if args.out else source / "design.json"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
