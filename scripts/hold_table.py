#!/usr/bin/env python3
"""Hold slack and hold-fix cells by path class at ss, tt and ff, as a table for the run records."""
import argparse
import sys

CORNERS = ("ss", "tt", "ff")
CLASSES = {"intra": "intra-domain", "core_dfe": "core-DFE", "sram": "SRAM", "scan": "scan",
           "other": "ports and other"}
REQUIRED = ("intra", "core_dfe", "sram", "scan")
# Hold-fix cells must stay under this share of the standard-cell area (percent).
FIX_LIMIT = 8.0


def read_figures(path):
    figures = {"worst": {}, "fix": {name: [0, 0.0] for name in CLASSES}, "fix_area": 0.0}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 4:
                figures["corner"], figures["def"], figures["spef"] = fields[1:]
            elif fields[0] == "worst" and len(fields) == 6 and fields[1] in CLASSES:
                figures["worst"][fields[1]] = (float(fields[2]), fields[3], fields[4], fields[5])
            elif fields[0] == "fix" and len(fields) == 7 and fields[1] in CLASSES:
                figures["fix"][fields[1]][0] += 1
                figures["fix"][fields[1]][1] += float(fields[4])
                figures["fix_area"] += float(fields[4])
            elif fields[0] == "area" and len(fields) == 2:
                figures["area"] = float(fields[1])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
    missing = [name for name in REQUIRED if name not in figures["worst"]]
    if "corner" not in figures or "area" not in figures or missing:
        sys.exit(f"FAIL: {path} is incomplete (corner or area line, or paths of {missing} missing)")
    return figures


def per_corner(values, form):
    texts = [form(value) for value in values]
    return texts[0] if len(set(texts)) == 1 else " / ".join(texts)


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
    for name, title in CLASSES.items():
        slacks = []
        for corner in CORNERS:
            worst = runs[corner]["worst"].get(name)
            slacks.append("-" if worst is None else f"{worst[0]:.3f}")
            if worst is not None and worst[0] < 0:
                misses.append(f"{title} hold slack {worst[0]:.3f} ns at {corner} ({worst[1]}: {worst[2]} to {worst[3]})")
        cells = per_corner([runs[corner]["fix"][name][0] for corner in CORNERS], lambda value: f"{value:,}")
        area = per_corner([runs[corner]["fix"][name][1] for corner in CORNERS], lambda value: f"{value:,.1f}")
        rows.append([title, *slacks, cells, area])

    shares = []
    for corner in CORNERS:
        fix_area = runs[corner]["fix_area"]
        shares.append((fix_area, runs[corner]["area"], 100.0 * fix_area / runs[corner]["area"]))
        if shares[-1][2] >= FIX_LIMIT:
            misses.append(f"hold-fix cells take {shares[-1][2]:.2f}% of standard-cell area at {corner}")
    count = per_corner([sum(cells for cells, _ in runs[corner]["fix"].values()) for corner in CORNERS],
                       lambda value: f"{value:,}")
    rows.append(["all", "", "", "", count, per_corner([share[0] for share in shares], lambda value: f"{value:,.1f}")])

    header = ["path class", "ss (ns)", "tt (ns)", "ff (ns)", "hold-fix cells", "area (um2)"]
    share = per_corner([share[2] for share in shares], lambda value: f"{value:.2f}%")
    lines = [f"Worst hold slack by path class in func and shift mode, and the hold repair's cells by the",
             f"class of their path. The hold-fix cells take {share} of {shares[0][1]:,.0f} um2 of standard cells",
             f"(limit {FIX_LIMIT:.0f}%). Layout {runs['ss']['def']}.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"hold by path class, {runs['ss']['def']} with {', '.join(runs[corner]['spef'] for corner in CORNERS)}")
    print(f"{header[0]:16} {'ss':>7} {'tt':>7} {'ff':>7} {'cells':>7} {'area um2':>10}")
    for row in rows:
        print(f"{row[0]:16} {row[1]:>7} {row[2]:>7} {row[3]:>7} {row[4]:>7} {row[5]:>10}")
    print(f"hold-fix share of standard-cell area {share}; table in {args.table}")
    for name, title in CLASSES.items():
        found = [(runs[corner]["worst"][name], corner) for corner in CORNERS if name in runs[corner]["worst"]]
        if found:
            (slack, mode, start, end), corner = min(found)
            print(f"  worst {title}: {slack:.3f} ns at {corner} in {mode}, {start} to {end}")
    if misses:
        print(f"FAIL: {len(misses)} hold limits missed")
        for miss in misses:
            print(f"  {miss}")
        return 1
    print("PASS: no negative hold slack in any class at ss, tt and ff, and hold-fix cells within the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
