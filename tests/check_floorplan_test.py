#!/usr/bin/env python3
"""The floorplan check must pass the placed DEF and fail each broken copy of it, for the right reason."""
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan  # noqa: E402

CHECK = ["python3", "scripts/check_floorplan.py", "--settings", "flow/settings.tcl", "--def"]
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;\n", re.M)
SETTINGS = check_floorplan.read_settings("flow/settings.tcl")
SRAM = SETTINGS["sram_master"]


def settings_value(name):
    return float(SETTINGS[name])


def scale_of(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def srams_of(text):
    found = re.findall(rf"- (\S+) {SRAM} \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text)
    return [(name, int(x), int(y), orient) for name, x, y, orient in found]


def move_sram(text, name, x, y, orient):
    return re.sub(rf"(- {re.escape(name)} {SRAM} \+ FIXED \( )-?\d+ -?\d+ \) \S+", rf"\g<1>{x} {y} ) {orient}", text)


def cut_rows(text, cuts=()):
    # Rows laid again as the floorplan lays them: the full core width, cut short at the ADC band,
    # then around every SRAM and each extra cut with the halo, no piece under 14 um
    scale = scale_of(text)
    halo_x, halo_y = (round(float(value) * scale) for value in SETTINGS["sram_row_halo"].split())
    height = round(settings_value("row_height") * scale)
    step = round(settings_value("site_width") * scale)
    x0 = round(settings_value("die_margin_x") * scale)
    y0 = round(settings_value("die_margin_y") * scale)
    x1 = x0 + round(settings_value("core_width") * scale)
    band_x = x1 - round((settings_value("notch_width") + settings_value("notch_band")) * scale)
    band_y = y0 + round((settings_value("core_height") - settings_value("notch_height") - settings_value("notch_band")) * scale)
    width, box_height = (round(value * scale) for value in check_floorplan.read_lefs([SETTINGS["sram_lef"]])[0][SRAM])
    boxes = [(x, y, x + width, y + box_height) for _, x, y, _ in srams_of(text)] + list(cuts)
    site = ROW.search(text).group(2)

    lines = []
    for k in range(round(settings_value("core_height") / settings_value("row_height"))):
        y = y0 + k * height
        end = x1 if y + height <= band_y else x0 + (band_x - x0) // step * step
        pieces = [(x0, end)]
        for cut_x0, cut_y0, cut_x1, cut_y1 in boxes:
            if not (y < cut_y1 + halo_y and cut_y0 - halo_y < y + height):
                continue
            left = x0 + (cut_x0 - halo_x - x0) // step * step
            right = x0 - (-(cut_x1 + halo_x - x0) // step) * step
            pieces = [piece for start, stop in pieces for piece in ((start, min(stop, left)), (max(start, right), stop))
                      if piece[0] < piece[1]]
        orient = "N" if k % 2 == 0 else "FS"
        lines += [f"ROW ROW_{k}_{j} {site} {start} {y} {orient} DO {(stop - start) // step} BY 1 STEP {step} 0 ;\n"
                  for j, (start, stop) in enumerate(pieces) if stop - start >= 14 * scale]
    first = ROW.search(text).start()
    return text[:first] + "".join(lines) + ROW.sub("", text[first:])


def move_cell_into_band(text):
    # The first standard cell moves to the middle of the band along the notch's west edge.
    scale = scale_of(text)
    x1 = settings_value("die_margin_x") + settings_value("core_width")
    y1 = settings_value("die_margin_y") + settings_value("core_height")
    notch_x = x1 - settings_value("notch_width")
    x = round((notch_x - settings_value("notch_band") / 2) * scale)
    y = round((y1 - settings_value("notch_height") / 2) * scale)
    pattern = re.compile(r"(- \S+ sky130_fd_sc_hd__(?!tap)\S+ .*?\+ PLACED \()\s*-?\d+\s+-?\d+(\s*\))")
    return pattern.sub(lambda m: f"{m.group(1)} {x} {y}{m.group(2)}", text, count=1)


def flip_upper_sram(text):
    # An upper SRAM turned to MX faces its data pins away from the spine.
    name = max(srams_of(text), key=lambda sram: sram[2])[0]
    return re.sub(rf"(- {re.escape(name)} {SRAM} \+ FIXED \( -?\d+ -?\d+ \) )N", r"\1FS", text)


def move_pin_east(text):
    # A DFE pin moves from the west edge to the east edge of the die.
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    right = max(int(x) for x, _ in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die))
    return re.sub(r"(- dfe_gain\[0\] .*?\+ PLACED \()\s*-?\d+(\s+-?\d+\s*\))", rf"\g<1> {right - 400}\2", text, count=1, flags=re.S)


def side_by_side_in_west_arm(text):
    # The two northernmost SRAMs stand side by side across the west arm, 11 um apart and
    # 11 um from the core's west edge, with the rows cut around them.
    scale = scale_of(text)
    lef = check_floorplan.read_lefs([SETTINGS["sram_lef"]])[0][SRAM]
    width, height = (round(value * scale) for value in lef)
    site = round(settings_value("site_width") * scale)
    row = round(settings_value("row_height") * scale)
    x0 = round(settings_value("die_margin_x") * scale)
    y0 = round(settings_value("die_margin_y") * scale)
    notch_y = y0 + round((settings_value("core_height") - settings_value("notch_height")) * scale)
    y = notch_y + round(settings_value("notch_band") * scale) + 40 * row
    channel = math.ceil(11 * scale / site) * site
    boxes = []
    pair = sorted(srams_of(text), key=lambda sram: (-sram[2], sram[0]))[:2]
    for k, (name, _, _, _) in enumerate(pair):
        x = x0 + channel + k * (width + channel)
        text = move_sram(text, name, x, y, "N")
        boxes.append((x, y, x + width, y + height))
    return cut_rows(text, boxes)


def rows_gone_south_of_sram(text):
    # The rows of the tie channel south of the first SRAM of the lower row are left out, as a
    # blockage or a wider cut would leave them.
    scale = scale_of(text)
    width = round(check_floorplan.read_lefs([SETTINGS["sram_lef"]])[0][SRAM][0] * scale)
    name, x, y, _ = min(srams_of(text), key=lambda sram: (sram[2], sram[0]))
    channel = round(settings_value("sram_tie_channel") * scale)
    return cut_rows(text, [(x, y - channel, x + width, y)])


def scan_pin_inside(text):
    # scan_in[0] moves 5 um up from the south edge, into the die.
    return re.sub(r"(- scan_in\[0\] [^;]*?\+ (?:PLACED|FIXED) \(\s*-?\d+\s+)(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 5 * scale_of(text)}",
                  text, count=1, flags=re.S)


def adc_pin_far_from_corner(text):
    # fb_valid moves 300 um east along the notch's south edge.
    return re.sub(r"(- fb_valid [^;]*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 300 * scale_of(text)}",
                  text, count=1, flags=re.S)


def logic_left_out(text):
    # Standard cells are left out, first to last, until the utilization is 3 points under its window.
    sizes = check_floorplan.read_lefs([SETTINGS["cell_lef"], SETTINGS["sram_lef"]])[0]
    l_area = settings_value("core_width") * settings_value("core_height") - \
        settings_value("notch_width") * settings_value("notch_height")
    low = float(SETTINGS["utilization_window"].split()[0])
    components = check_floorplan.read_def_text(text)[1]
    used = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components if not master.startswith("sky130_fd_sc_hd__fill"))
    excess = used - (low - 3) / 100 * l_area
    dropped = set()
    for name, master, *_ in components:
        if excess <= 0:
            break
        if master.startswith("sky130_fd_sc_hd__") and not master.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill")):
            dropped.add(name)
            excess -= sizes[master][0] * sizes[master][1]

    def keep(match):
        items = [item for item in re.split(r"(?<=;)\n", match.group(2)) if item.strip()]
        items = [item for item in items if item.split()[1] not in dropped]
        return f"COMPONENTS {len(items)} ;\n" + "\n".join(items) + "\n"

    return re.sub(r"^COMPONENTS (\d+) ;\n(.*?)(?=^END COMPONENTS)", keep, text, count=1, flags=re.M | re.S)


# Each break and the failures that it must cause
BREAKS = {
    "cell_in_band": (move_cell_into_band, r"lies in the ADC band"),
    "upper_sram_mirrored": (flip_upper_sram, r"data edge \(\w+\) faces"),
    "dfe_pin_east": (move_pin_east, r"pin dfe_gain\[0\] .* not on the west edge"),
    "west_arm_side_by_side": (side_by_side_in_west_arm, r"face each other across 11\.\d\d um", r"west edge: 0\.00 um of rows beside its pins"),
    "sram_edge_without_rows": (rows_gone_south_of_sram, r"south edge: 0\.00 um of rows beside its pins"),
    "scan_pin_off_edge": (scan_pin_inside, r"pin scan_in\[0\] .* not on the south edge"),
    "adc_pin_far_from_corner": (adc_pin_far_from_corner, r"pin fb_valid .* not on the notch edges"),
    "utilization_under_window": (logic_left_out, r"utilization .* outside"),
}


def main():
    placed, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    failures = 0
    total = 0

    def run(name, path, extra=(), patterns=()):
        nonlocal failures, total
        total += 1
        result = subprocess.run(CHECK + [path, *extra], capture_output=True, text=True)
        reasons = [line for line in result.stdout.splitlines() if line.startswith("FAIL:")]
        missing = [pattern for pattern in patterns if not any(re.search(pattern, reason) for reason in reasons)]
        if not patterns:
            if result.returncode != 0:
                print(f"FAIL: the check rejects {path}")
                print("\n".join(reasons[:5]))
                failures += 1
            else:
                print(f"ok: {path} passes")
        elif result.returncode == 0:
            print(f"FAIL: the check passes {name}")
            failures += 1
        elif missing:
            print(f"FAIL: {name} fails without /{missing[0]}/: {(reasons or ['no reason'])[0]}")
            failures += 1
        else:
            shown = [next(reason for reason in reasons if re.search(pattern, reason)) for pattern in patterns]
            print(f"ok: {name} fails ({'; '.join(shown)}; {len(reasons)} in all)")

    run("placed", placed)
    text = open(placed).read()
    for name, (damage, *patterns) in BREAKS.items():
        broken = damage(text)
        if broken == text:
            print(f"FAIL: {name} changed nothing")
            failures += 1
            total += 1
            continue
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as out:
            out.write(broken)
        run(name, path, patterns=patterns)

    # A die limit just under the placed die's box
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    scale = scale_of(text)
    area = (max(x for x, _ in points) - min(x for x, _ in points)) * (max(y for _, y in points) - min(y for _, y in points)) / scale ** 2
    limits = os.path.join(folder, "tight.limits.toml")
    with open(limits, "w") as out:
        out.write(f'[[goal]]\nfigure = "die_area_um2"\nmax = {math.floor(area) - 1}\n')
    run("die_over_limit", placed, ["--limits", limits], patterns=[r"die box .* over the limit"])

    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
