#!/usr/bin/env python3
"""Holds a placed DEF of clpc and the flow settings to the floorplan targets."""
import argparse
import json
import re
import subprocess
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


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


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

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

    rows = []
    for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))
    return die_points, components, pins, met1, rows


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.settings)
    number = lambda key: float(settings[key])
    sizes = lef_sizes([settings["cell_lef"], settings["sram_lef"]])
    die, components, pins, met1, rows = read_def(args.def_file)

    # Outline from the settings
    x0, y0 = number("die_margin_x"), number("die_margin_y")
    x1, y1 = x0 + number("core_width"), y0 + number("core_height")
    notch_x, notch_y = x1 - number("notch_width"), y1 - number("notch_height")
    margin_x, margin_y = number("die_margin_x"), number("die_margin_y")
    band = number("notch_band")
    tolerance = 0.01
    expected_die = {(0, 0), (0, y1 + margin_y), (notch_x + margin_x, y1 + margin_y), (notch_x + margin_x, notch_y + margin_y),
                    (x1 + margin_x, notch_y + margin_y), (x1 + margin_x, 0)}
    if {(round(x, 3), round(y, 3)) for x, y in die} != {(round(x, 3), round(y, 3)) for x, y in expected_die}:
        failures.append(f"die outline {die} is not the L of the settings")

    # Utilization over the L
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
            srams.append((name, DEF_ORIENT.get(orient, orient), box))
    utilization = 100.0 * used / l_area
    low, high = (float(value) for value in settings["utilization_window"].split())
    print(f"utilization over the L: {utilization:.1f}% (target {number('target_utilization'):.0f}%, window {low:.0f} to {high:.0f}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")

    # met1 in the band
    for shape in met1:
        for edge in bands:
            if overlaps(shape, edge):
                failures.append(f"met1 shape {shape} in the ADC band")
    for name, layer, box in pins:
        if layer == "met1":
            failures.append(f"pin {name} on met1")

    # Pin sides by prefix
    die_right = x1 + margin_x
    for name, layer, box in pins:
        west = abs(box[0]) < tolerance and box[1] >= notch_y
        south = abs(box[1]) < tolerance and box[2] <= x0 + number("south_pin_limit")
        edge_x, edge_y = notch_x + margin_x, notch_y + margin_y
        on_notch = (abs(box[2] - edge_x) < tolerance and box[1] >= edge_y - tolerance) or \
                   (abs(box[3] - edge_y) < tolerance and edge_x - tolerance <= box[0] <= die_right)
        if name.startswith("dfe_") or name in ("clk_core", "clk_dfe"):
            side, good = "west edge of the logic arm", west
        elif name.startswith(("host_", "scan_", "rst_")) or name == "clk_host":
            side, good = "south edge of the west column", south
        elif name.startswith("fb_") or name == "clk_fb":
            side, good = "notch edges", on_notch
        else:
            side, good = "a known edge", False
        if not good:
            failures.append(f"pin {name} at ({box[0]:.2f}, {box[1]:.2f}) is not on the {side}")
    signal_pins = len(pins)
    if signal_pins != 182:
        failures.append(f"{signal_pins} signal pins, expected 182")

    # SRAM rows and orientation
    if len(srams) != 8:
        failures.append(f"{len(srams)} SRAMs, expected 8")
    else:
        middle = sorted(box[1] for _, _, box in srams)[4]
        for name, orient, box in srams:
            want = "R0" if box[1] >= middle else "MX"
            if orient != want:
                failures.append(f"{name} is {orient}, its row needs {want}")

        # Tie channels: rows between the SRAM block and the south and east core edges
        channel = number("sram_tie_channel")
        south_gap = min(box[1] for _, _, box in srams) - y0
        east_gap = x1 - max(box[2] for _, _, box in srams)
        print(f"tie channels: {south_gap:.2f} um south, {east_gap:.2f} um east")
        if south_gap < channel - tolerance or east_gap < channel - tolerance:
            failures.append(f"tie channel under {channel} um")
        if not any(row[1] < min(box[1] for _, _, box in srams) and row[1] >= y0 for row in rows):
            failures.append("no rows in the south tie channel")
        if not any(row[0] >= max(box[2] for _, _, box in srams) for row in rows):
            failures.append("no rows in the east tie channel")

    # Routing layers
    if settings["signal_layers"] != "met1-met4":
        failures.append(f"signal layers {settings['signal_layers']}, expected met1-met4")
    for name, layer, box in pins:
        if layer not in ("met1", "met2", "met3", "met4"):
            failures.append(f"pin {name} on {layer}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"utilization_pct": round(utilization, 2), "failures": failures}, out, indent=1)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}")
        print("floorplan check: FAIL")
        sys.exit(1)
