#!/usr/bin/env python3
"""Patched copy of the design's sources for an ECO or a speed grade.

Copies rtl/, tb/, sim/ and design.json into a staging folder, applies the ECO's patches there,
and points the copy's design description at the copied files. The staging folder is then
synchronised into the output folder by content, so that a file whose content is unchanged keeps
its date and the stages keyed on it are not redone.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project root")
parser.add_argument("--clock-period-ns", type=float, help="core clock period of a speed grade")
parser.add_argument("--flow-sdc", help="constraints that the design description names for the flow")
parser.add_argument("patches", nargs="+", help="patches in the order they apply, with a/ and b/ prefixes")
args = parser.parse_args()

root = os.getcwd()
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out)) or ".") as stage:
    for folder in ("rtl", "tb", "sim"):
        shutil.copytree(os.path.join(root, folder), os.path.join(stage, folder))
    shutil.copy(os.path.join(root, "design.json"), stage)
    # Inside a clone whose build folder is a plain folder, git would take the staging folder
    # for part of the project's repository and skip every path of a git-style patch outside
    # it. The ceiling keeps git from looking above the staging folder, and a skipped file fails.
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=os.path.dirname(os.path.abspath(stage)))
    for patch in args.patches:
        result = subprocess.run(["git", "apply", "--verbose", "--unsafe-paths", "--directory=",
                                 os.path.abspath(patch)], cwd=stage, capture_output=True, text=True,
                                env=environment)
        sys.stdout.write(result.stderr)
        if result.returncode != 0 or "Skipped patch" in result.stderr:
            sys.exit(f"FAIL eco source: {patch} does not apply")

    # The copy's design description names the copied files from the project root
    prefix = args.out.rstrip("/") + "/"
    design_file = os.path.join(stage, "design.json")
    with open(design_file) as handle:
        design = json.load(handle)
    def moved(path):
        return prefix + path if path.split("/")[0] in ("rtl", "tb", "sim") else path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    if args.clock_period_ns:
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = clock["target_ns"] = args.clock_period_ns
    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]
    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    os.makedirs(args.out, exist_ok=True)
    subprocess.run(["rsync", "-rc", "--delete", stage + "/", args.out + "/"], check=True)
print(f"eco source: {args.out} from {len(args.patches)} patches")
