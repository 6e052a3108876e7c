#!/usr/bin/env python3
"""The density map must give known figures on a small placed DEF and fail on each broken copy of it."""
import os
import re
import subprocess
import sys

SCRIPT = "scripts/density_map.py"

LEF = """VERSION 5.7 ;
SITE unit
  CLASS CORE ;
  SIZE 1 BY 2 ;
END unit
MACRO cell_a
  CLASS CORE ;
  SIZE 10 BY 2 ;
END cell_a
MACRO tap
  CLASS CORE WELLTAP ;
  SIZE 1 BY 2 ;
END tap
MACRO filler
  CLASS CORE SPACER ;
  SIZE 1 BY 2 ;
END filler
MACRO small_ram
  CLASS BLOCK ;
  SIZE 50 BY 50 ;
END small_ram
END LIBRARY
"""


def good_def():
    # 100 um die with a 50 um RAM in the south-east quarter, so 50 um bins give three quarters with rows
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    lines += [f"ROW ROW_{k} unit 0 {k * 2000} {'FS' if k % 2 else 'N'} DO 50 BY 1 STEP 1000 0 ;" for k in range(25)]
    lines += [f"ROW ROW_{k} unit 0 {k * 2000} {'FS' if k % 2 else 'N'} DO 100 BY 1 STEP 1000 0 ;" for k in range(25, 50)]
    cells = ["- u_ram small_ram + FIXED ( 50000 0 ) N"]

    # South-west quarter: 25 cells and one turned cell, 520 um2 on 2,500
    cells += [f"- a_sw_{k} cell_a + PLACED ( {10000 * (k % 5)} {2000 * (k // 5)} ) N" for k in range(25)]
    cells.append("- a_turned cell_a + PLACED ( 10000 20000 ) E")

    # North-west quarter: 60 cells, half of one more and 5 taps, 1,210 um2 on 2,490
    cells += [f"- a_nw_{k} cell_a + PLACED ( {10000 * (k % 5)} {50000 + 2000 * (k // 5)} ) N" for k in range(60)]
    cells.append("- a_across cell_a + PLACED ( 45000 80000 ) N")
    cells += [f"- tap_{k} tap + FIXED ( 0 {90000 + 2000 * k} ) N" for k in range(5)]

    # North-east quarter: the other half and fill, which does not count
    cells += [f"- fill_{k} filler + PLACED ( {60000 + 1000 * k} 90000 ) N" for k in range(10)]
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += [f"    {cell} ;" for cell in cells]
    lines += ["END COMPONENTS",
              "PINS 2 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER met3 ( -100 -100 ) ( 100 100 )",
              "        + PLACED ( 0 25000 ) N ;",
              "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;",
              "END PINS",
              "BLOCKAGES 2 ;",
              "    - PLACEMENT RECT ( 60000 60000 ) ( 70000 70000 ) ;",
              "    - PLACEMENT + SOFT RECT ( 20000 60000 ) ( 30000 70000 ) ;",
              "END BLOCKAGES",
              "END DESIGN"]
    return "\n".join(lines) + "\n"


EXPECTED = ["2 x 2 bins, 3 with rows on more than a quarter",
            "cells: 87 logic, 5 taps, 10 fill and decap, 1 blocks, 0 unplaced",
            "logic area 1740 um2 on 7490 um2 of free row area (rows less taps): mean density 0.232",
            "max 0.486,"]

