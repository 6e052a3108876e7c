#!/usr/bin/env python3
"""The floorplan check must pass the placed DEF and fail each broken copy of it."""
import os
import re
import subprocess
import sys

CHECK = ["python3", "scripts/check_floorplan.py", "--settings", "flow/settings.tcl", "--def"]


def settings_value(name):
    text = subprocess.run(["tclsh"], input=f"source flow/settings.tcl\nputs ${name}\n",
                          capture_output=True, text=True, check=True).stdout
    return float(text.strip())


def move_cell_into_band(text):
    # The first standard cell moves to the middle of the band along the notch's west edge.
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x1 = settings_value("die_margin_x") + settings_value("core_width")
    y1 = settings_value("die_margin_y") + settings_value("core_height")
    notch_x = x1 - settings_value("notch_width")
    x = round((notch_x - settings_value("notch_band") / 2) * scale)
    y = round((y1 - settings_value("notch_height") / 2) * scale)
    pattern = re.compile(r"(- \S+ sky130_fd_sc_hd__(?!tap)\S+ .*?\+ PLACED \()\s*-?\d+\s+-?\d+(\s*\))")
    return pattern.sub(lambda m: f"{m.group(1)} {x} {y}{m.group(2)}", text, count=1)


def flip_upper_sram(text):
    # An upper-row SRAM turned to MX faces its data pins away from the spine.
    rows = re.findall(r"- (\S+) sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text)
    name = max(rows, key=lambda row: int(row[2]))[0]
    return re.sub(rf"(- {re.escape(name)} sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( -?\d+ -?\d+ \) )N", r"\1FS", text)


def move_pin_east(text):
    # A DFE pin moves from the west edge to the east edge of the die.
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    right = max(int(x) for x, _ in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die))
    return re.sub(r"(- dfe_gain\[0\] .*?\+ PLACED \()\s*-?\d+(\s+-?\d+\s*\))", rf"\g<1> {right - 400}\2", text, count=1, flags=re.S)


BREAKS = {"cell_in_band": move_cell_into_band, "upper_sram_mirrored": flip_upper_sram, "dfe_pin_east": move_pin_east}


def main():
    placed, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    failures = 0
    if subprocess.run(CHECK + [placed], capture_output=True, text=True).returncode != 0:
        print(f"FAIL: the check rejects {placed}")
        failures += 1
    text = open(placed).read()
    for name, damage in BREAKS.items():
        broken = damage(text)
        if broken == text:
            print(f"FAIL: {name} changed nothing")
            failures += 1
            continue
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as out:
            out.write(broken)
        result = subprocess.run(CHECK + [path], capture_output=True, text=True)
        if result.returncode == 0:
            print(f"FAIL: the check passes {name}")
            failures += 1
        else:
            reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL:")][0]
            print(f"ok: {name} fails ({reason})")
    print(f"{len(BREAKS) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
