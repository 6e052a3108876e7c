#!/usr/bin/env python3
"""Reads the block's GDS record by record and checks it against the DEF and LEF."""
import argparse
import math
import re
import struct
import sys

# sky130 GDS layers of the pin metals; datatype 20 is drawing
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
POLY = (66, 20)
# Cells without poly: fill, tap and via cells
NO_POLY = re.compile(r"__(fill|tapvpwrvgnd|diode)_|^VIA|_DEF_FILL$")

HEADER, BGNLIB, UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x00, 0x01, 0x03, 0x04, 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, LAYER, DATATYPE, WIDTH, XY, ENDEL = range(0x08, 0x12)
SNAME, COLROW, NODE, TEXTTYPE, STRING, STRANS, MAG, ANGLE, BOX, BOXTYPE = \
    0x12, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1B, 0x1C, 0x2D, 0x2E
PATHTYPE, BGNEXTN, ENDEXTN = 0x21, 0x30, 0x31
ELEMENTS = {BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX}


class CheckError(Exception):
    pass


def real8(data):
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


class Cell:
    def __init__(self, name):
        self.name = name
        self.box = None
        self.references = []
        self.layers = set()
        self.texts = []
        self.rects = set()
        self.extent = None

    def grow(self, box):
        self.box = box if self.box is None else union(self.box, box)


def union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


def read_gds(path, targets):
    data = open(path, "rb").read()
    cells = {}
    units = None
    cell = None
    element = None
    at = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            raise CheckError(f"{path}: truncated record at byte {at}")
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4:
            if ended:
                break
            raise CheckError(f"{path}: record of length {length} at byte {at}")
        body = data[at + 4:at + length]
        at += length
        if kind == UNITS:
            units = (real8(body[0:8]), real8(body[8:16]))
        elif kind == BGNSTR:
            if cell is not None:
                raise CheckError(f"{path}: structure inside {cell.name}")
            cell = Cell(None)
        elif kind == STRNAME:
            cell.name = body.rstrip(b"\0").decode()
            if cell.name in cells:
                raise CheckError(f"{path}: structure {cell.name} defined twice")
            cells[cell.name] = cell
        elif kind == ENDSTR:
            cell = None
        elif kind in ELEMENTS:
            if cell is None:
                raise CheckError(f"{path}: element outside a structure at byte {at}")
            element = {"kind": kind, "width": 0, "strans": 0, "mag": 1.0, "angle": 0.0, "pathtype": 0,
                       "extension": (0, 0)}
        elif kind == ENDEL:
            finish(cell, element, targets)
            element = None
        elif element is not None:
            if kind == LAYER:
                element["layer"] = struct.unpack(">h", body)[0]
            elif kind in (DATATYPE, TEXTTYPE, BOXTYPE):
                element["datatype"] = struct.unpack(">h", body)[0]
            elif kind == WIDTH:
                element["width"] = abs(struct.unpack(">i", body)[0])
            elif kind == XY:
                element["xy"] = struct.unpack(f">{len(body) // 4}i", body)
            elif kind == SNAME:
                element["name"] = body.rstrip(b"\0").decode()
            elif kind == COLROW:
                element["colrow"] = struct.unpack(">hh", body)
            elif kind == STRING:
                element["string"] = body.rstrip(b"\0").decode()
            elif kind == STRANS:
                element["strans"] = struct.unpack(">H", body)[0]
            elif kind == MAG:
                element["mag"] = real8(body)
            elif kind == ANGLE:
                element["angle"] = real8(body)
            elif kind == PATHTYPE:
                element["pathtype"] = struct.unpack(">h", body)[0]
            elif kind == BGNEXTN:
                element["extension"] = (struct.unpack(">i", body)[0], element["extension"][1])
            elif kind == ENDEXTN:
                element["extension"] = (element["extension"][0], struct.unpack(">i", body)[0])
        elif kind == ENDLIB:
            ended = True
    if not ended:
        raise CheckError(f"{path}: no ENDLIB")
    if cell is not None or element is not None:
        raise CheckError(f"{path}: unclosed structure at the end")
    if units is None:
        raise CheckError(f"{path}: no UNITS")
    return cells, units


