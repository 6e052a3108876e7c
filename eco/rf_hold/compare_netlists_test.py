#!/usr/bin/env python3
"""The netlist comparison must fail on a broken netlist and find a changed gate."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(args, out, old, new, name):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, os.path.join(HERE, "compare_netlists.py"), "--old", old, "--new", new,
               "--liberty", *args.liberty, "--workdir", folder,
               "--patch", os.path.join(folder, "patch.txt"), "--report", os.path.join(folder, "compare.rpt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, os.path.join(folder, "compare.rpt")


def figure(report, name):
    match = re.search(rf"^{name} (\d+)$", open(report).read(), re.M)
    if not match:
        raise SystemExit(f"FAIL: no {name} in {report}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="a synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()
    failures = []

    # A register left out: its output net has loads and no driver
    register = re.search(r"\n  sky130_fd_sc_hd__df\w+ (\\\S+)  \(\n(?:    [^\n]*\n)*?  \);\n", text)
    broken = os.path.join(args.out, "missing_register.v")
    open(broken, "w").write(text[:register.start()] + "\n" + text[register.end():])
    result, _ = run(args, args.out, args.netlist, broken, "missing_register")
    if result.returncode == 0 or "no driver" not in result.stdout + result.stderr:
        failures.append(f"a netlist without {register.group(1)} passed: {result.stdout.strip()[-200:]}")
    else:
        print(f"missing register {register.group(1)}: {(result.stdout + result.stderr).strip().splitlines()[-1]}")

    # One NAND made a NOR: the registers behind it change, and nothing else
    gate = re.search(r"\n  sky130_fd_sc_hd__nand2_1 (_\d+_) \(", text)
    mutated = os.path.join(args.out, "mutated_gate.v")
    open(mutated, "w").write(text[:gate.start()] + gate.group(0).replace("nand2_1", "nor2_1") + text[gate.end():])
    result, report = run(args, args.out, args.netlist, mutated, "mutated_gate")
    if result.returncode:
        failures.append(f"the comparison with a changed gate failed: {result.stdout.strip()[-200:]}")
    else:
        changed = figure(report, "registers_changed")
        added = figure(report, "registers_added")
        print(f"gate {gate.group(1)} made a NOR: {changed} registers changed, {added} added")
        if changed < 1 or added:
            failures.append(f"a NAND made a NOR gives {changed} changed and {added} added registers")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("compare_netlists test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
