#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# Folders of the frozen release that a patch may change. Everything else is read from the project.
COPIED = ["rtl", "tb", "model", "sim"]

# The model's tests find their hand-worked cases beside the model, so those come along too.
DATA = ["tests/cases/model"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the copy, such as build/eco1/src")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for folder in DATA:
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    # PATCHES
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout.lower() \
                or "fuzz" in result.stdout.lower():
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco-source: {patch} does not apply exactly to the frozen sources", file=sys.stderr)
            return 1

    # DESIGN DESCRIPTION
    # Paths stay relative to the project's root, so the copy's files carry its folder.
    design = json.load(open(out / "design.json"))
    def moved(path):
        return str(out / path) if path.split("/")[0] in COPIED else path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco-source: {len(args.patches)} patches applied in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
