#!/usr/bin/env python3
"""Mutant verdicts of the sign-off's runs on the two forms of the SRAM gates, by form and draw."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Names that only release 1.4's gates and enables have
NEW_LOGIC = re.compile(r"sram_512x32\.sv|u_clock_gate|config_load|config_copy|datapath_load|u_config_gate|u_copy_gate"
                       r"|u_datapath_gate|clk_config|clk_copy|clk_datapath|macro_clk")
VERDICTS = ("caught", "survived", "set aside", "equivalent")


def read(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["number", "draw", "verdict", "run", "change"]:
            raise SystemExit(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            if row["draw"] not in ("all", "control") or row["verdict"] not in VERDICTS:
                raise SystemExit(f"{path}: cannot read row {row}")
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no mutants")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="FORM:SEED=CSV")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    header = ["form", "draw", "all: caught", "survived", "set aside", "equivalent", "control: caught", "survived",
              "set aside", "equivalent", "on the new gates"]
    lines = []
    notes = []
    for entry in args.run:
        match = re.fullmatch(r"([^:=]+):([^=]+)=(.+)", entry)
        if not match:
            raise SystemExit(f"--run {entry}: expected FORM:SEED=CSV")
        form, seed, path = match.groups()
        rows = read(path)
        counts = {(draw, verdict): sum(1 for row in rows if row["draw"] == draw and row["verdict"] == verdict)
                  for draw in ("all", "control") for verdict in VERDICTS}
        new = [row for row in rows if NEW_LOGIC.search(row["change"])]
        lines.append([form, seed] + [str(counts[("all", verdict)]) for verdict in VERDICTS]
                     + [str(counts[("control", verdict)]) for verdict in VERDICTS]
                     + [", ".join(f"{row['number']} {row['verdict']}" for row in new) or "none"])
        for row in rows:
            if row["verdict"] != "caught":
                change = re.sub(r"^.*?/rtl/", "", row["change"])
                notes.append(f"- {form}, draw {seed}, {row['draw']} {row['number']} {row['verdict']}: {change}")

    widths = [max(len(line[i]) for line in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text += [rule, "", "Mutants not caught:", ""] + notes
    Path(args.table).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
