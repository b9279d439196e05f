#!/usr/bin/env python3
"""Patched source copy for a change in metal alone, from a level's design description."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design description of the parent level")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)

    # Copy the frozen sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "cases"))

    # Apply each patch
    for patch in args.patches:
        print(f"sources: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.exit(f"sources: FAIL, {patch} does not apply\n{result.stdout}{result.stderr}")

    # Generate the cases from the patched model
    cases = out / "tests" / "cases"
    result = subprocess.run([sys.executable, str(out / "tests" / "gen_cases.py"), "--out", str(cases)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"sources: FAIL, the case generator stopped\n{result.stdout}{result.stderr}")
    print(f"sources: {len(list(cases.glob('*.txt')))} case files in {cases}")

    # Point the design description at the copy
    design = json.load(open(args.design))
    design["files"] = [str(out / name) if name.split("/")[0] in COPIED else name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(out / name) if name.split("/")[0] in COPIED else name for name in bench["files"]]
    bench["data"] = [str(cases)]
    bench["plusargs"] = [f"{line} +cases={cases}" for line in bench["plusargs"]]
    design["model"] = str(out / design["model"])
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"sources: {len(design['files'])} RTL files and the bench in {out}")


if __name__ == "__main__":
    main()
