#!/usr/bin/env python3
"""Cells and area of each layout stage by the cause that added them, as a table for the run records."""
import argparse
import os
import re
import sys

# Rules in order, the first match wins. A master rule takes the master that flow/settings.tcl
# names, a name rule the instance names that a stage's command gives, and the synthesis rule
# every name of the synthesized netlist, which sizing and the scan swap keep.
RULES = [
    ("filler", "fillers", "master", "filler_masters", "filler_placement, final stage"),
    ("sram", "SRAM macros", "master", "sram_master", "synthesis"),
    ("spare", "spare cells", "name", r"^spare_\d+_", "spare step after global placement (levels with a spare plan)"),
    ("tap", "tap cells", "master", "tap_master", "tapcell, floorplan"),
    ("tie", "tie cells", "master", "tie_master", "synthesis, and repair_tie_fanout in the floorplan"),
    ("diode", "diodes", "master", "diode_master", "repair_antennas after global route, and the detailed router"),
    ("sram_driver", "SRAM address and mask drivers", "name", r"\.u_(addr|mask)_drv\[\d+\]$",
     "SRAM wrapper of the RTL, placed by the floorplan"),
    ("synthesis", "synthesis cells", "synthesis", "name in the synthesized netlist", "synthesis"),
    ("setup", "setup repair", "name", r"^(rebuffer|remap|split|clone)\d+$",
     "repair_timing -setup in placement, clock tree and global route"),
    ("design", "slew, cap and fanout buffers", "name", r"^(load_slew|max_cap|wire|fanout)\d+$",
     "repair_design in placement, scan stitching and global route"),
    ("hold", "hold cells", "name", r"^hold\d+$", "repair_timing -hold in the clock tree stage and global route"),
    ("clock_tree", "clock tree buffers", "name",
     r"^(clkbuf_|clkload\d+$|delaybuf_|clk_(core|spine)_(trunk|head|region|middle|leaf)_\d+$|u_\w+_gate_(head|region|middle|leaf)_\d+$)",
     "clk_core tree by script, clock_tree_synthesis for the others"),
    ("clock_delay", "clock delay buffers", "name", r"^clk_(core|dfe|fb|host)_delay\d*$",
     "clock tree stage: clk_core branch balance, clk_dfe crossing match, test-mode leads"),
    ("sram_clock", "SRAM clock copies", "name", r"^sram_clock_buffer_\d+$", "clock tree stage"),
    ("clock_port", "clock port buffers", "name", r"^clock_port_buffer\d*$", "clock tree stage"),
    ("port", "port buffers", "name", r"^(port_buffer\d*|scan_(in|out)_buffer_\d+)$", "scan stitching"),
    ("lockup", "lockup latches", "name", r"^scan_lockup_\d+_\d+$", "scan stitching"),
    ("antenna", "antenna repeaters and loads", "name", r"^(antbuf|antload)\d+$",
     "repair_antennas after global route, and the detailed router"),
]
UNCLASSIFIED = ("unclassified", "unclassified")
MASTER_SETTINGS = ("filler_masters", "sram_master", "tap_master", "tie_master", "diode_master")
# Rows outside the standard-cell totals
NOT_CELLS = ("filler", "sram")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    # The database escapes brackets and the netlist marks escaped names; neither counts.
    return name.replace("\\", "")


def read_netlist(path):
    names = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            names[plain(match.group(2))] = match.group(1)
    if not names:
        sys.exit(f"FAIL: no instances in {path}")
    return names


def read_list(path):
    layout = {"masters": {}, "cells": []}
    count = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if count is not None:
                raise ValueError
            if fields[0] == "cell" and len(fields) == 4:
                layout["cells"].append((fields[1], fields[2], float(fields[3])))
            elif fields[0] == "master" and len(fields) == 3 and fields[1] in MASTER_SETTINGS:
                layout["masters"].setdefault(fields[1], set()).add(fields[2])
            elif fields[0] == "layout" and len(fields) == 2:
                layout["path"] = fields[1]
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
    problems = []
    if "path" not in layout:
        problems.append("no layout line")
    missing = [name for name in MASTER_SETTINGS if name not in layout["masters"]]
    if missing:
        problems.append(f"masters {', '.join(missing)} missing")
    if count is None:
        problems.append("no end line")
    elif count != len(layout["cells"]):
        problems.append(f"{len(layout['cells'])} cells against an end count of {count}")
    if problems:
        sys.exit(f"FAIL: {path} is incomplete ({'; '.join(problems)})")
    layout["stage"] = os.path.splitext(os.path.basename(layout["path"]))[0]
    return layout


