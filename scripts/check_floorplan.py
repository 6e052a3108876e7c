#!/usr/bin/env python3
"""Holds a placed DEF of clpc and the flow settings of its level to the floorplan targets."""
import argparse
import json
import re
import subprocess
import sys
import tomllib

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}
TOLERANCE = 0.005

# The ADC's pins fan out from the inside corner of the notch. Half of the 25 pins on each edge
# at a 4.6 um step end 66 um from the corner, so 100 um leaves room and still catches a pin
# that the placer moved along the edge.
ADC_CORNER_REACH = 100.0
DATA_PINS = ("din0", "dout0")


def read_settings(path):
    # The flow's own interpreter reads the settings, so the check sees exactly its values.
    script = f"""
        source {path}
        set out {{}}
        foreach name [info vars] {{
            if {{![array exists $name] && $name ni {{out argv argv0 argc tcl_interactive}}}} {{ lappend out $name [set $name] }}
        }}
        puts [join [lmap {{key value}} $out {{string cat $key "\\t" [string map {{"\\n" " "}} $value]}}] "\\n"]
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value
    return settings


def read_lefs(paths):
    """Size of every macro, and the signal pin shapes of each as (pin, layer, box)."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = layer = None
        use = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = []
                elif macro and words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use, layer = words[1], "", None
                elif macro and words[0] == "OBS":
                    pin = None
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                    pins[macro].append((pin, layer, tuple(float(value) for value in words[1:5])))
    return sizes, pins


def read_def(path):
    with open(path) as def_file:
        return read_def_text(def_file.read())


