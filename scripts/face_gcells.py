#!/usr/bin/env python3
"""met3 and met4 use at global route in the gcells along every SRAM pin face, with a map."""
import argparse
import re
import sys

import numpy as np

from congestion_map import DefError, draw, gcell_edges, inside, read_header, read_macros, section

LAYERS = ("met3", "met4")
# A face's band of gcells reaches this far out from the macro edge
BAND_GCELLS = 1


def read_guides(path):
    """Guide boxes by layer, as an array of (x1, y1, x2, y2) for each of LAYERS."""
    boxes = {layer: [] for layer in LAYERS}
    count = 0
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 5 and re.fullmatch(r"li1|met\d", words[4]):
                if words[4] in boxes:
                    boxes[words[4]].append([int(value) for value in words[:4]])
                count += 1
            elif len(words) > 1:
                raise DefError(f"{path}: unparsed guide line '{line.strip()}'")
    if not count:
        raise DefError(f"{path}: no guides")
    return {layer: np.array(values, dtype=np.int64).reshape(-1, 4) for layer, values in boxes.items()}


def read_straps(specialnets):
    """Supply stripes on met3 and met4 as (layer, x1, y1, x2, y2) boxes."""
    straps = []
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(met[34])\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                         r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    for found in pattern.finditer(specialnets):
        layer, width, x1, y1, x2, y2 = found.groups()
        x1, y1, half = int(x1), int(y1), int(width) // 2
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        straps.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return straps


