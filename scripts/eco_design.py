#!/usr/bin/env python3
"""Describe an ECO's patched copy for sign-off"""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scripts/eco_design.py BASE_DESIGN COPY_FOLDER TESTS")
base, copy, tests = sys.argv[1:]
with open(base) as file:
    design = json.load(file)

# Read the RTL and the testbench from the copy
design["files"] = [f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path for path in design["bench"]["files"]]

# Take the ECO's own list of runs
with open(tests) as file:
    runs = [line.strip() for line in file if line.strip() and not line.startswith("#")]
if not runs:
    sys.exit(f"eco_design: {tests} names no run")
design["bench"]["plusargs"] = runs
json.dump(design, sys.stdout, indent=2)
print()
