#!/usr/bin/env python3
"""Worst setup and hold paths, taken apart into clock latency, cells by type and wire, as a table for the run records."""
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
# Names that the flow gives its added cells: clock tree delay buffers (flow/cts.tcl) and hold repair cells
DELAY_BUFFER = re.compile(r"_delay\d+$")
HOLD_FIX = re.compile(r"^hold\d+$")
# A printed figure has three decimals, so sums may drift by a few of them.
TOLERANCE = 0.004
# Logic cell types under this share of the data path are summed in one row.
MINOR_SHARE = 0.05

POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock (\S+) \((rise|fall) edge\)|clock source latency|"
                  r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                  r"library (setup|hold|recovery|removal) time)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner): (.*)$")


class Unparsed(Exception):
    pass


def cell_type(cell):
    return re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell)


def read_reports(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    corner, paths, current = None, [], None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 4 and corner is None:
                corner = {"name": fields[1], "def": fields[2], "spef": fields[3]}
            elif fields[0] == "path" and len(fields) == 5 and fields[2] in ("max", "min"):
                current = {"mode": fields[1], "delay": fields[2], "rank": int(fields[3]), "found": float(fields[4]),
                           "header": {}, "sections": [[]], "totals": {}}
                paths.append(current)
            elif current is None:
                raise Unparsed
            elif not line.strip() or set(line.strip()) == {"-"} or line.split() == ["Delay", "Time", "Description"]:
                continue
            elif HEADER.match(line):
                key, value = HEADER.match(line).groups()
                current["header"][key] = value.split()[0]
            elif line.startswith(" " * 10) and line.strip().startswith("(") and line.strip().endswith(")"):
                continue
            elif POINT.match(line) or STEP.match(line):
                current["sections"][-1].append(line)
            elif TOTAL.match(line):
                value, name = TOTAL.match(line).groups()
                if name in current["totals"]:
                    continue
                current["totals"][name] = float(value)
                current["sections"].append([])
            elif SLACK.match(line):
                current["slack"] = float(SLACK.match(line).group(1))
            else:
                raise Unparsed
        except (Unparsed, ValueError):
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
    if corner is None:
        sys.exit(f"FAIL: {path} has no corner line")
    if not paths:
        sys.exit(f"FAIL: {path} has no path")
    return corner, [take_apart(path, corner["name"], item) for item in paths]


def take_apart(source, corner, path):
    where = f"{source}: {path['mode']} {path['delay']} path {path['rank']}"
    for key in ("Startpoint", "Endpoint"):
        if key not in path["header"]:
            sys.exit(f"FAIL: {where} has no {key.lower()}")
    if "slack" not in path or len(path["sections"]) != 3 or set(path["totals"]) != {"data arrival time",
                                                                                   "data required time"}:
        sys.exit(f"FAIL: {where} is incomplete")
    launch, capture = path["sections"][0], path["sections"][1]
    start = path["header"]["Startpoint"]
    result = {"corner": corner, "mode": path["mode"], "delay": path["delay"], "rank": path["rank"],
              "start": start, "end": path["header"]["Endpoint"], "slack": path["slack"]}

    # Launch: clock edge, clock path to the register's clock pin, then the data path
    edge, steps, points = None, {}, []
    for line in launch:
        step = STEP.match(line)
        if step:
            if step.group(4):
                edge = float(step.group(2))
                result["launch_clock"] = step.group(4)
            else:
                steps[step.group(3)] = float(step.group(1))
        else:
            points.append(POINT.match(line).groups())
    if edge is None or not points:
        sys.exit(f"FAIL: {where}: no launch clock edge or no points")
    clock_pin = next((index for index, point in enumerate(points) if point[3].rsplit("/", 1)[0] == start), None)
    if clock_pin is None:
        # A port startpoint: the clock is ideal up to the port, and the external delay stands in for it
        result["launch_latency"] = steps.get("clock source latency", 0.0)
        result["input_delay"] = steps.get("input external delay")
        if result["input_delay"] is None:
            sys.exit(f"FAIL: {where}: startpoint {start} is neither a register nor an input with a delay")
        data_points, clock_points = points, []
        data_start = edge + result["launch_latency"]
    else:
        clock_points, data_points = points[:clock_pin + 1], points[clock_pin + 1:]
        data_start = float(points[clock_pin][1])
        result["launch_latency"] = data_start - edge
    result["launch_buffers"] = delay_buffers(clock_points)
    if clock_pin is not None and data_points:
        result["start"] = data_points[0][3]
    if data_points and data_points[-1][4] != "out":
        result["end"] = data_points[-1][3]

    # Data path: cell delays on output pins, wire delays on input pins
    cells, wire = {}, 0.0
    for index, (delay, _, _, pin, cell) in enumerate(data_points):
        instance = pin.rsplit("/", 1)[0]
        entering = index + 1 < len(data_points) and data_points[index + 1][3].rsplit("/", 1)[0] == instance
        if entering or (index == len(data_points) - 1 and cell != "out"):
            wire += float(delay)
            continue
        if cell in ("in", "out"):
            kind = "port"
        elif clock_pin is not None and instance == start:
            kind = "clock to output"
        elif HOLD_FIX.match(instance):
            kind = f"{cell_type(cell)} (hold repair)"
        else:
            kind = cell_type(cell)
        count, total = cells.get(kind, (0, 0.0))
        cells[kind] = (count + 1, total + float(delay))
    arrival = path["totals"]["data arrival time"]
    result["data_path"] = arrival - data_start
    result["cells"], result["wire"] = cells, wire
    if abs(sum(total for _, total in cells.values()) + wire - result["data_path"]) > TOLERANCE + 0.001 * len(data_points):
        sys.exit(f"FAIL: {where}: the data path's cells and wires do not add up to {result['data_path']:.3f} ns")

    # Capture: clock edge, clock path to the endpoint's clock pin, then the margins
    edge, steps, points = None, {}, []
    for line in capture:
        step = STEP.match(line)
        if step:
            if step.group(4):
                edge = float(step.group(2))
                result["capture_clock"] = step.group(4)
            else:
                steps[step.group(3)] = float(step.group(1))
        else:
            points.append(POINT.match(line).groups())
    if edge is None:
        sys.exit(f"FAIL: {where}: no capture clock edge")
    result["period"] = edge - (data_start - result["launch_latency"])
    if points:
        result["capture_latency"] = float(points[-1][1]) - edge
    else:
        result["capture_latency"] = steps.get("clock source latency", 0.0)
    result["capture_buffers"] = delay_buffers(points[:-1])
    result["uncertainty"] = steps.get("clock uncertainty", 0.0)
    result["crpr"] = steps.get("clock reconvergence pessimism", 0.0)
    check = [name for name in steps if name.startswith("library ") or name == "output external delay"]
    if len(check) != 1:
        sys.exit(f"FAIL: {where}: no library check time or output delay")
    result["check_name"], result["check"] = check[0], steps[check[0]]

    # The printed slack must follow from the parts and match the path that was chosen
    required = path["totals"]["data required time"]
    parts = edge + result["capture_latency"] + result["uncertainty"] + result["crpr"] + result["check"]
    slack = required - arrival if path["delay"] == "max" else arrival - required
    if abs(parts - required) > TOLERANCE or abs(slack - path["slack"]) > TOLERANCE:
        sys.exit(f"FAIL: {where}: required time or slack does not follow from the report")
    if abs(path["slack"] - path["found"]) > TOLERANCE:
        sys.exit(f"FAIL: {where}: reported slack {path['slack']:.3f} ns is not that of the path found "
                 f"({path['found']:.3f} ns)")
    return result


def delay_buffers(points):
    delays = [float(delay) for delay, _, _, pin, _ in points
              if DELAY_BUFFER.search(pin.rsplit("/", 1)[0]) and pin.endswith("/X")]
    return len(delays), sum(delays)


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of scripts/worst_paths.tcl, one a corner")
    parser.add_argument("--require", nargs="+", required=True, metavar="DELAY:CORNER:MODE",
                        help="paths that must be present, such as max:ss:func")
    parser.add_argument("--source", required=True, help="the layout, in words")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    corners, paths = [], []
    for report in args.reports:
        corner, found = read_reports(report)
        corners.append(corner)
        paths.extend(found)
    missing = [need for need in args.require
               if not any(f"{p['delay']}:{p['corner']}:{p['mode']}" == need for p in paths)]
    if missing:
        sys.exit(f"FAIL: no path for {', '.join(missing)}")
    paths.sort(key=lambda p: (p["delay"] != "max", p["corner"], ["func", "shift", "capture"].index(p["mode"])
                              if p["mode"] in ("func", "shift", "capture") else 9, p["rank"]))

    names = {"max": "setup", "min": "hold"}
    out = [f".. Generated by scripts/worst_paths.py (make worst-paths) from {', '.join(args.reports)}; "
           "edit the script, not this file.", ""]
    out.append(f"Worst paths of {args.source}, from scripts/worst_paths.tcl: one timing session a corner on "
               f"{corners[0]['def']}, with the SPEF of that corner "
               f"({', '.join(c['spef'] for c in corners)}), the constraints of each mode and their 5% derate. "
               "Times are in ns. A clock latency runs from the clock edge to the register's clock pin and "
               "holds the source latency. The data path runs from the launch register's clock pin to the "
               "endpoint, and each cell type's share is of that delay.")
    out.append("")
    out += table("Worst paths", ["check", "mode", "corner", "rank", "startpoint", "endpoint", "slack (ns)"],
                 [[names[p["delay"]], p["mode"], p["corner"], str(p["rank"]), f"``{p['start']}``",
                   f"``{p['end']}``", f"{p['slack']:+.3f}"] for p in paths])
    for p in paths:
        rows = []
        launch_count, launch_buffers = p["launch_buffers"]
        capture_count, capture_buffers = p["capture_buffers"]
        rows.append([f"launch clock latency ({p['launch_clock']})", "", f"{p['launch_latency']:.3f}", ""])
        if "input_delay" in p:
            rows.append(["input external delay", "", f"{p['input_delay']:.3f}", ""])
        if launch_count:
            rows.append(["of it, clock tree delay buffers", str(launch_count), f"{launch_buffers:.3f}", ""])
        minor = []
        for kind, (count, total) in sorted(p["cells"].items(), key=lambda item: -item[1][1]):
            if total < MINOR_SHARE * p["data_path"] and kind not in ("clock to output", "port") and "hold repair" not in kind:
                minor.append((kind, count, total))
                continue
            rows.append([kind, str(count), f"{total:.3f}", f"{100 * total / p['data_path']:.0f}%"])
        if minor:
            total = sum(item[2] for item in minor)
            rows.append([f"other logic ({', '.join(item[0] for item in minor)})", str(sum(item[1] for item in minor)),
                         f"{total:.3f}", f"{100 * total / p['data_path']:.0f}%"])
        rows.append(["wire", "", f"{p['wire']:.3f}", f"{100 * p['wire'] / p['data_path']:.0f}%"])
        rows.append(["data path", "", f"{p['data_path']:.3f}", "100%"])
        rows.append([f"capture clock latency ({p['capture_clock']})", "", f"{p['capture_latency']:.3f}", ""])
        if capture_count:
            rows.append(["of it, clock tree delay buffers", str(capture_count), f"{capture_buffers:.3f}", ""])
        rows.append(["launch to capture edge", "", f"{p['period']:.3f}", ""])
        rows.append(["clock uncertainty", "", f"{p['uncertainty']:+.3f}", ""])
        rows.append(["clock reconvergence pessimism", "", f"{p['crpr']:+.3f}", ""])
        rows.append([p["check_name"], "", f"{p['check']:+.3f}", ""])
        rows.append(["slack", "", f"{p['slack']:+.3f}", ""])
        out += table(f"{names[p['delay']].capitalize()} at {p['corner']} in {p['mode']} mode, path {p['rank']}",
                     ["part", "cells", "ns", "share"], rows)
    with open(args.table, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
