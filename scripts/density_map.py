#!/usr/bin/env python3
"""Standard-cell density per bin of placed DEFs, as a heat map with the macros and pins, and a summary."""
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import DefError, draw_line, inside, read_header, section, stamp, write_png  # noqa: E402

NUMBER = r"-?\d+"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}

# Cell classes as the summary counts them
LOGIC, TAP, FILL, BLOCK = "logic", "tap", "fill", "block"


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for site in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", site.group(2))
            if size:
                sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2))
            kind = re.search(r"CLASS\s+([^;]+);", macro.group(2))
            if not size or not kind:
                raise DefError(f"{path}: macro {macro.group(1)} has no SIZE or CLASS")
            words = kind.group(1).split()
            if words[0] in ("BLOCK", "PAD", "RING", "COVER"):
                group = BLOCK
            elif words[-1] == "WELLTAP" or words[0] == "ENDCAP":
                group = TAP
            elif words[-1] == "SPACER":
                group = FILL
            else:
                group = LOGIC
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)), group)
    if not masters:
        raise DefError("no MACRO in the LEFs")
    return masters, sites


def read_rows(head, sites, units):
    rows = []
    pattern = re.compile(rf"^\s*ROW\s+\S+\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+(\w+)"
                         rf"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+({NUMBER})\s+({NUMBER}))?)?\s*;", re.M)
    lines = re.findall(r"^\s*ROW\b[^;]*;", head, re.M)
    for line in lines:
        found = pattern.match(line)
        if not found:
            raise DefError(f"unparsed ROW '{line.strip()}'")
        site, x, y, _, across, up, step_x, step_y = found.groups()
        if site not in sites:
            raise DefError(f"site {site} is in no LEF given")
        width, height = (round(value * units) for value in sites[site])
        across, up = int(across or 1), int(up or 1)
        step_x = int(step_x) if step_x and int(step_x) else width
        if up != 1:
            raise DefError(f"row of {up} sites up is not read: '{line.strip()}'")
        rows.append((int(x), int(y), int(x) + step_x * (across - 1) + width, int(y) + height))
    if not rows:
        raise DefError("no ROW")
    return np.array(rows, dtype=np.int64)


def read_components(body, masters, units):
    found = []
    statement = re.compile(rf"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
    place = re.compile(rf"\+\s+(PLACED|FIXED|COVER)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\S+)")
    unplaced = 0
    for text in body.split(";"):
        text = text.strip()
        if not text:
            continue
        parts = statement.match(text)
        if not parts:
            raise DefError(f"unparsed component '{text[:80]}'")
        name, master, rest = parts.groups()
        if master not in masters:
            raise DefError(f"component {name} is of {master}, which no LEF given defines")
        spot = place.search(rest)
        if not spot:
            if re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest):
                raise DefError(f"unparsed placement of component {name}")
            unplaced += 1
            continue
        if spot.group(4) not in ORIENTS:
            raise DefError(f"component {name} has orientation {spot.group(4)}")
        width, height, group = masters[master]
        if spot.group(4) in TURNED:
            width, height = height, width
        x, y = int(spot.group(2)), int(spot.group(3))
        found.append((name, group, x, y, x + round(width * units), y + round(height * units)))
    return found, unplaced


def read_pins(body):
    pins = []
    if body is None:
        return pins
    for text in body.split(";"):
        if not text.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", text)
        if not name:
            raise DefError(f"unparsed pin '{text.strip()[:80]}'")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            continue
        spot = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)", text)
        if spot:
            pins.append((name.group(1), int(spot.group(1)), int(spot.group(2))))
    return pins


