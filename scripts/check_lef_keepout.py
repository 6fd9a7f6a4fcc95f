#!/usr/bin/env python3
# Keep-out check of the abstract

import argparse
import re
import sys

# The top places the SerDes quad's PLL and reference buffer in the keep-out
# and routes to them there, so it needs every layer of the abstract free.
NEEDED_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP",
                 "M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_WIDTH = 25.0
KEEPOUT_HEIGHT = 40.0

parser = argparse.ArgumentParser()
parser.add_argument("lef")
args = parser.parse_args()

# Read the outline, pin shapes and obstructions
text = open(args.lef).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    sys.exit(f"check_lef_keepout: no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
x0 = (width - KEEPOUT_WIDTH) / 2
keepout = (x0, 0.0, x0 + KEEPOUT_WIDTH, KEEPOUT_HEIGHT)
print(f"check_lef_keepout: {args.lef}, outline {width} x {height} um, keep-out {keepout}")

shapes = []
owner = None
layer = None
for line in text.split("\n"):
    stripped = line.strip()
    match = re.match(r"PIN (\S+)$", stripped)
    if match:
        owner = "pin " + match.group(1)
        continue
    if stripped == "OBS":
        owner = "OBS"
        continue
    match = re.match(r"LAYER (\S+) ;$", stripped)
    if match:
        layer = match.group(1)
        continue
    if stripped.startswith("RECT"):
        match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", stripped)
        if not match or owner is None:
            sys.exit(f"check_lef_keepout: unparsed line: {line}")
        shapes.append((owner, layer, tuple(float(value) for value in match.groups())))
    elif stripped.startswith(("POLYGON", "PATH", "VIA")):
        sys.exit(f"check_lef_keepout: shape kind not handled: {line}")
if not any(owner == "OBS" for owner, _, _ in shapes):
    sys.exit("check_lef_keepout: FAIL, no obstruction at all")


def overlap(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


failures = 0

# Find any shape in the keep-out on a layer the top needs there
for layer in NEEDED_LAYERS:
    inside = [(owner, rect) for owner, shape_layer, rect in shapes
              if shape_layer == layer and overlap(rect, keepout)]
    if inside:
        failures += 1
        owner, rect = inside[0]
        print(f"FAIL  {layer}: {len(inside)} shapes in the keep-out, first {owner} {rect}")
    else:
        print(f"pass  {layer}: keep-out free")

# Check that the block's routing layers stay blocked outside the keep-out
outside = width * height - KEEPOUT_WIDTH * KEEPOUT_HEIGHT
for layer in BLOCKED_LAYERS:
    covered = union_area([rect for owner, shape_layer, rect in shapes if owner == "OBS" and shape_layer == layer])
    if covered < outside - 0.01:
        failures += 1
        print(f"FAIL  {layer}: obstructions cover {covered:.1f} of the {outside:.1f} um2 outside the keep-out")
    else:
        print(f"pass  {layer}: obstructions cover the {outside:.1f} um2 outside the keep-out")

print(f"check_lef_keepout: {failures} failures")
sys.exit(1 if failures else 0)
