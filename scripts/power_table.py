#!/usr/bin/env python3
"""Power of one or more sign-off runs by the sign-off's figures, by class of cell and by unit."""
import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

CLASSES = ["SRAM macros", "SRAM stated power", "clock gates", "clock buffers", "flops and latches",
           "combinational cells", "physical cells"]

CLOCK_NAME = re.compile(r"^(clk_|clkbuf_|clock_port_|sram_clock_)|_gate_(leaf|middle|region|head)_\d+$")
FLOP_MASTER = re.compile(r"__(sdf|df|dl[xr]|sdl[xr])")
PHYSICAL_MASTER = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")


def classify(instance, master):
    if master.startswith("sky130_sram"):
        return "SRAM macros"
    if "dlclkp" in master:
        return "clock gates"
    if CLOCK_NAME.search(instance):
        return "clock buffers"
    if FLOP_MASTER.search(master):
        return "flops and latches"
    if PHYSICAL_MASTER.search(master):
        return "physical cells"
    return "combinational cells"


def unit_of(instance, cls):
    if cls in ("clock buffers",):
        return "clock trees"
    if cls in ("SRAM macros", "SRAM stated power"):
        return "u_mem"
    if "." in instance:
        return instance.split(".", 1)[0]
    if cls == "physical cells":
        return "physical cells"
    if re.match(r"^spare_", instance):
        return "spare cells"
    return "logic without a unit name"


def read_run(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or "power_mw" not in power.get("figures", {}):
        raise SystemExit(f"{folder}: no power figures in report.json")
    figures = {name: power["figures"][name]["value"] for name in FIGURES}
    classes = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    units = {}
    table = folder / "power" / "instances.tsv"
    with table.open() as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{table}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{table}:{number}: cannot read {line!r}")
            instance, master = fields[0], fields[1]
            try:
                total = float(fields[5]) * 1e3
            except ValueError:
                raise SystemExit(f"{table}:{number}: cannot read {line!r}")
            cls = classify(instance, master)
            classes[cls] += total
            counts[cls] += 1
            unit = unit_of(instance, cls)
            units[unit] = units.get(unit, 0.0) + total
    stated = figures["macro_power_mw"] - classes["SRAM macros"]
    classes["SRAM stated power"] = stated
    units["u_mem"] = units.get("u_mem", 0.0) + stated
    listed = sum(classes.values())
    if abs(listed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        raise SystemExit(f"{folder}: the instances add up to {listed:.3f} mW against power_mw {figures['power_mw']:.3f}")
    return figures, classes, counts, units


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--source", required=True, help="the runs, named in the table's caption")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    runs = []
    for entry in args.run:
        if "=" not in entry:
            raise SystemExit(f"--run {entry}: expected NAME=FOLDER")
        name, folder = entry.split("=", 1)
        runs.append((name, read_run(folder)))
    names = [name for name, _ in runs]
    delta = len(runs) == 2

    def columns(values):
        row = [f"{value:.3f}" for value in values]
        if delta:
            row.append(f"{values[1] - values[0]:+.3f}")
        return row

    header_tail = names + (["change"] if delta else [])
    out = [f"Power in the func workload at tt, in mW, from {args.source}.", ""]
    out.append(rst_table(["figure"] + header_tail,
                         [[name] + columns([run[0][name] for _, run in runs]) for name in FIGURES]))
    out += ["", rst_table(["class", *[f"cells {name}" for name in names]] + header_tail,
                          [[cls] + [str(run[2][cls]) if cls != "SRAM stated power" else "" for _, run in runs]
                           + columns([run[1][cls] for _, run in runs]) for cls in CLASSES])]
    all_units = sorted({unit for _, run in runs for unit in run[3]}, key=lambda unit: -max(run[3].get(unit, 0.0) for _, run in runs))
    out += ["", rst_table(["unit"] + header_tail,
                          [[unit] + columns([run[3].get(unit, 0.0) for _, run in runs]) for unit in all_units])]
    Path(args.table).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
