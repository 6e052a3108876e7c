#!/usr/bin/env python3
"""Signal wire usage per gcell and routing layer of a routed DEF, as a heat map and a summary."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = r"-?\d+"


class DefError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise DefError(f"{name} section has no END")
    return start.start(), start.end(), end.start()


def read_header(head):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", head, re.M)
    if not die:
        raise DefError("no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise DefError(f"unparsed DIEAREA '{die.group(0).strip()}'")

    # Track positions by layer and axis
    tracks = {}
    track = re.compile(rf"TRACKS\s+([XY])\s+({NUMBER})\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?"
                       r"\s+LAYER\s+([^;]+?)\s*;")
    for line in re.findall(r"^\s*TRACKS\b[^;]*;", head, re.M):
        found = track.match(line.strip())
        if not found:
            raise DefError(f"unparsed TRACKS '{line.strip()}'")
        axis, start, count, step, names = found.groups()
        positions = int(start) + int(step) * np.arange(int(count))
        for name in names.split():
            entry = tracks.setdefault(name, {"X": [], "Y": []})
            entry[axis].append(positions)
            entry.setdefault(f"step{axis}", int(step))

    grid = {"X": [], "Y": []}
    for line in re.findall(r"^\s*GCELLGRID\b[^;]*;", head, re.M):
        found = re.match(rf"GCELLGRID\s+([XY])\s+({NUMBER})\s+DO\s+(\d+)\s+STEP\s+(\d+)\s*;", line.strip())
        if not found:
            raise DefError(f"unparsed GCELLGRID '{line.strip()}'")
        axis, start, count, step = found.groups()
        grid[axis].extend(int(start) + int(step) * np.arange(int(count)))
    rows = sorted({int(y) for y in re.findall(rf"^\s*ROW\s+\S+\s+\S+\s+{NUMBER}\s+({NUMBER})", head, re.M)})
    return int(units.group(1)), points, tracks, grid, rows


def read_macros(lef_paths, components, units):
    sizes = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2))
            if size and re.search(r"CLASS\s+BLOCK\b", macro.group(2)):
                sizes[macro.group(1)] = (float(size.group(1)) * units, float(size.group(2)) * units)
        if not sizes:
            raise DefError(f"no block macro in {path}")
    outlines = []
    for name, (width, height) in sizes.items():
        placed = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(name)}\s[^;]*?\+\s+(?:PLACED|FIXED|COVER)"
                            rf"\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\w+)", re.M)
        for found in placed.finditer(components):
            x, y = int(found.group(2)), int(found.group(3))
            across, up = (height, width) if found.group(4) in ("E", "W", "FE", "FW") else (width, height)
            outlines.append((found.group(1), x, y, x + round(across), y + round(up)))
    return outlines


def read_wiring(tokens, position, net, known, segments):
    count = len(tokens)
    layer = None
    last = None
    after_via = False

    def unparsed():
        near = " ".join(tokens[max(0, position - 6):position + 6])
        return DefError(f"unparsed routing statement in net {net} near '{near}'")

    def point(values):
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise unparsed()
        try:
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
        except ValueError:
            raise unparsed() from None
        return x, y

    while position < count:
        token = tokens[position]
        if token == "+":
            break
        if layer is None:
            if token not in known:
                raise DefError(f"unknown layer {token} in net {net}, with no TRACKS")
            layer = token
            position += 1
            while position < count and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                position += 1 if tokens[position] == "TAPER" else 2
            continue
        if token == "NEW":
            layer, last, after_via = None, None, False
            position += 1
            continue
        if token == "MASK":
            position += 2
            continue
        if token in ("(", "RECT", "VIRTUAL"):
            start = position + (token != "(")
            if start >= count or tokens[start] != "(" or ")" not in tokens[start:start + 6]:
                raise unparsed()
            close = tokens.index(")", start)
            values = tokens[start + 1:close]
            position = close + 1
            if token == "RECT":
                if len(values) != 4 or last is None:
                    raise unparsed()
                continue
            # A via ends its statement here: the layer after it is in the technology LEF only.
            if after_via:
                raise unparsed()
            x, y = point(values)
            if token == "(" and last is not None:
                if x != last[0] and y != last[1]:
                    raise DefError(f"diagonal wire in net {net} at ( {x} {y} )")
                if layer in LAYERS:
                    segments.append((LAYERS.index(layer), last[0], last[1], x, y))
            last = (x, y)
            continue

        # Anything else must be a via on the last point
        if last is None or after_via:
            raise unparsed()
        after_via = True
        position += 1
        if position < count and tokens[position] in ORIENTS:
            position += 1
    if layer is None:
        raise unparsed()
    return position


def read_nets(body, known):
    segments = []
    nets = wired = 0
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"unparsed net statement '{' '.join(tokens[:8])}'")
        net = tokens[1]
        nets += 1
        use = None
        wires = []
        count = len(tokens)
        position = 2
        while position < count and tokens[position] != "+":
            position += 1
        while position < count:
            keyword = tokens[position + 1] if position + 1 < count else ""
            position += 2
            if keyword in WIRING:
                position = read_wiring(tokens, position, net, known, wires)
                continue
            if keyword == "SUBNET":
                raise DefError(f"net {net} has SUBNET wiring, which is not read")
            if keyword == "USE" and position < count:
                use = tokens[position]
            while position < count and tokens[position] != "+":
                position += 1
        # Power and ground nets in the NETS section count as special nets
        if wires and use not in ("POWER", "GROUND"):
            wired += 1
            segments.extend(wires)
    return nets, wired, segments


def gcell_edges(lines, low, high):
    inner = sorted({int(v) for v in lines if low < v < high})
    return np.array([low] + inner + [high], dtype=np.int64)


def inside(polygon, x, y):
    result = np.zeros(np.broadcast(x, y).shape, dtype=bool)
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if ya == yb:
            continue
        crosses = (ya > y) != (yb > y)
        result ^= crosses & (x < xa + (y - ya) * (xb - xa) / (yb - ya))
    return result


def wire_lengths(segments, xedges, yedges):
    # Length per layer, gcell row and column; each segment is cut at the gcell edges it crosses
    data = np.array(segments, dtype=np.int64).reshape(-1, 5)
    layer, x1, y1, x2, y2 = data.T
    rows, columns = len(yedges) - 1, len(xedges) - 1
    lengths = np.zeros((len(LAYERS), rows, columns))
    by_direction = np.zeros((len(LAYERS), 2))
    horizontal = y1 == y2
    for way, flag, (a1, a2), across, along_edges, across_edges in (
            (0, horizontal, (x1, x2), y1, xedges, yedges),
            (1, ~horizontal, (y1, y2), x1, yedges, xedges)):
        low = np.minimum(a1, a2)[flag]
        high = np.maximum(a1, a2)[flag]
        kind = layer[flag]
        slots = len(along_edges) - 1
        lane = np.clip(np.searchsorted(across_edges, across[flag], "right") - 1, 0, len(across_edges) - 2)
        first = np.clip(np.searchsorted(along_edges, low, "right") - 1, 0, slots - 1)
        last = np.maximum(np.clip(np.searchsorted(along_edges, high, "left") - 1, 0, slots - 1), first)
        span = last - first + 1
        owner = np.repeat(np.arange(len(low)), span)
        cell = first[owner] + np.arange(span.sum()) - np.repeat(np.cumsum(span) - span, span)
        bounds = along_edges.astype(float)
        bounds[0], bounds[-1] = -np.inf, np.inf
        piece = np.minimum(high[owner], bounds[cell + 1]) - np.maximum(low[owner], bounds[cell])
        if way == 0:
            flat = (kind[owner] * rows + lane[owner]) * columns + cell
        else:
            flat = (kind[owner] * rows + cell) * columns + lane[owner]
        lengths += np.bincount(flat, weights=piece, minlength=lengths.size).reshape(lengths.shape)
        by_direction[:, way] = np.bincount(kind, weights=high - low, minlength=len(LAYERS))
    return lengths, by_direction


def capacities(tracks, by_direction, xedges, yedges):
    # Tracks of the preferred direction, taken as the one that carries more wire, times gcell length
    widths, heights = np.diff(xedges), np.diff(yedges)
    result = np.zeros((len(LAYERS), len(heights), len(widths)))
    directions = []
    for index, name in enumerate(LAYERS):
        entry = tracks.get(name)
        if not entry or not (entry["X"] or entry["Y"]):
            raise DefError(f"no TRACKS for layer {name}")
        axis = "Y" if by_direction[index, 0] >= by_direction[index, 1] else "X"
        if not entry[axis]:
            axis = "X" if axis == "Y" else "Y"
        positions = np.concatenate(entry[axis])
        if axis == "Y":
            result[index] = np.histogram(positions, bins=yedges)[0][:, None] * widths[None, :]
        else:
            result[index] = np.histogram(positions, bins=xedges)[0][None, :] * heights[:, None]
        directions.append(("horizontal" if axis == "Y" else "vertical", entry[f"step{axis}"]))
    return result, directions


# Image
RAMP = ["#440154", "#482878", "#3e4a89", "#31688e", "#26828e", "#1f9e89", "#35b779", "#6ece58", "#b5de2b", "#fde725"]
BINS = 20
PAGE, INK, OUTLINE, OVER, EMPTY, FIRST = range(6)


def palette():
    anchors = np.array([[int(c[i:i + 2], 16) for i in (1, 3, 5)] for c in RAMP], dtype=float)
    where = np.linspace(0, len(RAMP) - 1, BINS)
    ramp = [np.interp(where, np.arange(len(RAMP)), anchors[:, channel]) for channel in range(3)]
    colors = [(255, 255, 255), (0, 0, 0), (255, 255, 255), (228, 26, 28), (200, 200, 200)]
    colors += [tuple(int(round(ramp[channel][k])) for channel in range(3)) for k in range(BINS)]
    return bytes(value for color in colors for value in color)


def text_mask(string, height):
    from klayout import db
    region = db.TextGenerator.default_generator().text(string, 0.001, 1.0)
    box = region.bbox()
    if box.empty():
        return np.zeros((height, 1), dtype=bool)
    # The default font's capitals are 0.7 um tall at magnification 1.
    pixel = max(1, round(700 / height))
    columns, rows = box.right // pixel + 1, box.top // pixel + 1
    area = np.array(region.rasterize(db.Point(0, 0), db.Vector(pixel, pixel), db.Vector(pixel, pixel), columns, rows))
    return (area > 0.35 * pixel * pixel)[::-1]


def stamp(canvas, string, left, top, height=14, color=INK):
    mask = text_mask(string, height)
    rows = min(mask.shape[0], canvas.shape[0] - top)
    columns = min(mask.shape[1], canvas.shape[1] - left)
    if rows <= 0 or columns <= 0:
        return
    region = canvas[top:top + rows, left:left + columns]
    region[mask[:rows, :columns]] = color


def draw_line(canvas, start, end, color):
    count = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    xs = np.clip(np.round(np.linspace(start[0], end[0], count)).astype(int), 0, canvas.shape[1] - 1)
    ys = np.clip(np.round(np.linspace(start[1], end[1], count)).astype(int), 0, canvas.shape[0] - 1)
    canvas[ys, xs] = color


def write_png(path, pixels, colors, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = pixels.shape
    raw = np.zeros((height, width + 1), dtype=np.uint8)
    raw[:, 1:] = pixels
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", colors))
        file.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace")))
        file.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def draw(path, usage, titles, inside_die, die, outlines, xedges, yedges, scale, heading, notes=None,
         source="scripts/congestion_map.py"):
    # Small grids are drawn larger, so the titles and the colour bar fit beside them
    rows, columns = inside_die.shape
    scale = max(scale, -(-400 // rows), -(-600 // columns))
    width, height = columns * scale, rows * scale
    gap, title, top = 24, 26, 70
    canvas = np.full((top + 2 * (title + height + gap), 3 * (width + gap) + gap), PAGE, dtype=np.uint8)
    for line, string in enumerate(heading):
        stamp(canvas, string, gap, 12 + 26 * line, 16)

    def to_pixels(x, y, left, upper):
        return (left + np.interp(x, xedges, np.arange(len(xedges)) * scale),
                upper + height - np.interp(y, yedges, np.arange(len(yedges)) * scale))

    for slot, (values, label) in enumerate(zip(usage, titles)):
        left = gap + (slot % 3) * (width + gap)
        upper = top + (slot // 3) * (title + height + gap) + title
        stamp(canvas, label, left, upper - title + 4)
        bins = np.where(np.isnan(values), EMPTY, FIRST + np.clip((values * BINS).astype(int), 0, BINS - 1))
        bins = np.where(values > 1.0, OVER, bins)
        bins = np.where(inside_die, bins, PAGE)
        picture = np.repeat(np.repeat(bins[::-1].astype(np.uint8), scale, 0), scale, 1)
        canvas[upper:upper + height, left:left + width] = picture
        for _, x1, y1, x2, y2 in outlines:
            corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            for a, b in zip(corners, corners[1:] + corners[:1]):
                draw_line(canvas, to_pixels(*a, left, upper), to_pixels(*b, left, upper), OUTLINE)
        for a, b in zip(die, die[1:] + die[:1]):
            draw_line(canvas, to_pixels(*a, left, upper), to_pixels(*b, left, upper), INK)

    # Colour bar in the last slot
    left = gap + 2 * (width + gap) + 20
    upper = top + title + height + gap + title
    step = max(6, (height - 40) // (BINS + 2))
    swatches = [(OVER, "OVER 1.00")] + [(FIRST + k, None) for k in reversed(range(BINS))]
    for number, (color, label) in enumerate(swatches):
        y = upper + number * step + (step if number else 0)
        canvas[y:y + step, left:left + 40] = color
        if label:
            stamp(canvas, label, left + 52, y + (step - 14) // 2)
    bottom = upper + (BINS + 2) * step
    for value in (0.0, 0.25, 0.5, 0.75, 0.9, 1.0):
        y = int(bottom - value * BINS * step)
        canvas[y, left + 40:left + 48] = INK
        stamp(canvas, f"{value:.2f}", left + 52, y - 7)
    if notes is None:
        notes = ["USAGE = SIGNAL WIRE LENGTH /", "(TRACKS X GCELL LENGTH)", "BLACK LINE: DIE OUTLINE",
                 "WHITE LINE: MACRO OUTLINE", "GREY: NO TRACKS"]
    for line, string in enumerate(notes):
        stamp(canvas, string, left + 190, upper + 20 + 24 * line)
    write_png(path, canvas, palette(), f"generated by {source}: " + heading[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose block macros are outlined")
    parser.add_argument("--image", help="PNG to write")
    parser.add_argument("--summary", help="text summary to write, besides standard output")
    parser.add_argument("--gcell-rows", type=int, default=15, help="gcell size in rows without a GCELLGRID")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    try:
        try:
            text = open(args.def_path, errors="replace").read()
        except OSError as error:
            raise DefError(f"cannot read: {error.strerror}")
        nets = section(text, "NETS")
        if not nets:
            raise DefError("no NETS section")
        components = section(text, "COMPONENTS")
        units, die, tracks, grid, rows = read_header(text[:components[0] if components else nets[0]])
        xs, ys = [p[0] for p in die], [p[1] for p in die]

        # Gcells from GCELLGRID, or a square of some rows
        if grid["X"] and grid["Y"]:
            source = "GCELLGRID"
            xedges = gcell_edges(grid["X"], min(xs), max(xs))
            yedges = gcell_edges(grid["Y"], min(ys), max(ys))
        else:
            steps = np.diff(rows)
            if not len(steps) or steps[steps > 0].size == 0:
                raise DefError("no GCELLGRID and no ROW pitch to size the gcells")
            size = int(steps[steps > 0].min()) * args.gcell_rows
            source = f"{args.gcell_rows} rows"
            xedges = gcell_edges(range(min(xs), max(xs), size), min(xs), max(xs))
            yedges = gcell_edges(range(min(ys), max(ys), size), min(ys), max(ys))

        count, wired, segments = read_nets(text[nets[1]:nets[2]], set(tracks))
        if not segments:
            raise DefError(f"no routed wire on {', '.join(LAYERS)} in {count} nets")
        outlines = read_macros(args.lef, text[components[1]:components[2]] if components else "", units)
        del text

        lengths, by_direction = wire_lengths(segments, xedges, yedges)
        capacity, directions = capacities(tracks, by_direction, xedges, yedges)
        centers_x = (xedges[:-1] + xedges[1:]) / 2
        centers_y = (yedges[:-1] + yedges[1:]) / 2
        inside_die = inside(die, centers_x[None, :], centers_y[:, None])
    except DefError as error:
        sys.exit(f"FAIL: {args.def_path}: {error}")

    # Usage per layer and summed
    layers = list(lengths) + [lengths.sum(0)]
    spaces = list(capacity) + [capacity.sum(0)]
    usage = []
    for length, space in zip(layers, spaces):
        with np.errstate(divide="ignore", invalid="ignore"):
            usage.append(np.where(space > 0, length / space, np.nan))

    gcell_um = np.median(np.diff(xedges)) / units
    lines = [f"Signal wire usage per gcell of {args.def_path}",
             f"gcells: {len(xedges) - 1} x {len(yedges) - 1} of {gcell_um:.2f} um ({source}), "
             f"{int(inside_die.sum())} inside the die",
             f"nets: {count}, {wired} with signal wires, {len(segments)} segments on {', '.join(LAYERS)}",
             f"macros outlined: {len(outlines)}",
             "usage = wire length in the gcell / (preferred-direction tracks x gcell length)",
             "",
             f"{'layer':<7}{'direction':<12}{'pitch um':>9}{'wire mm':>10}{'max':>8}{'p99':>8}{'>90%':>7}{'>100%':>7}"]
    titles = []
    for index, values in enumerate(usage):
        name = LAYERS[index] if index < len(LAYERS) else "total"
        valid = values[inside_die & ~np.isnan(values)]
        peak = float(valid.max()) if valid.size else 0.0
        p99 = float(np.percentile(valid, 99)) if valid.size else 0.0
        above90, above100 = int((valid > 0.9).sum()), int((valid > 1.0).sum())
        wire_mm = layers[index][inside_die].sum() / units / 1000
        if index < len(LAYERS):
            direction, pitch = directions[index][0], f"{directions[index][1] / units:.2f}"
        else:
            direction, pitch = "-", "-"
        lines.append(f"{name:<7}{direction:<12}{pitch:>9}{wire_mm:>10.1f}{peak:>8.3f}{p99:>8.3f}"
                     f"{above90:>7}{above100:>7}")
        titles.append(f"{name}  max {peak:.2f}  p99 {p99:.2f}  >90% {above90}  >100% {above100}")
    missing = int((inside_die & np.isnan(usage[-1])).sum())
    if missing:
        lines.append(f"{missing} gcells inside the die have no tracks and are left out")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.summary:
        with open(args.summary, "w") as file:
            file.write("# generated by scripts/congestion_map.py\n" + report)

    if args.image:
        heading = [f"SIGNAL WIRE USAGE PER GCELL, {args.def_path}",
                   f"GENERATED BY SCRIPTS/CONGESTION_MAP.PY, GCELL {gcell_um:.2f} UM FROM {source.upper()}"]
        draw(args.image, usage, titles, inside_die, die, outlines, xedges, yedges, args.scale, heading)
    return 0


if __name__ == "__main__":
    sys.exit(main())
