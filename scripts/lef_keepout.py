#!/usr/bin/env python3
# Keep-out in the abstract

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--free-layers", default="M8,M9",
                    help="layers whose obstructions are dropped, because only the supply pins use them")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

x0, y0, x1, y1 = args.keepout
free_layers = set(args.free_layers.split(","))


def cut(rect):
    """Return the parts of a rectangle outside the keep-out."""
    left, bottom, right, top = rect
    if right <= x0 or left >= x1 or top <= y0 or bottom >= y1:
        return [rect]
    parts = []
    if left < x0:
        parts.append((left, bottom, x0, top))
    if right > x1:
        parts.append((x1, bottom, right, top))
    middle_left, middle_right = max(left, x0), min(right, x1)
    if bottom < y0:
        parts.append((middle_left, bottom, middle_right, y0))
    if top > y1:
        parts.append((middle_left, y1, middle_right, top))
    return parts


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# Rewrite the OBS section layer by layer
lines = open(args.source).read().split("\n")
output = []
in_obs = False
layer = None
cut_count = dropped = 0
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
        output.append(line)
        continue
    if in_obs and stripped == "END":
        in_obs = False
        output.append(line)
        continue
    if not in_obs:
        output.append(line)
        continue
    match = re.match(r"LAYER (\S+) ;$", stripped)
    if match:
        layer = match.group(1)
        if layer not in free_layers:
            output.append(line)
        continue
    match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", stripped)
    if not match:
        sys.exit(f"lef_keepout: unparsed line in OBS: {line}")
    if layer in free_layers:
        dropped += 1
        continue
    indent = line[:len(line) - len(line.lstrip())]
    parts = cut(tuple(float(value) for value in match.groups()))
    if len(parts) != 1:
        cut_count += 1
    for part in parts:
        output.append(f"{indent}RECT  {' '.join(number(value) for value in part)} ;")

if in_obs:
    sys.exit("lef_keepout: OBS section does not end")
with open(args.target, "w") as target:
    target.write("\n".join(output))
print(f"lef_keepout: keep-out {x0} {y0} {x1} {y1} cut out of {cut_count} obstructions, "
      f"{dropped} obstructions dropped on {','.join(sorted(free_layers))}, written to {args.target}")
