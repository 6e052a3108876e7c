#!/usr/bin/env python3
"""Start cells of the ECO in the final DEF: none may move, and only the patch may remove them."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")


def components(path):
    cells = {}
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL: {path}: unparsed component '{statement.strip()[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        if not place:
            sys.exit(f"FAIL: {path}: no placement for {words[1]}")
        cells[words[1]] = (words[2], place.group(1), place.group(2), place.group(3), place.group(4))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--removed", required=True, help="the patch stage's report, whose 'Cells removed' it lists")
    args = parser.parse_args()

    start, final = components(args.start), components(args.final)
    expected = set()
    section = False
    for line in open(args.removed):
        if line.startswith("Cells removed"):
            section = True
        elif section and line.startswith("  "):
            expected.add(line.split()[0])
        elif section:
            break
    if not section:
        sys.exit(f"FAIL: {args.removed} has no 'Cells removed' list")

    moved, resized, status, removed, unexpected = [], [], [], [], []
    for name, (master, state, x, y, orient) in start.items():
        if name not in final:
            (removed if name in expected else unexpected).append(name)
            continue
        new_master, new_state, new_x, new_y, new_orient = final[name]
        if (x, y, orient) != (new_x, new_y, new_orient):
            moved.append(f"{name} ({x} {y} {orient}) -> ({new_x} {new_y} {new_orient})")
        if new_master != master:
            resized.append(f"{name} {master} -> {new_master}")
        if new_state != state:
            status.append(f"{name} {state} -> {new_state}")
    added = Counter(master for name, (master, *_) in final.items() if name not in start)
    fill = sum(count for master, count in added.items() if PHYSICAL.search(master))

    print(f"start cells {len(start)}, final cells {len(final)}")
    print(f"start cells kept in place {len(start) - len(removed) - len(unexpected) - len(moved)}")
    print(f"start cells moved {len(moved)}")
    print(f"start cells removed by the patch {len(removed)} (of {len(expected)} listed)")
    print(f"start cells removed otherwise {len(unexpected)}")
    print(f"start cells resized {len(resized)}")
    print(f"start cells with another status {len(status)}")
    print(f"cells added {sum(added.values()) - fill}, and fill and decap {fill}")
    for title, rows in (("moved", moved), ("removed otherwise", unexpected), ("resized", resized), ("status", status)):
        for row in rows[:20]:
            print(f"  {title}: {row}")
    missing = sorted(expected - set(removed))
    failures = []
    if moved:
        failures.append(f"{len(moved)} start cells moved")
    if unexpected:
        failures.append(f"{len(unexpected)} start cells were removed that the patch did not remove")
    if missing:
        failures.append(f"{len(missing)} cells that the patch removed are in the final DEF, such as {missing[0]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("placement of the start cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