def face_pins(lef_path, master):
    """Signal pin boxes of the macro in its own frame, by face, and its size."""
    text = open(lef_path).read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\b", text, re.M | re.S)
    if not macro:
        raise DefError(f"{lef_path}: no macro {master}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    faces = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s", macro.group(1), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        side = min(distances, key=distances.get)
        faces.setdefault(side, []).append((x1, y1, x2, y2))
    return faces, width, height


def placed_faces(faces, width, height, x, y, orient, units):
    """Each face's edge line and pin span in die units, for an R0 (N) or MX (FS) placement."""
    flip = {"N": False, "FS": True}
    if orient not in flip:
        raise DefError(f"macro orientation {orient} is not handled")
    result = []
    for side, pins in faces.items():
        if flip[orient]:
            side = {"south": "north", "north": "south"}.get(side, side)
            pins = [(x1, height - y2, x2, height - y1) for x1, y1, x2, y2 in pins]
        low = min(p[0] if side in ("south", "north") else p[1] for p in pins)
        high = max(p[2] if side in ("south", "north") else p[3] for p in pins)
        edge = {"west": 0.0, "east": width, "south": 0.0, "north": height}[side]
        if side in ("south", "north"):
            result.append((side, round(y + edge * units), round(x + low * units), round(x + high * units), len(pins)))
        else:
            result.append((side, round(x + edge * units), round(y + low * units), round(y + high * units), len(pins)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the layout that was routed")
    parser.add_argument("--guide", required=True, help="route guides written by the global route")
    parser.add_argument("--lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--master", required=True, help="SRAM master name")
    parser.add_argument("--adjust", nargs=2, type=float, metavar=("MET3", "MET4"), default=(0.0, 0.0),
                        help="share of each layer's tracks to take off (none by default: the limit is the tracks)")
    parser.add_argument("--image", help="PNG map to write")
    parser.add_argument("--summary", help="text summary to write, besides standard output")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        text = open(args.def_path, errors="replace").read()
        components = section(text, "COMPONENTS")
        special = section(text, "SPECIALNETS")
        if not components or not special:
            raise DefError("no COMPONENTS or SPECIALNETS section")
        units, die, tracks, _, _ = read_header(text[:components[0]])
        guides = read_guides(args.guide)

        # Gcells of the global route, from the guides' own grid
        every = np.concatenate([guides[layer] for layer in LAYERS])
        step = int(np.min(np.concatenate([every[:, 2] - every[:, 0], every[:, 3] - every[:, 1]])))
        xs, ys = [p[0] for p in die], [p[1] for p in die]
        xedges = gcell_edges(range(0, max(xs), step), 0, max(xs))
        yedges = gcell_edges(range(0, max(ys), step), 0, max(ys))
        columns, rows = len(xedges) - 1, len(yedges) - 1

        # Demand on gcell edges, as the global route counts it: a guide along a layer's direction
        # takes one track on each edge between the gcells it joins; a guide of one gcell is a via.
        # Each gcell carries the edge on its east side (met3) or north side (met4).
        usage = []
        straps = read_straps(text[special[1]:special[2]])
        for index, layer in enumerate(LAYERS):
            demand = np.zeros((rows, columns))
            for x1, y1, x2, y2 in guides[layer]:
                c1, c2 = np.searchsorted(xedges, x1, "right") - 1, np.searchsorted(xedges, x2, "left")
                r1, r2 = np.searchsorted(yedges, y1, "right") - 1, np.searchsorted(yedges, y2, "left")
                if layer == "met3":
                    demand[r1:r2, c1:c2 - 1] += 1
                else:
                    demand[r1:r2 - 1, c1:c2] += 1

            # Supply: tracks of the layer's direction through each edge, less those under a
            # supply stripe that runs across it
            entry = tracks.get(layer)
            axis = "Y" if layer == "met3" else "X"
            if not entry or not entry[axis]:
                raise DefError(f"no {axis} TRACKS for {layer}")
            positions = np.concatenate(entry[axis])
            pitch = entry[f"step{axis}"]
            per_lane = np.histogram(positions, bins=yedges if axis == "Y" else xedges)[0].astype(float)
            counts = np.repeat(per_lane[:, None], columns, 1) if axis == "Y" else np.repeat(per_lane[None, :], rows, 0)
            for strap_layer, x1, y1, x2, y2 in straps:
                if strap_layer != layer:
                    continue
                low, high = (y1, y2) if axis == "Y" else (x1, x2)
                covered = int(np.sum((positions > low - pitch / 2) & (positions < high + pitch / 2)))
                if axis == "Y":
                    lane = np.searchsorted(yedges, (y1 + y2) // 2, "right") - 1
                    c1, c2 = np.searchsorted(xedges, x1, "right") - 1, np.searchsorted(xedges, x2, "left")
                    counts[lane, c1:c2] -= covered
                else:
                    lane = np.searchsorted(xedges, (x1 + x2) // 2, "right") - 1
                    r1, r2 = np.searchsorted(yedges, y1, "right") - 1, np.searchsorted(yedges, y2, "left")
                    counts[r1:r2, lane] -= covered
            counts = np.maximum(counts, 0) * (1.0 - args.adjust[index])
            usage.append(np.where(counts > 0, demand / np.where(counts > 0, counts, 1), np.nan))

        # Gcells under a macro carry no signal tracks
        outlines = read_macros([args.lef], text[components[1]:components[2]], units)
        xs_center = (xedges[:-1] + xedges[1:]) / 2
        ys_center = (yedges[:-1] + yedges[1:]) / 2
        for _, x1, y1, x2, y2 in outlines:
            covered = ((xs_center[None, :] > x1) & (xs_center[None, :] < x2) & (ys_center[:, None] > y1)
                       & (ys_center[:, None] < y2))
            for values in usage:
                values[covered] = np.nan

        # Bands of gcells outside each pin face
        faces, width, height = face_pins(args.lef, args.master)
        placed = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(args.master)}\s[^;]*?\+\s+(?:PLACED|FIXED)"
                            r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
        macros = [(m.group(1), int(m.group(2)), int(m.group(3)), m.group(4))
                  for m in placed.finditer(text[components[1]:components[2]])]
        if not macros:
            raise DefError(f"no placed {args.master} in the DEF")
        band = np.zeros((rows, columns), dtype=bool)
        worst = {layer: (0.0, None) for layer in LAYERS}
        for name, x, y, orient in macros:
            for side, edge, low, high, count in placed_faces(faces, width, height, x, y, orient, units):
                if side in ("south", "north"):
                    c1, c2 = np.searchsorted(xedges, low, "right") - 1, np.searchsorted(xedges, high, "left")
                    r = np.searchsorted(yedges, edge, "right") - 1
                    r1, r2 = (r - BAND_GCELLS, r) if side == "south" else (r, r + BAND_GCELLS)
                else:
                    r1, r2 = np.searchsorted(yedges, low, "right") - 1, np.searchsorted(yedges, high, "left")
                    c = np.searchsorted(xedges, edge, "right") - 1
                    c1, c2 = (c - BAND_GCELLS, c) if side == "west" else (c, c + BAND_GCELLS)
                r1, c1 = max(r1, 0), max(c1, 0)
                band[r1:r2, c1:c2] = True
                for index, layer in enumerate(LAYERS):
                    part = usage[index][r1:r2, c1:c2]
                    if part.size == 0 or np.all(np.isnan(part)):
                        failures.append(f"{name} {side} face: no {layer} tracks in its band")
                        continue
                    peak = float(np.nanmax(part))
                    if peak > worst[layer][0]:
                        worst[layer] = (peak, f"{name} {side} face ({count} pins)")
                    if peak > 1.0:
                        failures.append(f"{name} {side} face: {layer} at {peak:.2f} of its tracks")

        lines.append(f"{len(macros)} macros of {args.master}, gcells of {step / units:.2f} um, "
                     f"{int(band.sum())} gcells along the pin faces")
        for index, layer in enumerate(LAYERS):
            values = usage[index][band]
            lines.append(f"{layer}: worst {worst[layer][0]:.2f} of the tracks at {worst[layer][1]}, "
                         f"{int(np.sum(values > 0.9))} gcells over 0.90, {int(np.sum(values > 1.0))} over 1.00; "
                         f"over the die {int(np.nansum(usage[index] > 1.0))} gcells over 1.00")
        if args.image:
            inside_die = inside(die, xs_center[None, :], ys_center[:, None])
            faces_only = np.where(band, np.fmax(usage[0], usage[1]), np.nan)
            draw(args.image, usage + [faces_only], ["MET3", "MET4", "MET3 OR MET4 ALONG THE PIN FACES"],
                 inside_die, die, outlines, xedges, yedges, 1,
                 [f"GLOBAL ROUTE USE OF MET3 AND MET4 BY GCELL: {args.guide}"],
                 notes=["USAGE = ROUTES ACROSS THE GCELL'S", "EAST (MET3) OR NORTH (MET4) EDGE /",
                        "TRACKS ACROSS IT", "BLACK LINE: DIE OUTLINE", "WHITE LINE: MACRO OUTLINE",
                        "GREY: NO TRACKS, OR AWAY FROM A FACE"],
                 source="scripts/face_gcells.py")
    except (DefError, OSError, ValueError, IndexError) as error:
        failures.append(str(error))

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("face gcells: " + ("FAIL" if failures else "PASS"))
    print("\n".join(lines))
    if args.summary:
        with open(args.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
