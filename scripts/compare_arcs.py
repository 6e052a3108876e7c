#!/usr/bin/env python3
"""Compares the port arcs and clock trees of the timing views with the routed layout, corner by corner."""
import argparse
import re
import sys

ARCS = ("setup", "hold", "output_max", "output_min")
CLOCKS = ("clk_core", "clk_dfe", "clk_fb", "clk_host")

# Rows of the summary: arc, ports, the one shown (largest or smallest at the first corner), label
SUMMARY = [
    ("setup", "dfe_", max, "DFE input, setup"),
    ("hold", "dfe_", max, "DFE input, hold"),
    ("output_max", "dfe_", max, "DFE output, clock to output (late)"),
    ("output_min", "dfe_", min, "DFE output, clock to output (early)"),
    ("output_max", "host_ack", max, "host_ack, clock to output (late)"),
    ("output_min", "host_ack", min, "host_ack, clock to output (early)"),
]
INSERTION_ROWS = [("clk_core", "clk_core"), ("clk_core_sram", "clk_core at the SRAMs"),
                  ("clk_dfe", "clk_dfe"), ("clk_fb", "clk_fb"), ("clk_host", "clk_host")]


class CheckError(Exception):
    pass


def read_figures(path, kind):
    arcs, insertion, source = {}, {}, None
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] in ARCS and len(words) == 3:
            arcs[(words[0], words[1])] = float(words[2])
        elif words[0] == "insertion" and len(words) == 6:
            insertion[words[1]] = (int(words[2]), *map(float, words[3:]))
        elif words[0] in ("corner", "view"):
            source = words[1:]
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not arcs or source is None:
        raise CheckError(f"{path}: no {kind} figures")
    return arcs, insertion, source


# Clock tree paths of the view: the latest rising arrival at the tree's sinks, at no input slew
def groups(text, name):
    """Bodies of every Liberty group 'name(...) { ... }' in the text."""
    for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if brace is None:
                raise CheckError(f"unclosed group {name}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():at - 1]


def view_trees(path):
    pins = dict(groups(open(path).read(), "pin"))
    trees = {}
    for clock in CLOCKS:
        if clock not in pins:
            raise CheckError(f"{path}: no pin {clock}")
        latest = []
        for _, timing in groups(pins[clock], "timing"):
            if re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;", timing):
                latest += [float(values.split(",")[0])
                           for values in re.findall(r'cell_rise\s*\(\w*\)\s*\{\s*values\s*\(\s*"([^"]*)"', timing)]
        if not latest:
            raise CheckError(f"{path}: {clock} has no max_clock_tree_path")
        trees[clock] = max(latest)
    return trees


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--figures", required=True, help="folder with layout_CORNER.txt and model_CORNER.txt")
    parser.add_argument("--views", required=True, help="folder with clpc_CORNER.lib")
    parser.add_argument("--tolerance-ps", type=float, default=25.0)
    parser.add_argument("--source", default="the present layout", help="run or commit the figures come from")
    parser.add_argument("--table", required=True, help="reStructuredText tables for the integration notes")
    parser.add_argument("--all", required=True, help="every compared figure, tab separated")
    args = parser.parse_args()

    tolerance = args.tolerance_ps / 1000
    layout, model, trees, insertion = {}, {}, {}, {}
    failures = []
    try:
        for corner in args.corners:
            layout[corner], insertion[corner], source = read_figures(f"{args.figures}/layout_{corner}.txt", "layout")
            if source[0] != corner:
                raise CheckError(f"layout_{corner}.txt was timed at {source[0]}")
            model[corner], _, _ = read_figures(f"{args.figures}/model_{corner}.txt", "view")
            trees[corner] = view_trees(f"{args.views}/clpc_{corner}.lib")
            missing = set(layout[corner]) ^ set(model[corner])
            if missing:
                raise CheckError(f"{corner}: arcs in one side only: {sorted(missing)[:5]}")
            for clock in CLOCKS + ("clk_core_sram",):
                if clock not in insertion[corner]:
                    raise CheckError(f"layout_{corner}.txt has no insertion of {clock}")
    except (CheckError, OSError, ValueError) as error:
        print(f"arc comparison failed: {error}")
        return 1

    rows = []
    worst = {}
    for corner in args.corners:
        worst[corner] = 0.0
        for key in sorted(layout[corner]):
            difference = model[corner][key] - layout[corner][key]
            rows.append((corner, key[0], key[1], model[corner][key], layout[corner][key], difference))
        for clock in CLOCKS:
            difference = trees[corner][clock] - insertion[corner][clock][3]
            rows.append((corner, "insertion_max", clock, trees[corner][clock], insertion[corner][clock][3], difference))
    for corner, arc, port, view, timed, difference in rows:
        worst[corner] = max(worst[corner], abs(difference))
        if abs(difference) > tolerance:
            failures.append(f"{corner} {arc} {port}: view {view:.4f} ns, layout {timed:.4f} ns, "
                            f"{difference * 1000:+.1f} ps")

    with open(args.all, "w") as out:
        out.write("corner\tarc\tport\tview_ns\tlayout_ns\tdifference_ps\n")
        for corner, arc, port, view, timed, difference in rows:
            out.write(f"{corner}\t{arc}\t{port}\t{view:.4f}\t{timed:.4f}\t{difference * 1000:+.1f}\n")

    # Tables for the integration notes
    first = args.corners[0]
    summary = []
    for arc, prefix, pick, label in SUMMARY:
        ports = [port for (kind, port) in layout[first] if kind == arc and port.startswith(prefix)]
        if not ports:
            print(f"arc comparison failed: no {arc} of {prefix}* ports")
            return 1
        port = pick(ports, key=lambda name: layout[first][(arc, name)])
        summary.append([label, f"``{port}``"] + [
            f"{model[corner][(arc, port)]:.3f} / {layout[corner][(arc, port)]:.3f}" for corner in args.corners])
    compared = sum(1 for row in rows if row[0] == first)
    summary.append(["largest difference, every arc and tree (ps)", ""]
                   + [f"{worst[corner] * 1000:.1f}" for corner in args.corners])
    clocks = []
    for name, label in INSERTION_ROWS:
        count = insertion[first][name][0]
        clocks.append([label, f"{count:,}"] + [
            "{1:.3f} / {2:.3f} / {3:.3f}".format(*insertion[corner][name]) for corner in args.corners])
    with open(args.table, "w") as out:
        out.write(f"Port arcs, view / layout (ns), from {args.source}:\n\n")
        out.write(list_table(["arc", "port"] + args.corners, summary))
        out.write(f"\nInsertion delay, min / mean / max (ns), from {args.source}:\n\n")
        out.write(list_table(["clock port", "sinks"] + args.corners, clocks))

    for corner in args.corners:
        print(f"{corner}: {compared} figures, largest difference {worst[corner] * 1000:.1f} ps")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"arc comparison failed: {len(failures)} figures beyond {args.tolerance_ps:g} ps")
        return 1
    print(f"arc comparison passed: every figure within {args.tolerance_ps:g} ps; table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