BROKEN = [
    ("no die area", lambda text: re.sub(r"^DIEAREA.*\n", "", text, flags=re.M), "no DIEAREA"),
    ("no components section", lambda text: re.sub(r"^COMPONENTS \d+ ;\n(.*\n)*?END COMPONENTS\n", "", text, flags=re.M),
     "no COMPONENTS section"),
    ("components without end", lambda text: text.replace("END COMPONENTS\n", ""), "COMPONENTS section has no END"),
    ("unknown master", lambda text: text.replace("- a_sw_3 cell_a", "- a_sw_3 cell_z"), "cell_z, which no LEF given defines"),
    ("bad coordinate", lambda text: text.replace("- a_sw_3 cell_a + PLACED ( 30000 0 )", "- a_sw_3 cell_a + PLACED ( 30000 O )"),
     "unparsed placement of component a_sw_3"),
    ("bad orientation", lambda text: text.replace("( 10000 20000 ) E", "( 10000 20000 ) Q"), "a_turned has orientation Q"),
    ("no rows", lambda text: re.sub(r"^ROW .*\n", "", text, flags=re.M), "no ROW"),
    ("unparsed row", lambda text: text.replace("ROW_3 unit 0 6000 FS DO 50", "ROW_3 unit 0 6000 FS DO 5O"), "unparsed ROW"),
    ("unknown site", lambda text: text.replace("ROW_3 unit", "ROW_3 unitdbl"), "site unitdbl is in no LEF given"),
    ("no standard cell", lambda text: re.sub(r"^    - (a_|tap_|fill_).*\n", "", text, flags=re.M).replace(
        f"COMPONENTS {text.count('    - ') - 2} ;", "COMPONENTS 1 ;"), "no placed standard cell"),
]


def run(script, paths, folder, lefs, stem="map"):
    stem = os.path.join(folder, stem)
    command = [sys.executable, script, "--def", *paths, "--lef", *lefs, "--image", stem + ".png", "--summary", stem + ".txt"]
    return subprocess.run(command, capture_output=True, text=True), stem


def main():
    folder = sys.argv[1]
    script = sys.argv[2] if len(sys.argv) > 2 else SCRIPT
    os.makedirs(folder, exist_ok=True)
    text = good_def()
    lef = os.path.join(folder, "small.lef")
    open(lef, "w").write(LEF)
    good = os.path.join(folder, "good.def")
    open(good, "w").write(text)
    failures = cases = 0

    # Good DEF, alone and twice side by side
    for name, paths in (("good", [good]), ("good twice", [good, good])):
        cases += 1
        result, stem = run(script, paths, folder, [lef], name.replace(" ", "_"))
        problems = [f"expected '{line}'" for line in EXPECTED if line not in result.stdout]
        if result.stdout.count("mean density 0.232") != len(paths):
            problems.append(f"expected {len(paths)} summaries")
        image = open(stem + ".png", "rb").read() if os.path.exists(stem + ".png") else b""
        if not (image.startswith(b"\x89PNG\r\n\x1a\n") and image.endswith(b"IEND\xaeB`\x82")):
            problems.append("no complete PNG written")
        if result.returncode != 0:
            problems.insert(0, "expected exit 0")
        print(f"{name}: exit {result.returncode}, " + ("as it must" if not problems else "; ".join(problems)))
        if problems:
            print("  " + (result.stdout + result.stderr).strip()[-800:].replace("\n", "\n  "))
        failures += bool(problems)

    # Broken copies, a missing DEF and a missing LEF
    cases_broken = [(name, damage(text), expected) for name, damage, expected in BROKEN]
    cases_broken += [("missing DEF", None, "cannot read"), ("missing LEF", text, "cannot read")]
    for name, broken, expected in cases_broken:
        cases += 1
        if broken == text and name != "missing LEF":
            print(f"{name}: the copy is not broken")
            failures += 1
            continue
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        if broken is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            open(path, "w").write(broken)
        lefs = [os.path.join(folder, "absent.lef")] if name == "missing LEF" else [lef]
        result, _ = run(script, [path], folder, lefs, "broken")
        output = result.stdout + result.stderr
        seen = result.returncode != 0 and "FAIL" in output and expected in output
        print(f"{name}: exit {result.returncode}, " + ("as it must" if seen else f"expected a failure with '{expected}'"))
        if not seen:
            print("  " + output.strip()[-600:].replace("\n", "\n  "))
        failures += not seen
    print(f"{cases - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
