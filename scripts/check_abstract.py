#!/usr/bin/env python3
"""Checks the block's LEF against the routed DEF and pin_order.txt, and reads it back in KLayout."""
import argparse
import re
import sys

SIDES = ["west", "south", "east", "notch_floor", "notch_side", "north", "inside"]
SUPPLY_USES = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


def to_nm(value, units):
    return round(float(value) * 1000 / units)


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: more than one macro")
            macro = words[1]
        elif key == "SIZE" and macro:
            size = (to_nm(words[1], 1), to_nm(words[3], 1))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pins[words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if len(words) != 6:
                raise CheckError(f"{path}:{number}: cannot read {raw.strip()}")
            box = tuple(to_nm(value, 1) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].add((layer, box))
            else:
                raise CheckError(f"{path}:{number}: a shape outside a pin or OBS")
        elif key == "END" and len(words) > 1:
            if pin is not None and words[1] in pins:
                pin = None
        elif key == "END" and in_obs:
            in_obs = False
        elif key in {"POLYGON", "PATH", "VIA"}:
            raise CheckError(f"{path}:{number}: {key} shapes are not read by this check")
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


# DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    outline = [(to_nm(x, units), to_nm(y, units)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise CheckError(f"{path}: cannot read pin statement {statement[:60]}")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": set(),
        }
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                raise CheckError(f"{path}: pin {name.group(1)} has a port that is not placed")
            dx, dy, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise CheckError(f"{path}: pin {name.group(1)} is turned {orient}, which this check does not read")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?:\s+\+\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                xs = [int(x0) + dx, int(x1) + dx]
                ys = [int(y0) + dy, int(y1) + dy]
                box = tuple(to_nm(value, units) for value in (min(xs), min(ys), max(xs), max(ys)))
                pin["shapes"].add((layer, box))
        pins[name.group(1)] = pin
    if len(pins) != int(section.group(1)):
        raise CheckError(f"{path}: PINS says {section.group(1)}, read {len(pins)}")
    return outline, pins


