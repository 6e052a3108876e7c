#!/usr/bin/env python3
"""The placement check of the ECO must fail on a moved start cell and on an unlisted removal."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def check(args, final, name):
    result = subprocess.run([sys.executable, os.path.join(HERE, "compare_placement.py"), "--start", args.start,
                             "--final", final, "--removed", args.removed], capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print(f"{name}: exit {result.returncode}, {verdict[0] if verdict else 'no failure'}")
    return result.returncode != 0 and bool(verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.final).read()
    failures = []

    # One logic cell of the start one site to the right
    cell = re.search(r"\n    - (_\d+_) (\S+) \+ (PLACED|FIXED) \( (\d+) (\d+) \)", text)
    moved = text[:cell.start(4)] + str(int(cell.group(4)) + 460) + text[cell.end(4):]
    path = os.path.join(args.out, "moved.def")
    open(path, "w").write(moved)
    if not check(args, path, f"{cell.group(1)} moved by one site"):
        failures.append("a moved start cell passed")

    # The same cell left out, though the patch does not list it
    line_end = text.index("\n", cell.start() + 1)
    path = os.path.join(args.out, "removed.def")
    open(path, "w").write(text[:cell.start()] + text[line_end:])
    if not check(args, path, f"{cell.group(1)} removed"):
        failures.append("an unlisted removal passed")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("compare_placement test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
