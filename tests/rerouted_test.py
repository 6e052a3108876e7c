#!/usr/bin/env python3
"""The rerouted-net list must name the right nets on two small DEFs and fail on missing or broken ones."""
import os
import subprocess
import sys

SCRIPT = "eco/new_result/rerouted.py"

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
"""

SPECIAL = """SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 100000 2720 )
      NEW met4 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 ) ;
END SPECIALNETS
"""


def design(nets, fill="( 1000 1000 ) ( 3000 3000 )"):
    lines = [f"NETS {len(nets)} ;"]
    for name, wiring in nets:
        lines.append(f"    - {name} ( u_a X ) ( u_b A ) + USE SIGNAL" + (f"\n      + ROUTED {wiring}" if wiring else "") + " ;")
    lines.append("END NETS")
    fills = f"FILLS 1 ;\n    - LAYER met3 RECT {fill} ;\nEND FILLS\n"
    return HEAD + fills + SPECIAL + "\n".join(lines) + "\nEND DESIGN\n"


KEPT = "met1 ( 10000 10000 ) ( 20000 * ) NEW met1 ( 20000 10000 ) M1M2_PR NEW li1 ( 10000 10000 ) L1M1_PR"
MOVED_BEFORE = "met2 ( 30000 10000 ) ( * 40000 ) NEW met1 ( 30000 40000 ) M1M2_PR"
MOVED_AFTER = "met2 ( 31000 10000 ) ( * 40000 ) NEW met1 ( 31000 40000 ) M1M2_PR"
PATCHED = "met3 ( 40000 20000 ) RECT ( -100 -150 100 150 ) NEW met3 ( 40000 20000 ) ( 60000 * ) M2M3_PR"

START = design([("kept", KEPT), ("moved", MOVED_BEFORE), ("patched", PATCHED), ("open", "")])
FINAL = design([("kept", "met1 ( 20000 10000 ) ( 10000 * ) NEW li1 ( 10000 10000 ) L1M1_PR NEW met1 ( 20000 10000 ) M1M2_PR"),
                ("moved", MOVED_AFTER), ("patched", PATCHED), ("open", ""), ("eco_new", "met4 ( 5000 5000 ) ( * 9000 )")],
               fill="( 1000 1000 ) ( 3000 4000 )")
TOUCHED = "moved\neco_new\n"

BROKEN = [
    ("missing DEF", None, "cannot read"),
    ("empty file", "", "not a DEF"),
    ("no nets section", HEAD + SPECIAL + "END DESIGN\n", "no NETS section"),
    ("no end of nets", FINAL.replace("END NETS\n", ""), "NETS has no END"),
    ("bad coordinate", FINAL.replace("( 31000 10000 )", "( 31000 1o000 )"), "unparsed wiring of net moved"),
    ("unclosed point", FINAL.replace("( * 40000 )", "( * 40000"), "unparsed wiring of net moved"),
    ("star first", FINAL.replace("( 31000 10000 )", "( * 10000 )"), "unparsed wiring of net moved"),
    ("via with no point", FINAL.replace("met1 ( 31000 40000 ) M1M2_PR", "met1 M1M2_PR"), "unparsed wiring of net moved"),
    ("no layer", FINAL.replace("NEW met1 ( 31000 40000 )", "NEW ( 31000 40000 )"), "unparsed wiring of net moved"),
    ("short patch", FINAL.replace("RECT ( -100 -150 100 150 )", "RECT ( -100 -150 100 )"), "unparsed wiring of net patched"),
    ("no wire at all", design([("kept", ""), ("moved", "")]), "no routed wire"),
]


def run(script, start, final, touched=None):
    command = [sys.executable, script, start, final] + (["--touched", touched] if touched else [])
    return subprocess.run(command, capture_output=True, text=True)


def main():
    folder = sys.argv[1]
    script = sys.argv[2] if len(sys.argv) > 2 else SCRIPT
    os.makedirs(folder, exist_ok=True)
    paths = {}
    for name, text in (("start", START), ("final", FINAL), ("touched", TOUCHED), ("touched_short", "eco_new\n")):
        paths[name] = os.path.join(folder, name + (".txt" if name.startswith("touched") else ".def"))
        open(paths[name], "w").write(text)
    failures = cases = 0

    # Good pairs: kept is the same wiring written in another order, moved and eco_new are touched
    goods = [("touched list complete", paths["touched"], 0,
              ["moved                        rerouted", "eco_new                      added",
               "2 nets differ, 0 of them outside the 2 touched nets", "met3 1 to 1 (1 gone, 1 new)"]),
             ("net outside the list", paths["touched_short"], 1,
              ["moved                        rerouted       2      2  NO", "1 of them outside the 1 touched nets"])]
    for name, touched, code, expected in goods:
        cases += 1
        result = run(script, paths["start"], paths["final"], touched)
        problems = [f"expected '{line}'" for line in expected if line not in result.stdout]
        problems += [f"'{net}' listed" for net in ("kept ", "patched ", "open ", "VPWR ") if net in result.stdout]
        if result.returncode != code:
            problems.insert(0, f"expected exit {code}")
        print(f"{name}: exit {result.returncode}, " + ("as it must" if not problems else "; ".join(problems)))
        if problems:
            print("  " + (result.stdout + result.stderr).strip()[-800:].replace("\n", "\n  "))
        failures += bool(problems)

    # Broken final DEFs, and a missing touched list
    for name, text, expected in BROKEN + [("missing touched list", FINAL, "cannot read")]:
        cases += 1
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        if text is not None:
            open(path, "w").write(text)
        elif os.path.exists(path):
            os.remove(path)
        touched = os.path.join(folder, "absent.txt") if name == "missing touched list" else paths["touched"]
        result = run(script, paths["start"], path, touched)
        seen = result.returncode == 2 and expected in result.stderr
        print(f"{name}: exit {result.returncode}, " + ("as it must" if seen else f"expected exit 2 with '{expected}'"))
        if not seen:
            print("  " + (result.stdout + result.stderr).strip()[-600:].replace("\n", "\n  "))
        failures += not seen
    print(f"{cases - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
