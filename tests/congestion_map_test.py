#!/usr/bin/env python3
"""The congestion map must give known figures on a small routed DEF and fail on each broken copy of it."""
import os
import re
import subprocess
import sys

SCRIPT = "scripts/congestion_map.py"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

LEF = """VERSION 5.7 ;
MACRO small_ram
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
END small_ram
END LIBRARY
"""


def good_def():
    # 100 um die, 10 um gcells, one track per um on every layer, so a gcell holds 100 um of wire
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    lines += [f"ROW ROW_{k} unithd 0 {k * 2720} {'FS' if k % 2 else 'N'} DO 217 BY 1 STEP 460 0 ;" for k in range(36)]
    for layer in LAYERS:
        lines += [f"TRACKS X 500 DO 100 STEP 1000 LAYER {layer} ;", f"TRACKS Y 500 DO 100 STEP 1000 LAYER {layer} ;"]
    lines += ["GCELLGRID X 0 DO 11 STEP 10000 ;", "GCELLGRID Y 0 DO 11 STEP 10000 ;",
              "COMPONENTS 2 ;",
              "    - u_ram small_ram + FIXED ( 60000 10000 ) N ;",
              "    - u_buf sky130_fd_sc_hd__buf_1 + PLACED ( 20000 20000 ) N ;",
              "END COMPONENTS",
              "SPECIALNETS 1 ;",
              "    - VPWR ( * VPWR ) + USE POWER",
              "      + ROUTED met2 480 + SHAPE STRIPE ( 75000 0 ) ( 75000 100000 ) ;",
              "END SPECIALNETS"]
    nets = []

    # Across row 0, 10 um in each gcell
    nets.append(["- across ( u_buf X ) ( u_ram din0 ) + USE SIGNAL",
                 "+ ROUTED met1 ( 0 5000 ) ( 100000 * )", "NEW met1 ( 100000 5000 ) M1M2_PR",
                 "NEW li1 ( 0 5000 ) L1M1_PR"])

    # Ten 9.5 um wires in gcell (5, 5): 95 um
    nets.append(["- busy ( u_buf A ) ( u_ram din1 ) + USE SIGNAL"]
                + [f"{'+ ROUTED' if k == 0 else 'NEW'} met1 ( 50000 {50500 + 1000 * k} ) ( 59500 * )"
                   for k in range(10)])

    # Eleven 12 um wires through gcell (7, 7): 110 um there and 11 um above and below
    nets.append(["- over ( u_buf B ) ( u_ram din2 ) + USE CLOCK + NONDEFAULTRULE WIDE"]
                + [f"{'+ ROUTED' if k == 0 else 'NEW'} met2 TAPER ( {x} 69000 ) ( * 81000 )"
                   for k, x in enumerate(list(range(70500, 80000, 1000)) + [70700])])

    # One wire on met3 and one on met4, each starting halfway into a gcell
    nets.append(["- long ( u_buf C ) ( u_ram din3 ) + USE SIGNAL",
                 "+ ROUTED met3 ( 5000 15000 ) ( 95000 * ) RECT ( -100 -100 100 100 )",
                 "NEW met3 ( 15000 15000 ) M3M4_PR",
                 "NEW met4 ( 15000 5000 ) ( * 95000 ) M3M4_PR W"])

    # A power net among the signal nets, which must not count
    nets.append(["- VGND ( u_ram vssd1 ) + USE GROUND", "+ ROUTED met2 ( 75500 70000 ) ( * 80000 )"])

    nets.append(["- open ( u_ram dout0 ) + USE SIGNAL"])
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        lines += ["    " + net[0]] + ["      " + line for line in net[1:]]
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def nets_only(text, change):
    # Applies change to the NETS section alone
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[:start] + change(text[start:end]) + text[end:]


