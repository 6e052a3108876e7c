#!/usr/bin/env python3
"""Cuts the notch of the L-shaped outline out of the block's abstract LEF.

The abstract writer covers the whole bounding box with obstructions. Every obstruction
rectangle is clipped to the L taken from the DEF's die area, so that a top level can place
and route in the notch.
"""
import argparse
import re
import sys


def die_polygon(def_path):
    text = open(def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    return [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]


def l_boxes(points):
    """The L as two boxes: the full-width lower part and the part beside the notch."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"die area is not an L: {points}")
    # The notch corner is the one point inside the bounding box.
    inner = [(x, y) for x, y in points if x == xs[1] and y == ys[1]]
    if not inner:
        raise ValueError("no inner corner")
    if (xs[2], ys[2]) in points:
        raise ValueError("only a notch at the north-east corner is handled")
    return [(xs[0], ys[0], xs[2], ys[1]), (xs[0], ys[1], xs[1], ys[2])]


def clip(rect, boxes):
    x0, y0, x1, y1 = rect
    pieces = []
    for bx0, by0, bx1, by1 in boxes:
        cx0, cy0, cx1, cy1 = max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)
        if cx1 > cx0 and cy1 > cy0:
            pieces.append((cx0, cy0, cx1, cy1))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    boxes = l_boxes(die_polygon(args.def_file))
    out = []
    in_obs = False
    clipped = 0
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs and len(words) == 1:
            in_obs = False
        match = rect.match(line) if in_obs else None
        if not match:
            out.append(line)
            continue
        indent = match.group(1)
        shape = tuple(float(value) for value in match.groups()[1:])
        pieces = clip(shape, boxes)
        if pieces != [shape]:
            clipped += 1
        for piece in pieces:
            out.append(f"{indent}RECT {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;\n")
    open(args.lef, "w").writelines(out)
    print(f"{args.lef}: {clipped} obstructions clipped to the L")
    return 0


if __name__ == "__main__":
    sys.exit(main())