def read_def_text(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        items = [item.strip() for item in match.group(2).split(";") if item.strip()]
        if len(items) != int(match.group(1)):
            raise ValueError(f"{name} announces {match.group(1)} items and holds {len(items)}")
        return items

    components = []
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            if re.match(r"-\s+\S+\s+\S+\s*$", item) or "+ UNPLACED" in item:
                components.append((item.split()[1], item.split()[2], None, None, None, None))
                continue
            raise ValueError(f"unparsed component: {item[:80]}")
        name, master, status, x, y, orient = match.groups()
        components.append((name, master, status, int(x) / scale, int(y) / scale, orient))

    pins = []
    for item in section("PINS"):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", item)
        if not layer or not place:
            raise ValueError(f"pin {name} has no layer shape or no place facing north")
        x, y = int(place.group(2)), int(place.group(3))
        shape = [int(value) for value in layer.group(2, 3, 4, 5)]
        box = ((x + shape[0]) / scale, (y + shape[1]) / scale, (x + shape[2]) / scale, (y + shape[3]) / scale)
        pins.append((name, layer.group(1), box))

    # Wire segments on met1, special and regular: (x1, y1, x2, y2, half width)
    met1 = []
    for name in ("SPECIALNETS", "NETS"):
        if not re.search(rf"^{name} \d+ ;", text, re.M):
            continue
        for item in section(name):
            for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)?\s*(?:\+ SHAPE \S+\s*)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)", item):
                if layer != "met1":
                    continue
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                x0, y0 = int(coords[0][0]), int(coords[0][1])
                x1, y1 = x0, y0
                if len(coords) > 1:
                    x1 = x0 if coords[1][0] == "*" else int(coords[1][0])
                    y1 = y0 if coords[1][1] == "*" else int(coords[1][1])
                half = int(width or 0) / 2 / scale
                met1.append((min(x0, x1) / scale - half, min(y0, y1) / scale - half,
                             max(x0, x1) / scale + half, max(y0, y1) / scale + half))
            for x0, y0, x1, y1 in re.findall(r"\+ RECT met1 \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                met1.append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))

    # Row segments as (name, x start, y, x end)
    rows = []
    for name, x, y, orient, count, step in re.findall(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((name, int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise ValueError("unparsed ROW statement")
    return die_points, components, pins, met1, rows


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def macro_edges(orient, width, height, pin_shapes):
    """Pin span of each macro edge after orientation, in the macro's placed frame: {side: (low, high, pins)}."""
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")
    edges = {}
    for pin, layer, (x0, y0, x1, y1) in pin_shapes:
        if flip_x:
            x0, x1 = width - x1, width - x0
        if flip_y:
            y0, y1 = height - y1, height - y0
        sides = []
        if x0 < TOLERANCE:
            sides.append(("west", y0, y1))
        if x1 > width - TOLERANCE:
            sides.append(("east", y0, y1))
        if y0 < TOLERANCE:
            sides.append(("south", x0, x1))
        if y1 > height - TOLERANCE:
            sides.append(("north", x0, x1))
        for side, low, high in sides:
            old_low, old_high, names = edges.get(side, (low, high, set()))
            names.add(pin.split("[")[0])
            edges[side] = (min(old_low, low), max(old_high, high), names)
    return edges


def outward(side, box, low, high):
    """The edge's coordinate, its outward sign and the absolute span of its pins along it."""
    if side in ("west", "east"):
        return (box[0] if side == "west" else box[2]), (-1 if side == "west" else 1), (box[1] + low, box[1] + high)
    return (box[1] if side == "south" else box[3]), (-1 if side == "south" else 1), (box[0] + low, box[0] + high)


def gap_across(side, edge, sign, span, obstacles, core):
    """Distance from an edge to the first obstacle in front of it over the span, and that obstacle's tag."""
    along_x = side in ("west", "east")
    if along_x:
        limit = core[2] - edge if sign > 0 else edge - core[0]
    else:
        limit = core[3] - edge if sign > 0 else edge - core[1]
    nearest = (limit, "core edge")
    for tag, box in obstacles:
        low, high = (box[1], box[3]) if along_x else (box[0], box[2])
        if not (low < span[1] - TOLERANCE and span[0] < high - TOLERANCE):
            continue
        near, far = (box[0], box[2]) if along_x else (box[1], box[3])
        distance = near - edge if sign > 0 else edge - far
        if -TOLERANCE < distance < nearest[0]:
            nearest = (distance, tag)
    return nearest


def row_reach(side, edge, sign, span, rows_at, row_height, grid_y, start_limit):
    """Depth of the rows beside an edge over its span, measured from the edge.

    Beside a west or east edge every row slot along the span must have a row that starts
    within start_limit of the edge, and the shortest of them counts. Beside a south or north
    edge the rows must cover the whole span and stand one against the next."""
    if side in ("west", "east"):
        reach = None
        for slot in grid_y:
            if not (slot < span[1] - TOLERANCE and span[0] < slot + row_height - TOLERANCE):
                continue
            depth = 0.0
            for start, end in rows_at.get(round(slot, 3), []):
                near, far = (start, end) if sign > 0 else (end, start)
                if -TOLERANCE <= (near - edge) * sign <= start_limit:
                    depth = (far - edge) * sign
            reach = depth if reach is None else min(reach, depth)
        return reach or 0.0

    reach = 0.0
    for slot in sorted(grid_y, key=lambda slot: (slot - edge) * sign):
        near, far = (slot, slot + row_height) if sign > 0 else (slot + row_height, slot)
        distance = (near - edge) * sign
        if distance < -TOLERANCE:
            continue
        covered = any(start <= span[0] + TOLERANCE and end >= span[1] - TOLERANCE
                      for start, end in rows_at.get(round(slot, 3), []))
        if reach == 0.0:
            if distance > start_limit:
                break
            if covered:
                reach = (far - edge) * sign
            continue
        if not covered or abs(distance - reach) > TOLERANCE:
            break
        reach = (far - edge) * sign
    return reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="locked limits of the level (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.settings)
    number = lambda key: float(settings[key])
    level = settings["level"]
    sizes, lef_pins = read_lefs([settings["cell_lef"], settings["sram_lef"]])
    die, components, pins, met1, rows = read_def(args.def_file)
    print(f"level {level}, {args.def_file}")

    # Outline from the settings
    x0, y0 = number("die_margin_x"), number("die_margin_y")
    x1, y1 = x0 + number("core_width"), y0 + number("core_height")
    notch_x, notch_y = x1 - number("notch_width"), y1 - number("notch_height")
    margin_x, margin_y = number("die_margin_x"), number("die_margin_y")
    band = number("notch_band")
    expected_die = {(0, 0), (0, y1 + margin_y), (notch_x + margin_x, y1 + margin_y), (notch_x + margin_x, notch_y + margin_y),
                    (x1 + margin_x, notch_y + margin_y), (x1 + margin_x, 0)}
    if {(round(x, 3), round(y, 3)) for x, y in die} != {(round(x, 3), round(y, 3)) for x, y in expected_die}:
        failures.append(f"die outline {die} is not the L of the settings")

    # Die area against the locked limit
    limits_path = args.limits or f"signoff/{level}.limits.toml"
    with open(limits_path, "rb") as limits_file:
        goals = [goal for goal in tomllib.load(limits_file).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise ValueError(f"{limits_path} has no single die_area_um2 goal with a max")
    die_width = max(x for x, _ in die) - min(x for x, _ in die)
    die_height = max(y for _, y in die) - min(y for _, y in die)
    die_area = die_width * die_height
    die_limit = float(goals[0]["max"])
    print(f"die box {die_width:.2f} x {die_height:.2f} um, {die_area:,.0f} um2 (limit {die_limit:,.0f} um2)")
    if die_area > die_limit:
        failures.append(f"die box {die_area:,.0f} um2 over the limit of {die_limit:,.0f} um2")

    # Placement, band and notch
    l_area = number("core_width") * number("core_height") - number("notch_width") * number("notch_height")
    used = 0.0
    notch = (notch_x, notch_y, x1 + margin_x, y1 + margin_y)
    bands = [(notch_x - band, notch_y - band, x1, notch_y), (notch_x - band, notch_y, notch_x, y1)]
    srams = []
    for name, master, status, x, y, orient in components:
        if master not in sizes:
            failures.append(f"{name}: master {master} not in the LEFs")
            continue
        if status is None:
            failures.append(f"{name} is not placed")
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if not master.startswith("sky130_fd_sc_hd__fill"):
            used += width * height
        if overlaps(box, notch):
            failures.append(f"{name} lies in the notch")
        for edge in bands:
            if overlaps(box, edge):
                failures.append(f"{name} lies in the ADC band")
        if master == settings["sram_master"]:
            srams.append((name, orient, box))
    utilization = 100.0 * used / l_area
    low, high = (float(value) for value in settings["utilization_window"].split())
    print(f"utilization over the L: {utilization:.1f}% (target {number('target_utilization'):.0f}%, window {low:.0f} to {high:.0f}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")

    # Rows and met1 in the band
    row_height = number("row_height")
    for name, start, y, end in rows:
        for edge in bands:
            if overlaps((start, y, end, y + row_height), edge):
                failures.append(f"row {name} reaches into the ADC band")
    for shape in met1:
        for edge in bands:
            if overlaps(shape, edge):
                failures.append(f"met1 shape {shape} in the ADC band")
    for name, layer, box in pins:
        if layer == "met1":
            failures.append(f"pin {name} on met1")

    # Pin edges by prefix
    tolerance = 0.01
    die_right = x1 + margin_x
    edge_x, edge_y = notch_x + margin_x, notch_y + margin_y
    for name, layer, box in pins:
        west = abs(box[0]) < tolerance and box[1] >= notch_y
        south = abs(box[1]) < tolerance and box[2] <= x0 + number("south_pin_limit")
        on_notch_west = abs(box[2] - edge_x) < tolerance and edge_y - tolerance <= box[1] <= edge_y + ADC_CORNER_REACH
        on_notch_south = abs(box[3] - edge_y) < tolerance and edge_x - tolerance <= box[0] <= min(die_right, edge_x + ADC_CORNER_REACH)
        if name.startswith("dfe_") or name in ("clk_core", "clk_dfe"):
            side, good = "west edge of the logic arm", west
        elif name.startswith(("host_", "scan_", "rst_")) or name == "clk_host":
            side, good = "south edge of the west column", south
        elif name.startswith("fb_") or name == "clk_fb":
            side, good = f"notch edges within {ADC_CORNER_REACH:.0f} um of the inside corner", on_notch_west or on_notch_south
        else:
            side, good = "a known edge", False
        if not good:
            failures.append(f"pin {name} at ({box[0]:.2f}, {box[1]:.2f}) is not on the {side}")
    signal_pins = len(pins)
    if signal_pins != 182:
        failures.append(f"{signal_pins} signal pins, expected 182")

    # SRAMs: inside the core L, apart, no rows beneath
    core = (x0, y0, x1, y1)
    core_notch = (notch_x, notch_y, x1, y1)
    expected_srams = int(settings.get("sram_count", 8))
    if len(srams) != expected_srams:
        failures.append(f"{len(srams)} SRAMs of {settings['sram_master']}, expected {expected_srams}")
    for index, (name, orient, box) in enumerate(srams):
        if orient not in ("N", "S", "FN", "FS"):
            failures.append(f"{name} is turned ({DEF_ORIENT.get(orient, orient)}), its pins would leave their layers' directions")
        if box[0] < x0 - TOLERANCE or box[1] < y0 - TOLERANCE or box[2] > x1 + TOLERANCE or box[3] > y1 + TOLERANCE \
                or overlaps(box, core_notch):
            failures.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) is not inside the core")
        for other, _, other_box in srams[index + 1:]:
            if overlaps(box, other_box):
                failures.append(f"{name} overlaps {other}")
        for row, start, y, end in rows:
            if overlaps((start, y, end, y + row_height), box):
                failures.append(f"row {row} runs under {name}")

    # Channels between facing SRAMs
    # Release 1.0 rounds its column pitch to the nearest site, which leaves its 60 um gaps
    # 0.2 um short, so half a site is allowed.
    column_gap = number("sram_column_gap")
    gap_slack = number("site_width") / 2
    narrowest = None
    for index, (name, _, box) in enumerate(srams):
        for other, _, other_box in srams[index + 1:]:
            if box[0] < other_box[2] - TOLERANCE and other_box[0] < box[2] - TOLERANCE:
                gap = max(other_box[1] - box[3], box[1] - other_box[3])
            elif box[1] < other_box[3] - TOLERANCE and other_box[1] < box[3] - TOLERANCE:
                gap = max(other_box[0] - box[2], box[0] - other_box[2])
            else:
                continue
            if gap < 0:
                continue
            if narrowest is None or gap < narrowest[0]:
                narrowest = (gap, name, other)
            if gap < column_gap - gap_slack:
                failures.append(f"{name} and {other} face each other across {gap:.2f} um, under the level's {column_gap:.0f} um")
    if narrowest:
        print(f"narrowest channel between SRAMs: {narrowest[0]:.2f} um ({narrowest[1]}, {narrowest[2]})")

    # Rows beside every SRAM edge with pins, across their span
    # A channel counts from the macro edge to whatever stands in front of it, if rows fill it
    # up to the halo and the site grid; otherwise only as deep as its rows reach.
    channel = number("sram_tie_channel")
    halo = tuple(float(value) for value in settings["sram_row_halo"].split())
    rows_at = {}
    for _, start, y, end in sorted(rows, key=lambda row: row[1]):
        segments = rows_at.setdefault(round(y, 3), [])
        if segments and abs(segments[-1][1] - start) < TOLERANCE:
            segments[-1] = (segments[-1][0], end)
        else:
            segments.append((start, end))
    grid_y = [y0 + k * row_height for k in range(round(number("core_height") / row_height))]
    site = number("site_width")
    outline = [("ADC band", edge) for edge in bands] + [("notch", core_notch)]
    depths = {}
    data_edges = {}
    for name, orient, box in srams:
        width, height = box[2] - box[0], box[3] - box[1]
        others = [(other, other_box) for other, _, other_box in srams if other != name]
        edges = macro_edges(orient, width, height, lef_pins.get(settings["sram_master"], []))
        if len(edges) != 4:
            failures.append(f"{name}: pins on {len(edges)} edges in the SRAM LEF, expected 4")
        for side, (low, high, names) in sorted(edges.items()):
            edge, sign, span = outward(side, box, low, high)
            gap, tag = gap_across(side, edge, sign, span, others + outline, core)
            allowance = (halo[0] + site if side in ("west", "east") else halo[1] + row_height) + TOLERANCE
            reach = row_reach(side, edge, sign, span, rows_at, row_height, grid_y, allowance)
            depth = gap if reach >= gap - allowance else reach
            depths[f"{name} {side}"] = round(depth, 2)
            if depth < channel - TOLERANCE:
                failures.append(f"{name} {side} edge: {depth:.2f} um of rows beside its pins ({', '.join(sorted(names))}), "
                                f"under {channel:.0f} um; {gap:.2f} um to the {tag}")
            if names & set(DATA_PINS):
                data_edges[name] = (side, edge, sign, span)
        if not any(names & set(DATA_PINS) for _, _, names in edges.values()):
            failures.append(f"{name}: no data edge found in the SRAM LEF")
    for name in sorted({name for name, _, _ in srams}):
        line = ", ".join(f"{side} {depths[f'{name} {side}']:.2f}" for side in ("west", "south", "east", "north") if f"{name} {side}" in depths)
        print(f"rows beside {name}: {line} um")

    # Every data edge faces a spine: another data edge across it, or logic at least a spine deep
    spine = number("sram_spine")
    boxes = {name: box for name, _, box in srams}
    for name, (side, edge, sign, span) in sorted(data_edges.items()):
        others = [(other, boxes[other]) for other in boxes if other != name]
        gap, tag = gap_across(side, edge, sign, span, others + outline, core)
        if tag in boxes:
            facing = data_edges.get(tag, (None,))[0]
            if facing != OPPOSITE[side]:
                failures.append(f"{name}: data edge ({side}) faces the {OPPOSITE[side]} edge of {tag}, which is not its data edge")
            elif name < tag:
                print(f"spine of {gap:.2f} um between the data edges of {name} and {tag}")
        elif gap < spine - TOLERANCE:
            failures.append(f"{name}: data edge ({side}) faces the {tag} at {gap:.2f} um, no {spine:.0f} um spine")

    # Routing layers
    if settings["signal_layers"] != "met1-met4":
        failures.append(f"signal layers {settings['signal_layers']}, expected met1-met4")
    for name, layer, box in pins:
        if layer not in ("met1", "met2", "met3", "met4"):
            failures.append(f"pin {name} on {layer}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"level": level, "die_area_um2": round(die_area), "utilization_pct": round(utilization, 2),
                       "rows_beside_sram_edges_um": depths, "failures": failures}, out, indent=1)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, KeyError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        print("floorplan check: FAIL")
        sys.exit(1)