def classify(layout, synthesized):
    patterns = {key: re.compile(match) for key, _, kind, match, _ in RULES if kind == "name"}
    totals = {key: [0, 0.0] for key, *_ in RULES + [UNCLASSIFIED]}
    unclassified = []
    present = set()
    for name, master, area in layout["cells"]:
        bare = plain(name)
        present.add(bare)
        for key, _, kind, match, _ in RULES:
            if kind == "master" and master in layout["masters"][match]:
                break
            if kind == "synthesis" and bare in synthesized:
                break
            if kind == "name" and patterns[key].search(bare):
                break
        else:
            key = "unclassified"
            unclassified.append(bare)
        totals[key][0] += 1
        totals[key][1] += area
    return totals, unclassified, len(synthesized.keys() - present)


def name_groups(names):
    # Unclassified cells grouped by name with each run of digits as N, largest group first
    groups = {}
    for name in names:
        groups.setdefault(re.sub(r"\d+", "N", name), []).append(name)
    return sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("lists", nargs="+", help="instance lists of scripts/cell_causes.tcl, one for each stage")
    args = parser.parse_args()

    synthesized = read_netlist(args.netlist)
    stages = []
    for path in args.lists:
        layout = read_list(path)
        stages.append((layout, *classify(layout, synthesized)))
    names = [layout["stage"] for layout, *_ in stages]

    # Rows of title, counts and areas, one of each for every stage
    causes = [(key, title) for key, title, *_ in RULES if key not in NOT_CELLS] + [UNCLASSIFIED]
    rows = []
    for key, title in causes:
        rows.append((title, [totals[key][0] for _, totals, *_ in stages],
                     [totals[key][1] for _, totals, *_ in stages]))
    cells = [sum(totals[key][0] for key, _ in causes) for _, totals, *_ in stages]
    areas = [sum(totals[key][1] for key, _ in causes) for _, totals, *_ in stages]
    rows.append(("standard cells", cells, areas))
    taps = [totals["tap"] for _, totals, *_ in stages]
    rows.append(("standard cells without taps", [value - tap[0] for value, tap in zip(cells, taps)],
                 [value - tap[1] for value, tap in zip(areas, taps)]))
    for key, title in (("sram", "SRAM macros"), ("filler", "fillers (not counted)")):
        rows.append((title, [totals[key][0] for _, totals, *_ in stages],
                     [totals[key][1] for _, totals, *_ in stages]))
    rows.append(("synthesized instances no longer present", [gone for *_, gone in stages], None))

    masters = stages[0][0]["masters"]
    macros = sum(1 for master in synthesized.values() if master in masters["sram_master"])
    ties = sum(1 for master in synthesized.values() if master in masters["tie_master"])
    lines = [f".. Generated by scripts/cell_causes.py from {', '.join(args.lists)}; edit the script, not this file.", "",
             f"Cells of each stage by the cause that added them, against the {len(synthesized):,} instances of the "
             f"synthesized netlist {args.netlist} ({macros} SRAM macros and {ties} tie cells among them). "
             f"Layouts: {', '.join(layout['path'] for layout, *_ in stages)}. Fillers and SRAM macros stay out of "
             "the standard-cell totals. A synthesized instance that the repair rebuilt or removed is no longer "
             "present, and its replacement counts under the repair.", ""]
    lines += list_table("Cells by cause", ["cause"] + names,
                        [[title] + [f"{count:,}" for count in counts] for title, counts, _ in rows])
    lines += list_table("Area by cause (um2)", ["cause"] + names,
                        [[title] + [f"{area:,.1f}" for area in areas] for title, _, areas in rows if areas])

    rule_rows = []
    for _, title, kind, match, origin in RULES:
        if kind == "master":
            rule = f"master {match} of flow/settings.tcl"
        elif kind == "synthesis":
            rule = match
        else:
            rule = f"name matches ``{match}``"
        rule_rows.append([title, rule, origin])
    rule_rows.append(["unclassified", "none of the above", "listed by name below"])
    lines += ["The rules are tried in this order, and the first that matches takes the cell.", ""]
    lines += list_table("Rules", ["cause", "rule", "added by"], rule_rows)

    for layout, _, unclassified, _ in stages:
        if unclassified:
            groups = ", ".join(f"``{pattern}`` ({len(group):,}, such as ``{group[0]}``)"
                               for pattern, group in name_groups(unclassified))
            lines += [f"Unclassified in {layout['stage']}, by name with digits as N: {groups}.", ""]
    with open(args.table, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")

    print(f"cells and area (um2) by cause against {args.netlist}, {len(synthesized):,} instances")
    width = max(len(title) for title, *_ in rows)
    print(f"{'cause':{width}} " + " ".join(f"{name:>22}" for name in names))
    for title, counts, areas in rows:
        values = [f"{count:,} {area:12,.1f}" for count, area in zip(counts, areas)] if areas else \
            [f"{count:,}" + " " * 13 for count in counts]
        print(f"{title:{width}} " + " ".join(f"{value:>22}" for value in values).rstrip())
    for layout, _, unclassified, _ in stages:
        for pattern, group in name_groups(unclassified):
            print(f"  unclassified in {layout['stage']}: {len(group):,} named {pattern}, such as {group[0]}")
    print(f"table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