# Outline
def outline_edges(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if len(outline) != 6 or len(set(xs)) != 3 or len(set(ys)) != 3:
        raise CheckError(f"die area is not an L: {outline}")
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            side = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch_side"
            edges.append((side, 0, x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            side = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch_floor"
            edges.append((side, 1, y0, min(x0, x1), max(x0, x1)))
        else:
            raise CheckError(f"die area has a slanted edge: {outline}")
    return edges


def notch_box(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if (xs[2], ys[2]) in outline or (xs[1], ys[1]) not in outline:
        raise CheckError("only a notch at the north-east corner is handled")
    return (xs[1], ys[1], xs[2], ys[2])


def l_boxes(outline):
    x0, y0, x2, y2 = min(x for x, _ in outline), min(y for _, y in outline), \
        max(x for x, _ in outline), max(y for _, y in outline)
    nx, ny, _, _ = notch_box(outline)
    return [(x0, y0, x2, ny), (x0, ny, nx, y2)]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(box, boxes):
    """True if the box is covered by the union of the boxes (here the two halves of the L)."""
    return union_area([box] + boxes) == union_area(boxes)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def side_of(box, edges, supply):
    for side, axis, at, low, high in edges:
        across = 1 - axis
        if at in (box[axis], box[axis + 2]) and box[across] >= low and box[across + 2] <= high:
            return side, (box[across] + box[across + 2]) / 2
    if not supply:
        return None, None
    wide = box[2] - box[0] > box[3] - box[1]
    return "inside", (box[1] + box[3]) / 2 if wide else (box[0] + box[2]) / 2


def read_pin_order(path):
    rows = set()
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["pin", "side", "position_um", "layer"]:
        raise CheckError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 4 or words[1] not in SIDES:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows.add((words[0], words[1], round(float(words[2]) * 1000), words[3]))
    return rows


# KLayout read-back
def klayout_pins(path, macro):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(macro)
    if cell is None:
        raise CheckError(f"KLayout finds no cell {macro} in {path}")
    names = set()
    obstructions = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                names.add(shape.text_string)
        if info.name.endswith(".OBS") or info.name.endswith("OBS"):
            obstructions += db.Region(cell.begin_shapes_rec(index))
    return names, obstructions, layout.dbu


def check(args):
    failures = []
    macro, size, lef_pins, obstructions = read_lef(args.lef)
    outline, def_pins = read_def(args.def_file)
    edges = outline_edges(outline)
    notch = notch_box(outline)
    halves = l_boxes(outline)
    width, height = max(x for x, _ in outline), max(y for _, y in outline)

    if macro != "clpc":
        failures.append(f"the LEF's macro is {macro}")
    if size != (width, height):
        failures.append(f"LEF size {size} nm against the die's {width} x {height}")

    # Obstructions: the L on every layer, nothing in the notch
    for layer, boxes in sorted(obstructions.items()):
        for box in boxes:
            if overlap(box, notch):
                failures.append(f"OBS on {layer} in the notch: {box}")
            elif not inside(box, halves):
                failures.append(f"OBS on {layer} outside the L: {box}")
        if union_area([b for b in boxes if not overlap(b, notch)]) != union_area(halves):
            failures.append(f"OBS on {layer} does not cover the L")

    # Pins against the DEF
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        failures.append(f"pin {name} is in the {'LEF' if name in lef_pins else 'DEF'} only")
    derived = set()
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != placed[key]:
                failures.append(f"pin {name}: {key} {lef[key]} in the LEF, {placed[key]} in the DEF")
        for layer, box in sorted(lef["shapes"] ^ placed["shapes"]):
            where = "LEF" if (layer, box) in lef["shapes"] else "DEF"
            failures.append(f"pin {name}: shape {layer} {box} in the {where} only")
        supply = lef["use"] in SUPPLY_USES
        for layer, box in sorted(lef["shapes"]):
            if not inside(box, halves):
                failures.append(f"pin {name}: shape {layer} {box} outside the L")
            side, position = side_of(box, edges, supply)
            if side is None:
                failures.append(f"pin {name}: shape {layer} {box} on no edge of the outline")
                continue
            derived.add((name, side, round(position), layer))

    # Pin order
    listed = read_pin_order(args.pin_order)
    for row in sorted(listed - derived):
        failures.append(f"pin_order.txt lists {row[0]} on {row[1]} at {row[2] / 1000:.3f} um ({row[3]}), the LEF has no such shape")
    for row in sorted(derived - listed):
        failures.append(f"pin_order.txt lacks {row[0]} on {row[1]} at {row[2] / 1000:.3f} um ({row[3]})")

    # KLayout's reading of the same file
    names, klayout_obstructions, dbu = klayout_pins(args.lef, macro)
    for name in sorted(set(lef_pins) - names):
        failures.append(f"KLayout reads no label for pin {name}")
    import klayout.db as db
    notch_region = db.Region(db.Box(*(round(value / 1000 / dbu) for value in notch)))
    if not (klayout_obstructions & notch_region).is_empty():
        failures.append("KLayout reads obstructions in the notch")
    if klayout_obstructions.is_empty() and obstructions:
        failures.append("KLayout reads no obstructions")

    sides = {}
    for name, side, _, _ in derived:
        if lef_pins[name]["use"] not in SUPPLY_USES:
            sides.setdefault(side, set()).add(name)
    print(f"{args.lef}: macro {macro}, {width / 1000:.3f} x {height / 1000:.3f} um, notch from "
          f"({notch[0] / 1000:.3f}, {notch[1] / 1000:.3f}), {len(lef_pins)} pins as in the DEF and pin_order.txt")
    print("signal pins by edge: " + ", ".join(f"{side} {len(sides.get(side, ()))}" for side in SIDES[:-1]))
    print(f"obstructions on {len(obstructions)} layers, none in the notch; KLayout reads {len(names)} pin labels")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (CheckError, OSError, ValueError, AttributeError, KeyError, RuntimeError) as error:
        print(f"abstract check failed: {error}")
        return 1
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"abstract check failed: {len(failures)} faults")
        return 1
    print("abstract check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
