#!/usr/bin/env python3
"""Clock tree figures of the three corners against the budgets of the specification."""
import statistics
import sys

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk_core", "clk_dfe", "clk_fb", "clk_host")
SKEW_LIMIT = 0.6
INSERTION_LIMITS = {"clk_core": 3.5, "clk_dfe": 3.5, "clk_fb": 3.0}
CROSSING_MATCH = 0.4


def read_figures(path, srams):
    figures = {"trees": {}, "sram": [], "crossings": []}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 4:
                figures["corner"], figures["def"], figures["spef"] = fields[1:]
            elif fields[0] == "tree" and len(fields) == 8:
                count, low, mean, high = int(fields[2]), *map(float, fields[3:6])
                figures["trees"][fields[1]] = {"count": count, "min": low, "mean": mean, "max": high,
                                               "earliest": fields[6], "latest": fields[7]}
            elif fields[0] == "sram" and len(fields) == 4:
                figures["sram"].append((float(fields[2]), fields[3]))
            elif fields[0] == "crossing" and len(fields) == 7:
                figures["crossings"].append((fields[1], fields[2], float(fields[3]), float(fields[4]),
                                             fields[5], fields[6]))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
    missing = [clock for clock in CLOCKS if clock not in figures["trees"]]
    if "corner" not in figures or missing or len(figures["sram"]) != srams or not figures["crossings"]:
        sys.exit(f"FAIL: {path} is incomplete (corner line {'found' if 'corner' in figures else 'missing'}, "
                 f"trees missing: {missing or 'none'}, {len(figures['sram'])} SRAM pins of {srams}, "
                 f"{len(figures['crossings'])} crossing paths)")
    return figures


def main():
    runs = {}
    paths = sys.argv[1:]
    srams = 8
    if paths[:1] == ["--srams"]:
        srams, paths = int(paths[1]), paths[2:]
    for path in paths:
        figures = read_figures(path, srams)
        runs[figures["corner"]] = figures
    if sorted(runs) != sorted(CORNERS):
        sys.exit(f"FAIL: figures of corners {sorted(runs)}, not {', '.join(CORNERS)}")

    misses = []
    print(f"clock trees of {runs['ss']['def']} with {', '.join(runs[corner]['spef'] for corner in CORNERS)}")
    print("latency at the flops in ns, without OCV derates and the clk_dfe source offset")
    print(f"{'corner':6} {'clock':8} {'flops':>5} {'min':>6} {'mean':>6} {'max':>6} {'skew':>6}")
    for corner in CORNERS:
        trees = runs[corner]["trees"]
        for clock in CLOCKS:
            tree = trees[clock]
            skew = tree["max"] - tree["min"]
            print(f"{corner:6} {clock:8} {tree['count']:5d} {tree['min']:6.3f} {tree['mean']:6.3f} "
                  f"{tree['max']:6.3f} {skew:6.3f}")
            if skew > SKEW_LIMIT:
                misses.append(f"{corner} {clock} skew {skew:.3f} > {SKEW_LIMIT} "
                              f"({tree['earliest']} to {tree['latest']})")
            if clock in INSERTION_LIMITS and tree["max"] > INSERTION_LIMITS[clock]:
                misses.append(f"{corner} {clock} insertion {tree['max']:.3f} > {INSERTION_LIMITS[clock]} "
                              f"({tree['latest']})")

    print(f"{'corner':6} {'SRAM clk0 on clk_core':>27} {'min':>6} {'mean':>6} {'max':>6}")
    for corner in CORNERS:
        pins = runs[corner]["sram"]
        values = [value for value, _ in pins]
        print(f"{corner:6} {len(pins):27d} {min(values):6.3f} {statistics.mean(values):6.3f} {max(values):6.3f}")
        worst = max(pins)
        if worst[0] > INSERTION_LIMITS["clk_core"]:
            misses.append(f"{corner} SRAM insertion {worst[0]:.3f} > {INSERTION_LIMITS['clk_core']} ({worst[1]})")

    print(f"{'corner':6} {'crossing paths':>14} {'core mean':>9} {'DFE mean':>8} {'worst launch-capture':>20}")
    for corner in CORNERS:
        crossings = runs[corner]["crossings"]
        core = {}
        dfe = {}
        for start, _, launch, capture, launcher, capturer in crossings:
            (core if start == "clk_core" else dfe)[launcher] = launch
            (dfe if start == "clk_core" else core)[capturer] = capture
        worst = max(crossings, key=lambda path: abs(path[2] - path[3]))
        difference = worst[2] - worst[3]
        print(f"{corner:6} {len(crossings):14d} {statistics.mean(core.values()):9.3f} "
              f"{statistics.mean(dfe.values()):8.3f} {difference:+20.3f}")
        if abs(difference) > CROSSING_MATCH:
            misses.append(f"{corner} crossing match {abs(difference):.3f} > {CROSSING_MATCH} "
                          f"({worst[4]} {worst[2]:.3f} to {worst[5]} {worst[3]:.3f})")

    if misses:
        print(f"FAIL: {len(misses)} clock tree limits missed")
        for miss in misses:
            print(f"  {miss}")
        return 1
    print("PASS: every clock tree within its limits at ss, tt and ff")
    return 0


if __name__ == "__main__":
    sys.exit(main())