BROKEN = [
    ("no die area", lambda text: re.sub(r"^DIEAREA.*\n", "", text, flags=re.M), "no DIEAREA"),
    ("no nets section", lambda text: re.sub(r"^NETS \d+ ;\n(.*\n)*?END NETS\n", "", text, flags=re.M),
     "no NETS section"),
    ("no routed wire", lambda text: nets_only(text, lambda nets: re.sub(r"\s*\+ ROUTED[^;]*", "", nets)),
     "no routed wire"),
    ("unknown layer", lambda text: text.replace("NEW met3 ( 15000 15000 )", "NEW met9 ( 15000 15000 )"),
     "unknown layer met9"),
    ("bad coordinate", lambda text: text.replace("( 5000 15000 )", "( 5000 15k00 )"),
     "unparsed routing statement in net long"),
    ("point after a via", lambda text: text.replace("( * 95000 ) M3M4_PR W", "( * 95000 ) M3M4_PR W ( 20000 * )"),
     "unparsed routing statement in net long"),
    ("unclosed point", lambda text: text.replace("( 0 5000 ) ( 100000 * )", "( 0 5000 ) ( 100000 *"),
     "unparsed routing statement in net across"),
    ("diagonal wire", lambda text: text.replace("( 0 5000 ) ( 100000 * )", "( 0 5000 ) ( 100000 6000 )"),
     "diagonal wire in net across"),
    ("no tracks on met3", lambda text: re.sub(r"^TRACKS .* met3 ;\n", "", text, flags=re.M),
     "unknown layer met3"),
]

# Layer, max, above 90%, above 100% on the good DEF
EXPECTED = [("met1", "0.950", 1, 0), ("met2", "1.100", 1, 1), ("met3", "0.100", 0, 0), ("met4", "0.100", 0, 0),
            ("total", "0.275", 0, 0)]


def run(script, path, folder, *extra):
    stem = os.path.join(folder, os.path.splitext(os.path.basename(path))[0])
    command = [sys.executable, script, "--def", path, "--image", stem + ".png", "--summary", stem + ".txt", *extra]
    return subprocess.run(command, capture_output=True, text=True), stem


def figures_seen(output):
    missing = []
    for layer, peak, above90, above100 in EXPECTED:
        row = re.search(rf"^{layer}\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+\s+(\d+)\s+(\d+)$", output, re.M)
        if not row or row.groups() != (peak, str(above90), str(above100)):
            missing.append(f"{layer} max {peak}, {above90} above 90%, {above100} above 100%")
    return missing


def main():
    folder = sys.argv[1]
    script = sys.argv[2] if len(sys.argv) > 2 else SCRIPT
    os.makedirs(folder, exist_ok=True)
    text = good_def()
    lef = os.path.join(folder, "small_ram.lef")
    open(lef, "w").write(LEF)
    failures = 0
    cases = 0

    # Good DEF, with its own gcell grid and then with gcells of 15 rows
    for name, content, expected in [("good", text, ["of 10.00 um (GCELLGRID)", "macros outlined: 1"]),
                                    ("no gcell grid", re.sub(r"^GCELLGRID.*\n", "", text, flags=re.M),
                                     ["3 x 3 of 40.80 um (15 rows)"])]:
        cases += 1
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        open(path, "w").write(content)
        result, stem = run(script, path, folder, "--lef", lef)
        problems = [f"expected '{line}'" for line in expected if line not in result.stdout]
        if name == "good":
            problems += [f"expected {line}" for line in figures_seen(result.stdout)]
            image = open(stem + ".png", "rb").read() if os.path.exists(stem + ".png") else b""
            if not (image.startswith(b"\x89PNG\r\n\x1a\n") and image.endswith(b"IEND\xaeB`\x82")):
                problems.append("no complete PNG written")
        if result.returncode != 0:
            problems.insert(0, "expected exit 0")
        print(f"{name}: exit {result.returncode}, " + ("as it must" if not problems else "; ".join(problems)))
        if problems:
            print("  " + (result.stdout + result.stderr).strip()[-800:].replace("\n", "\n  "))
        failures += bool(problems)

    # Broken copies
    for name, damage, expected in BROKEN:
        cases += 1
        broken = damage(text)
        if broken == text:
            print(f"{name}: the copy is not broken")
            failures += 1
            continue
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        open(path, "w").write(broken)
        result, _ = run(script, path, folder, "--lef", lef)
        output = result.stdout + result.stderr
        seen = result.returncode != 0 and expected in output
        outcome = "as it must" if seen else f"expected a failure with '{expected}'"
        print(f"{name}: exit {result.returncode}, {outcome}")
        if not seen:
            print("  " + output.strip()[-600:].replace("\n", "\n  "))
        failures += not seen
    print(f"{cases - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
