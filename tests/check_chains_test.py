#!/usr/bin/env python3
"""The scan chain check must pass the stitched DEF and fail each broken copy of it."""
import os
import re
import subprocess
import sys

CHECK = ["python3", "scripts/check_chains.py", "--def"]


def cut_chain(text):
    # The scan input of a flop halfway down the netlist leaves its net.
    flops = re.findall(r"\( (\S+) SCD \)", text)
    victim = flops[len(flops) // 2]
    return text.replace(f"( {victim} SCD )", "", 1)


def swap_ends(text):
    # Chains 1 and 2 swap their output ports, so each ends on the other's port.
    return text.replace(f"( PIN scan_out[1] )", "( PIN scan_out[x] )").replace(f"( PIN scan_out[2] )", "( PIN scan_out[1] )").replace("( PIN scan_out[x] )", "( PIN scan_out[2] )")


def run(path):
    return subprocess.run(CHECK + [path], capture_output=True, text=True)


def main():
    good, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    failures = 0
    result = run(good)
    print(f"stitched layout: exit {result.returncode}")
    if result.returncode != 0:
        print(result.stdout[-2000:])
        failures += 1
    text = open(good).read()
    for name, damage in [("cut chain", cut_chain), ("ends swapped", swap_ends)]:
        broken = damage(text)
        if broken == text:
            print(f"{name}: the damage changed nothing")
            failures += 1
            continue
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        open(path, "w").write(broken)
        result = run(path)
        seen = result.returncode != 0
        print(f"{name}: exit {result.returncode}, " + ("failed as it must" if seen else "PASSED, which it must not"))
        failures += not seen
    print(f"{3 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