def read_blockages(body):
    boxes = []
    for text in (body or "").split(";"):
        if not re.match(r"\s*-\s+PLACEMENT\b", text):
            continue
        soft = bool(re.search(r"\+\s+(SOFT|PARTIAL)\b", text))
        for box in re.findall(rf"RECT\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)", text):
            x1, y1, x2, y2 = map(int, box)
            boxes.append((soft, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def overlap(low, high, edges):
    """Length of each interval [low, high) inside each bin, as an array of intervals by bins."""
    return np.clip(np.minimum(high[:, None], edges[None, 1:]) - np.maximum(low[:, None], edges[None, :-1]), 0, None)


def binned(boxes, xedges, yedges):
    area = np.zeros((len(yedges) - 1, len(xedges) - 1))
    for start in range(0, len(boxes), 20000):
        part = boxes[start:start + 20000]
        across = overlap(part[:, 0], part[:, 2], xedges)
        up = overlap(part[:, 1], part[:, 3], yedges)
        area += up.T @ across
    return area


def read_def(path, masters, sites):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise DefError(f"cannot read: {error.strerror}")
    where = section(text, "COMPONENTS")
    if not where:
        raise DefError("no COMPONENTS section")
    units, die, _, _, _ = read_header(text[:where[0]])
    rows = read_rows(text[:where[0]], sites, units)
    cells, unplaced = read_components(text[where[1]:where[2]], masters, units)
    pins = section(text, "PINS")
    blockages = section(text, "BLOCKAGES")
    return {"units": units, "die": die, "rows": rows, "cells": cells, "unplaced": unplaced,
            "pins": read_pins(text[pins[1]:pins[2]] if pins else None),
            "blockages": read_blockages(text[blockages[1]:blockages[2]] if blockages else None)}


def measure(layout, bin_um):
    units = layout["units"]
    rows = layout["rows"]
    core = (int(rows[:, 0].min()), int(rows[:, 1].min()), int(rows[:, 2].max()), int(rows[:, 3].max()))
    step = round(bin_um * units)
    xedges = np.append(np.arange(core[0], core[2], step), core[2])
    yedges = np.append(np.arange(core[1], core[3], step), core[3])
    groups = {}
    for _, group, *box in layout["cells"]:
        groups.setdefault(group, []).append(box)
    boxes = {group: np.array(items, dtype=np.int64) for group, items in groups.items()}
    logic = boxes.get(LOGIC, np.zeros((0, 4), dtype=np.int64))
    if not len(logic):
        raise DefError("no placed standard cell")
    site_area = binned(rows, xedges, yedges)
    areas = {group: binned(items, xedges, yedges) for group, items in boxes.items() if group != BLOCK}
    return core, xedges, yedges, site_area, areas, boxes.get(BLOCK, np.zeros((0, 4), dtype=np.int64))


def summarize(path, layout, core, xedges, yedges, site_area, areas, bin_um):
    units2 = layout["units"] ** 2
    bin_area = np.outer(np.diff(yedges), np.diff(xedges))
    logic = areas[LOGIC]
    tap = areas.get(TAP, np.zeros_like(logic))
    free = site_area - tap
    rowed = site_area > 0.25 * bin_area
    with np.errstate(divide="ignore", invalid="ignore"):
        density = np.where(rowed, logic / free, np.nan)
    counted = density[rowed]
    total_logic, total_free = logic.sum() / units2, free.sum() / units2
    counts = {}
    for _, group, *_ in layout["cells"]:
        counts[group] = counts.get(group, 0) + 1

    lines = [f"Standard-cell density per {bin_um:g} um bin of {path}",
             f"core {core[0] / layout['units']:.2f} {core[1] / layout['units']:.2f} "
             f"{core[2] / layout['units']:.2f} {core[3] / layout['units']:.2f} um, "
             f"{len(xedges) - 1} x {len(yedges) - 1} bins, {int(rowed.sum())} with rows on more than a quarter",
             f"cells: {counts.get(LOGIC, 0)} logic, {counts.get(TAP, 0)} taps, {counts.get(FILL, 0)} fill and decap, "
             f"{counts.get(BLOCK, 0)} blocks, {layout['unplaced']} unplaced",
             f"logic area {total_logic:.0f} um2 on {total_free:.0f} um2 of free row area (rows less taps): "
             f"mean density {total_logic / total_free:.3f}",
             "density = logic area / (row area - tap area) in the bin; fill and decap do not count",
             "",
             f"{'density':<12}{'bins':>6}{'row area %':>12}{'logic area %':>14}"]
    edges = [0.0, 0.05, 0.2, 0.4, 0.5, 0.6, 0.7, 0.8, np.inf]
    for low, high in zip(edges, edges[1:]):
        pick = rowed & (density >= low) & (density < high)
        label = f"{low:.2f}-{high:.2f}" if np.isfinite(high) else f"{low:.2f}+"
        lines.append(f"{label:<12}{int(pick.sum()):>6}{100 * free[pick].sum() / free.sum():>12.1f}"
                     f"{100 * logic[pick].sum() / logic.sum():>14.1f}")
    busy = rowed & (density >= 0.05)
    lines += ["",
              f"max {np.nanmax(counted):.3f}, p95 {np.nanpercentile(counted, 95):.3f}, "
              f"median of bins with logic {np.nanmedian(density[busy]):.3f}",
              f"bins with logic (density 0.05 or more): {int(busy.sum())} of {int(rowed.sum())}, "
              f"{100 * free[busy].sum() / free.sum():.1f}% of the free row area, "
              f"mean density there {logic[busy].sum() / free[busy].sum():.3f}"]
    weights = logic.sum(0), logic.sum(1)
    centre_x = np.average((xedges[:-1] + xedges[1:]) / 2, weights=weights[0]) / layout["units"]
    centre_y = np.average((yedges[:-1] + yedges[1:]) / 2, weights=weights[1]) / layout["units"]
    lines.append(f"centre of the logic area at ({centre_x:.0f}, {centre_y:.0f}) um")
    return density, "\n".join(lines) + "\n"


# Image
RAMP = ["#440154", "#482878", "#3e4a89", "#31688e", "#26828e", "#1f9e89", "#35b779", "#6ece58", "#b5de2b", "#fde725"]
STEPS = 20
TOP = 1.0
PAGE, INK, MACRO, OVER, EMPTY, HARD, SOFT, PIN, FIRST = range(9)


def palette():
    anchors = np.array([[int(c[i:i + 2], 16) for i in (1, 3, 5)] for c in RAMP], dtype=float)
    where = np.linspace(0, len(RAMP) - 1, STEPS)
    ramp = [np.interp(where, np.arange(len(RAMP)), anchors[:, channel]) for channel in range(3)]
    colors = [(255, 255, 255), (0, 0, 0), (255, 255, 255), (228, 26, 28), (200, 200, 200), (255, 127, 0),
              (255, 190, 120), (0, 200, 255)]
    colors += [tuple(int(round(ramp[channel][k])) for channel in range(3)) for k in range(STEPS)]
    return bytes(value for color in colors for value in color)


def draw_box(canvas, corners, color):
    x1, y1, x2, y2 = corners
    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    for a, b in zip(points, points[1:] + points[:1]):
        draw_line(canvas, a, b, color)


def draw(path, panels, scale, heading):
    # Small grids are drawn larger, so the titles and the colour bar fit beside them
    rows, columns = panels[0]["density"].shape
    scale = max(scale, -(-300 // rows), -(-420 // columns))
    width, height = columns * scale, rows * scale
    gap, title, bar, legend = 24, 26, 150, 40
    top = 18 + 26 * len(heading)
    canvas = np.full((top + title + height + gap + legend, len(panels) * (width + gap) + gap + bar), PAGE,
                     dtype=np.uint8)
    for line, string in enumerate(heading):
        stamp(canvas, string, gap, 12 + 26 * line, 16)

    for slot, panel in enumerate(panels):
        left, upper = gap + slot * (width + gap), top + title
        xedges, yedges = panel["xedges"], panel["yedges"]

        def to_pixels(x, y):
            return (left + np.interp(x, xedges, np.arange(len(xedges)) * scale),
                    upper + height - np.interp(y, yedges, np.arange(len(yedges)) * scale))

        def box_pixels(x1, y1, x2, y2):
            return (*to_pixels(x1, y1), *to_pixels(x2, y2))

        stamp(canvas, panel["title"], left, upper - title + 4)
        values = panel["density"]
        steps = np.clip(np.nan_to_num(values / TOP * STEPS), 0, STEPS - 1).astype(int)
        bins = np.where(np.isnan(values), EMPTY, FIRST + steps)
        bins = np.where(values > TOP, OVER, bins)
        centres_x = (xedges[:-1] + xedges[1:]) / 2
        centres_y = (yedges[:-1] + yedges[1:]) / 2
        bins = np.where(inside(panel["die"], centres_x[None, :], centres_y[:, None]), bins, PAGE)
        canvas[upper:upper + height, left:left + width] = np.repeat(np.repeat(bins[::-1].astype(np.uint8), scale, 0),
                                                                    scale, 1)
        for soft, *box in panel["blockages"]:
            draw_box(canvas, box_pixels(*box), SOFT if soft else HARD)
        for box in panel["blocks"]:
            draw_box(canvas, box_pixels(*box), MACRO)
        die = panel["die"]
        for a, b in zip(die, die[1:] + die[:1]):
            draw_line(canvas, to_pixels(*a), to_pixels(*b), INK)
        for _, x, y in panel["pins"]:
            px, py = (int(round(v)) for v in to_pixels(x, y))
            canvas[max(py - 2, 0):py + 3, max(px - 2, 0):px + 3] = PIN

    # Colour bar beside the panels, legend below them
    left = gap + len(panels) * (width + gap)
    upper = top + title
    step = max(4, (height - 20) // (STEPS + 2))
    swatches = [(OVER, f"OVER {TOP:.2f}")] + [(FIRST + k, None) for k in reversed(range(STEPS))]
    for number, (color, label) in enumerate(swatches):
        y = upper + number * step + (step if number else 0)
        canvas[y:y + step, left:left + 30] = color
        if label:
            stamp(canvas, label, left + 40, y + (step - 14) // 2)
    bottom = upper + (STEPS + 2) * step
    for value in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = int(bottom - value / TOP * STEPS * step)
        canvas[y, left + 30:left + 36] = INK
        stamp(canvas, f"{value:.2f}", left + 40, y - 7)
    notes = [(INK, "DIE"), (MACRO, "MACRO"), (HARD, "BLOCKAGE"), (SOFT, "SOFT BLOCKAGE"), (PIN, "PIN"),
             (EMPTY, "NO ROWS")]
    x = gap
    y = top + title + height + gap
    for color, string in notes:
        canvas[y:y + 12, x:x + 24] = color
        if color == MACRO:
            canvas[y + 2:y + 10, x + 2:x + 22] = EMPTY
        stamp(canvas, string, x + 30, y - 1)
        x += 30 + 11 * len(string) + 24
    write_png(path, canvas, palette(), "generated by scripts/density_map.py: " + heading[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_paths", nargs="+", required=True, help="placed DEFs, one panel each")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--title", nargs="*", default=[], help="panel titles, in the order of the DEFs")
    parser.add_argument("--bin", type=float, default=50.0, help="bin size in um")
    parser.add_argument("--image", help="PNG to write")
    parser.add_argument("--summary", help="text summary to write, besides standard output")
    parser.add_argument("--scale", type=int, default=8, help="pixels per bin")
    args = parser.parse_args()
    if args.bin <= 0 or args.scale <= 0:
        parser.error("--bin and --scale must be positive")

    panels, reports = [], []
    try:
        masters, sites = read_lefs(args.lef)
    except DefError as error:
        sys.exit(f"FAIL: {error}")
    for number, path in enumerate(args.def_paths):
        try:
            layout = read_def(path, masters, sites)
            core, xedges, yedges, site_area, areas, blocks = measure(layout, args.bin)
        except DefError as error:
            sys.exit(f"FAIL: {path}: {error}")
        density, report = summarize(path, layout, core, xedges, yedges, site_area, areas, args.bin)
        reports.append(report)
        title = args.title[number] if number < len(args.title) else os.path.basename(path)
        mean = areas[LOGIC].sum() / (site_area.sum() - areas.get(TAP, np.zeros(1)).sum())
        panels.append({"density": density, "xedges": xedges, "yedges": yedges, "die": layout["die"],
                       "blocks": blocks, "pins": layout["pins"], "blockages": layout["blockages"],
                       "title": f"{title.upper()}  MEAN {mean:.2f}  MAX {np.nanmax(density):.2f}"})
    if len({panel["density"].shape for panel in panels}) > 1:
        sys.exit("FAIL: the DEFs have different cores, so their bins differ")

    report = "\n".join(reports)
    print(report, end="")
    if args.summary:
        with open(args.summary, "w") as file:
            file.write("# generated by scripts/density_map.py\n" + report)
    if args.image:
        heading = [f"STANDARD-CELL DENSITY PER {args.bin:g} UM BIN: LOGIC AREA / FREE ROW AREA",
                   "GENERATED BY SCRIPTS/DENSITY_MAP.PY FROM"] + [f"  {path.upper()}" for path in args.def_paths]
        draw(args.image, panels, args.scale, heading)
    return 0


if __name__ == "__main__":
    sys.exit(main())
