#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "design.json"]


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit(f"make_copy: {' '.join(command)} failed in {cwd}")


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL, testbench and model, and apply the ECO's patches.")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the root")
    parser.add_argument("patches", nargs="+", help="patches in the order they apply")
    args = parser.parse_args()

    # FRESH COPY
    out = args.out.rstrip("/")
    if os.path.isabs(out):
        raise SystemExit("make_copy: --out must be relative to the root, since design.json names files from it")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(out, name))
        else:
            shutil.copy2(name, os.path.join(out, name))

    # PATCHES
    for patch in args.patches:
        print(f"make_copy: applying {patch}")
        run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-i", os.path.abspath(patch)], out)

    # TEST CASES
    # The patched generator writes next to its own model, under the copy.
    run([sys.executable, "model/gen_cases.py"], out)

    # DESIGN DESCRIPTION
    # Paths stay relative to the root, where the sign-off and the tools run.
    design_path = os.path.join(out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(out, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(out, name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [os.path.join(out, name) for name in design["bench"]["data"]]
    design["model"] = os.path.join(out, design["model"])
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not os.path.exists(name):
            raise SystemExit(f"make_copy: {name} is missing from the copy")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"make_copy: {design_path} written")


if __name__ == "__main__":
    main()