def finish(cell, element, targets):
    kind = element["kind"]
    if "xy" not in element:
        raise CheckError(f"{cell.name}: element without XY")
    if kind in (SREF, AREF):
        cell.references.append(element)
    elif kind == TEXT:
        cell.texts.append((element["string"], element["layer"], element["xy"][0], element["xy"][1]))
    elif kind in (BOUNDARY, PATH, BOX):
        layer = (element["layer"], element.get("datatype", 0))
        cell.layers.add(layer)
        cell.grow(path_box(element) if kind == PATH else points_box(element["xy"]))
        if kind == BOUNDARY and len(element["xy"]) == 10 and layer[1] == DRAWING:
            xs, ys = element["xy"][0::2], element["xy"][1::2]
            rect = (layer[0], min(xs), min(ys), max(xs), max(ys))
            if rect in targets:
                cell.rects.add(rect)


def points_box(xy):
    xs, ys = xy[0::2], xy[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def path_box(element):
    """Extent of a path: each segment widened, and its ends extended as the path type says."""
    half = element["width"] / 2
    ends = {0: (0, 0), 1: (half, half), 2: (half, half), 4: element["extension"]}.get(element["pathtype"], (half, half))
    points = list(zip(element["xy"][0::2], element["xy"][1::2]))
    if len(points) == 1:
        x, y = points[0]
        return (x - half, y - half, x + half, y + half)
    box = None
    for index, ((x0, y0), (x1, y1)) in enumerate(zip(points, points[1:])):
        length = math.hypot(x1 - x0, y1 - y0) or 1
        dx, dy = (x1 - x0) / length, (y1 - y0) / length
        start = ends[0] if index == 0 else half
        stop = ends[1] if index == len(points) - 2 else half
        corners = []
        for x, y, extend in ((x0, y0, -start), (x1, y1, stop)):
            x, y = x + dx * extend, y + dy * extend
            corners += [(x - dy * half, y + dx * half), (x + dy * half, y - dx * half)]
        xs, ys = [x for x, _ in corners], [y for _, y in corners]
        segment = (min(xs), min(ys), max(xs), max(ys))
        box = segment if box is None else union(box, segment)
    return box


def place(box, element, offset):
    """The child's box as placed by a reference, at an added offset."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x0, y1), (x1, y0), (x1, y1)]
    turn = math.radians(element["angle"])
    cos, sin = round(math.cos(turn), 12), round(math.sin(turn), 12)
    mag = element["mag"]
    placed = []
    for x, y in corners:
        if element["strans"] & 0x8000:
            y = -y
        x, y = x * mag, y * mag
        placed.append((x * cos - y * sin + offset[0], x * sin + y * cos + offset[1]))
    xs, ys = [x for x, _ in placed], [y for _, y in placed]
    return (min(xs), min(ys), max(xs), max(ys))


def extent(name, cells, active=()):
    cell = cells.get(name)
    if cell is None:
        raise CheckError(f"reference to undefined structure {name}")
    if cell.extent is not None:
        return cell.extent
    if name in active:
        raise CheckError(f"structure {name} contains itself")
    box = cell.box
    for element in cell.references:
        child = extent(element["name"], cells, active + (name,))
        if child is None:
            continue
        xy = element["xy"]
        offsets = [(xy[0], xy[1])]
        if element["kind"] == AREF:
            columns, rows = element["colrow"]
            step_x = ((xy[2] - xy[0]) / columns, (xy[3] - xy[1]) / columns)
            step_y = ((xy[4] - xy[0]) / rows, (xy[5] - xy[1]) / rows)
            for column, row in ((columns - 1, 0), (0, rows - 1), (columns - 1, rows - 1)):
                offsets.append((xy[0] + column * step_x[0] + row * step_y[0], xy[1] + column * step_x[1] + row * step_y[1]))
        for offset in offsets:
            placed = place(child, element, offset)
            box = placed if box is None else union(box, placed)
    cell.extent = box
    return box


# DEF and LEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x) * 1000 // units, int(y) * 1000 // units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise CheckError(f"{path}: no COMPONENTS")
    masters = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M):
        masters[master] = masters.get(master, 0) + 1
    if sum(masters.values()) != int(components.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {components.group(1)}, read {sum(masters.values())}")
    return points, masters


def read_lef(path):
    pins = {}
    sizes = {}
    macro = pin = layer = None
    in_obs = False
    for raw in open(path):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN" and macro:
            pin = words[1]
            pins.setdefault(macro, {})[pin] = set()
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and pin is not None and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not in_obs:
            pins[macro][pin].add((layer, *(round(float(value) * 1000) for value in words[1:5])))
    return pins, sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--sram-lef", required=True)
    args = parser.parse_args()

    failures = []
    try:
        outline, masters = read_def(args.def_file)
        block_pins, block_sizes = read_lef(args.lef)
        _, sram_sizes = read_lef(args.sram_lef)
        shapes = block_pins.get("clpc", {})
        targets = {(METAL_LAYERS[layer], *box) for rects in shapes.values() for layer, *box in rects if layer in METAL_LAYERS}
        cells, units = read_gds(args.gds, targets)

        if abs(units[1] - 1e-9) > 1e-15:
            failures.append(f"database unit is {units[1]} m, not 1 nm")
        referenced = {element["name"] for cell in cells.values() for element in cell.references}
        undefined = sorted(referenced - set(cells))
        if undefined:
            raise CheckError(f"references to undefined structures: {' '.join(undefined[:10])}")
        tops = sorted(set(cells) - referenced)
        if tops != ["clpc"]:
            raise CheckError(f"top structures {tops}, not clpc alone")
        top = cells["clpc"]
        box = extent("clpc", cells)
        die = (min(x for x, _ in outline), min(y for _, y in outline),
               max(x for x, _ in outline), max(y for _, y in outline))
        if tuple(round(value) for value in box) != die:
            failures.append(f"clpc spans {box} nm, the die {die}")

        # Cells that the DEF places
        for master, count in sorted(masters.items()):
            cell = cells.get(master)
            if cell is None:
                failures.append(f"no structure for {master} ({count} placed)")
                continue
            if extent(master, cells) is None:
                failures.append(f"{master} is empty")
            elif not NO_POLY.search(master) and master.startswith("sky130_fd_sc") and POLY not in cell.layers:
                failures.append(f"{master} has no poly, so it is not the kit's layout")
        placed = {}
        for element in top.references:
            placed[element["name"]] = placed.get(element["name"], 0) + 1
        for master, count in sorted(masters.items()):
            if placed.get(master, 0) != count:
                failures.append(f"{master}: {placed.get(master, 0)} placed in the GDS, {count} in the DEF")

        # SRAM in full
        for master, size in sram_sizes.items():
            if master not in masters:
                continue
            sram = extent(master, cells)
            if (round(sram[2] - sram[0]), round(sram[3] - sram[1])) != size or not cells[master].references:
                failures.append(f"{master} spans {sram}, not its layout of {size}")

        # Pin labels and drawn pin metal
        labels = {name for name, _, _, _ in top.texts}
        if not shapes:
            failures.append(f"{args.lef} has no pins of clpc")
        for pin, rects in sorted(shapes.items()):
            if pin not in labels:
                failures.append(f"pin {pin} has no label")
            for layer, x0, y0, x1, y1 in sorted(rects):
                if layer in METAL_LAYERS and (METAL_LAYERS[layer], x0, y0, x1, y1) not in top.rects:
                    failures.append(f"pin {pin}: no drawn {layer} at ({x0}, {y0}) ({x1}, {y1})")
    except (CheckError, OSError, ValueError, AttributeError, struct.error, UnicodeDecodeError) as error:
        print(f"GDS read-back failed: {error}")
        return 1

    print(f"{args.gds}: top clpc {(box[2] - box[0]) / 1000:.3f} x {(box[3] - box[1]) / 1000:.3f} um, "
          f"{len(cells)} structures, {len(top.references)} placements of {len(masters)} masters as in the DEF, "
          f"{len(shapes)} pins labelled on drawn metal")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"GDS read-back failed: {len(failures)} faults")
        return 1
    print("GDS read-back passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
