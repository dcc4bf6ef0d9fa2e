#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Point a copied design description at the copy's files.")
    parser.add_argument("design", type=Path)
    parser.add_argument("folder")
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    prefix = args.folder.rstrip("/") + "/"

    def moved(paths):
        for path in paths:
            if not (Path(prefix) / path).exists():
                raise SystemExit(f"relocate_design: {path} is not in {args.folder}")
        return [prefix + path for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = moved([design["model"]])[0]
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key])
    # the bench opens its cases by a path from the project's root
    design["bench"]["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in design["bench"]["plusargs"]]
    args.design.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
