#!/usr/bin/env python3
"""The face gcell check must pass on the layout's guides and fail once routes crowd a pin face."""
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "face_gcells.py"


def run(def_path, guide, lef, master):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", def_path, "--guide", guide, "--lef", lef,
                             "--master", master], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    def_path, guide, lef, master, out = sys.argv[1:6]
    Path(out).mkdir(parents=True, exist_ok=True)
    code, text = run(def_path, guide, lef, master)
    if code != 0 or not text.rstrip().endswith("face gcells: PASS"):
        print(text)
        print("FAIL: the check does not pass on the layout's own guides")
        return 1

    # Twenty extra met3 routes along the bottom face of the first macro in the DEF
    found = re.search(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                      r"\s+(\w+)", open(def_path).read(), re.M)
    name, x, y = found.group(1), int(found.group(2)), int(found.group(3))
    step = 6900
    row = (y // step - 1) * step
    column = (x // step + 30) * step
    crowded = Path(out) / "crowded.guide"
    with open(guide) as source, open(crowded, "w") as target:
        target.write(source.read())
        for k in range(20):
            target.write(f"crowd_{k}\n(\n{column} {row} {column + 4 * step} {row + step} met3\n)\n")
    code, text = run(def_path, str(crowded), lef, master)
    if code == 0 or f"FAIL: {name} " not in text:
        print(text)
        print(f"FAIL: twenty extra routes along {name} pass the check")
        return 1
    print(f"face gcells test: PASS (the layout passes, and twenty extra met3 routes along {name} fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
