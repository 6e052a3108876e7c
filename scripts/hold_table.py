#!/usr/bin/env python3
"""Hold slack and hold-fix cells by mode and path class at ss, tt and ff, as a table for the run records."""
import argparse
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture")
CLASSES = {"intra": "intra-domain", "core_dfe": "core-DFE", "sram": "SRAM", "scan": "scan",
           "other": "ports and other"}
# A hold-fix cell with no hold path through it in a mode
NO_PATH = "none"
# Hold-fix cells must stay under this share of the standard-cell area (percent).
FIX_LIMIT = 8.0


def read_figures(path):
    figures = {"modes": [], "worst": {}, "fix": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 4:
                figures["corner"], figures["def"], figures["spef"] = fields[1:]
            elif (fields[0] == "mode" and len(fields) == 2 and fields[1] in MODES
                  and fields[1] not in figures["modes"]):
                figures["modes"].append(fields[1])
            elif fields[0] == "worst" and len(fields) == 6 and fields[1] in MODES and fields[2] in CLASSES:
                if (fields[1], fields[2]) in figures["worst"]:
                    raise ValueError
                figures["worst"][fields[1], fields[2]] = (float(fields[3]), fields[4], fields[5])
            elif fields[0] == "none" and len(fields) == 3 and fields[1] in MODES and fields[2] in CLASSES:
                if (fields[1], fields[2]) in figures["worst"]:
                    raise ValueError
                figures["worst"][fields[1], fields[2]] = None
            elif fields[0] == "fixrule" and len(fields) == 2:
                figures["rule"] = fields[1]
            elif (fields[0] == "fix" and len(fields) == 8 and fields[1] in MODES
                  and (fields[2] in CLASSES or fields[2] == NO_PATH)):
                figures["fix"].setdefault(fields[1], {})[fields[3]] = (fields[2], float(fields[5]))
            elif fields[0] == "area" and len(fields) == 2:
                figures["area"] = float(fields[1])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")

    problems = [f"no {key} line" for key in ("corner", "rule", "area") if key not in figures]
    absent = [mode for mode in MODES if mode not in figures["modes"]]
    if absent:
        problems.append(f"modes {', '.join(absent)} not loaded")
    missing = [f"{mode} {name}" for mode in MODES for name in CLASSES
               if mode not in absent and (mode, name) not in figures["worst"]]
    if missing:
        problems.append(f"classes {', '.join(missing)} missing")
    if problems:
        sys.exit(f"FAIL: {path} is incomplete ({'; '.join(problems)})")
    cells = [set(figures["fix"].get(mode, {})) for mode in MODES]
    if any(names != cells[0] for names in cells):
        sys.exit(f"FAIL: {path} gives the hold-fix cells of each mode differently "
                 f"({', '.join(f'{mode} {len(names)}' for mode, names in zip(MODES, cells))})")
    for mode in MODES:
        if all(figures["worst"][mode, name] is None for name in CLASSES):
            sys.exit(f"FAIL: {path} has no hold path in {mode} mode")
    figures["fix_count"] = len(cells[0])
    figures["fix_area"] = sum(area for _, area in figures["fix"].get(MODES[0], {}).values())
    return figures


def per_corner(values, form):
    texts = [form(value) for value in values]
    return texts[0] if len(set(texts)) == 1 else " / ".join(texts)


def fix_totals(run, mode, name):
    cells = [area for kind, area in run["fix"].get(mode, {}).values() if kind == name]
    return len(cells), sum(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    runs = {}
    for path in args.figures:
        figures = read_figures(path)
        runs[figures["corner"]] = figures
    if sorted(runs) != sorted(CORNERS):
        sys.exit(f"FAIL: figures of corners {sorted(runs)}, not {', '.join(CORNERS)}")

    misses = []
    rows = []
    for mode in MODES:
        names = list(CLASSES)
        if any(fix_totals(runs[corner], mode, NO_PATH)[0] for corner in CORNERS):
            names.append(NO_PATH)
        for number, name in enumerate(names):
            slacks = []
            for corner in CORNERS:
                worst = runs[corner]["worst"].get((mode, name))
                if name == NO_PATH:
                    slacks.append("")
                elif worst is None:
                    slacks.append("no paths")
                else:
                    slacks.append(f"{worst[0]:.3f}")
                    if worst[0] < 0:
                        misses.append(f"{CLASSES[name]} hold slack {worst[0]:.3f} ns at {corner} in {mode} "
                                      f"({worst[1]} to {worst[2]})")
            totals = [fix_totals(runs[corner], mode, name) for corner in CORNERS]
            cells = per_corner([count for count, _ in totals], lambda value: f"{value:,}")
            area = per_corner([area for _, area in totals], lambda value: f"{value:,.1f}")
            title = CLASSES.get(name, "no hold path through the cell")
            rows.append([mode if number == 0 else "", title, *slacks, cells, area])

    shares = []
    for corner in CORNERS:
        run = runs[corner]
        shares.append(100.0 * run["fix_area"] / run["area"])
        if shares[-1] >= FIX_LIMIT:
            misses.append(f"hold-fix cells take {shares[-1]:.2f}% of standard-cell area at {corner}")
    count = per_corner([runs[corner]["fix_count"] for corner in CORNERS], lambda value: f"{value:,}")
    fix_area = per_corner([runs[corner]["fix_area"] for corner in CORNERS], lambda value: f"{value:,.1f}")
    cell_area = per_corner([runs[corner]["area"] for corner in CORNERS], lambda value: f"{value:,.0f}")
    share = per_corner(shares, lambda value: f"{value:.2f}%")
    rule = per_corner([runs[corner]["rule"] for corner in CORNERS], str)
    rows.append(["all", "", "", "", "", count, fix_area])

    header = ["mode", "path class", "ss (ns)", "tt (ns)", "ff (ns)", "hold-fix cells", "area (um2)"]
    lines = [f".. Generated by scripts/hold_table.py from {', '.join(args.figures)}; "
             "edit the script, not this file.", "",
             f"Worst hold slack by mode and path class on {runs['ss']['def']}, with the SPEF of each corner "
             f"({', '.join(runs[corner]['spef'] for corner in CORNERS)}). A class that has no hold path in a "
             "mode is written as such.", "",
             f"A hold-fix cell is an instance whose name matches ``{rule}``, the name that the hold repair "
             "(repair_timing -hold) gives its cells at the clock tree stage and after global route. No other "
             "step of the flow gives that name, and a later resize keeps it. In each mode a cell counts under "
             "the class of the worst hold path through it, at each corner. The hold-fix cells take "
             f"{count} cells and {fix_area} um2, {share} of {cell_area} um2 of standard cells "
             f"(limit {FIX_LIMIT:.0f}%).", "",
             ".. list-table:: Hold slack and hold-fix cells", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"hold by mode and path class, {runs['ss']['def']} with "
          f"{', '.join(runs[corner]['spef'] for corner in CORNERS)}")
    print(f"{'mode':8} {header[1]:30} {'ss':>8} {'tt':>8} {'ff':>8} {'cells':>7} {'area um2':>10}")
    for row in rows:
        print(f"{row[0]:8} {row[1]:30} {row[2]:>8} {row[3]:>8} {row[4]:>8} {row[5]:>7} {row[6]:>10}")
    print(f"hold-fix cells ({rule}): {count}, {fix_area} um2, {share} of standard-cell area; table in {args.table}")
    for mode in MODES:
        for name, title in CLASSES.items():
            found = [(runs[corner]["worst"][mode, name], corner) for corner in CORNERS
                     if runs[corner]["worst"][mode, name] is not None]
            if found:
                (slack, start, end), corner = min(found)
                print(f"  worst {mode} {title}: {slack:.3f} ns at {corner}, {start} to {end}")
    if misses:
        print(f"FAIL: {len(misses)} hold limits missed")
        for miss in misses:
            print(f"  {miss}")
        return 1
    print(f"PASS: no negative hold slack in any mode and class at {', '.join(CORNERS)}, "
          "and hold-fix cells within the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
