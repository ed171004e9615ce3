#!/usr/bin/env python3
"""New rule marker at a place"""
import re
import sys

# Usage: tests/eco_marker_at.py "LAYER X1 Y1 X2 Y2 ..." CHECK_LOG (um)
if len(sys.argv) != 3:
    sys.exit("usage: tests/eco_marker_at.py 'LAYER X1 Y1 X2 Y2' CHECK_LOG")
layer, *box = sys.argv[1].split()[:5]
x1, y1, x2, y2 = (float(value) for value in box)
tolerance = 0.05

# Read the new markers that the rule check printed
markers = re.findall(r"new marker: (.*) on (\S+) at \(([-0-9.]+) ([-0-9.]+)\) - \(([-0-9.]+) ([-0-9.]+)\)",
                     open(sys.argv[2]).read())
found = [marker for marker in markers if marker[1] == layer
         and float(marker[2]) <= x2 + tolerance and float(marker[4]) >= x1 - tolerance
         and float(marker[3]) <= y2 + tolerance and float(marker[5]) >= y1 - tolerance]
for kind, *_ in found:
    print(f"eco-marker-at: {kind} on {layer} at the place")
if not found:
    sys.exit(f"eco-marker-at: none of {len(markers)} new markers lies on {layer} at ({x1} {y1}) - ({x2} {y2})")
