#!/usr/bin/env python3
"""The spare table must read the stitched DEF, fail on a copy without spares or with a spare flop
off its chain, and report a spare whose input left its tie net as in use."""
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains_test import bypass_spare, connections, edit_nets, find_net, net_statements  # noqa: E402

TABLE = ["python3", "scripts/spare_table.py"]


def no_spares(text):
    # Every spare gets another name, as if the spare step had not run.
    return re.sub(r"\bspare_(\d+)_", r"extra_\1_", text), "no spare cells"


def flop_off_chain(text):
    broken, spare = bypass_spare(text)
    return broken, f"spare flop {spare} is on no chain"


def gate_in_use(text):
    # The first input of a spare NAND moves from its tie net to a net of its own.
    gate = sorted(set(re.findall(r"\( (spare_\d+_nand2_\d+) A \)", text)))[0]
    spans = net_statements(text)
    tie = find_net(text, spans, f"( {gate} A )")
    statement = text[slice(*spans[tie])].replace(f"( {gate} A )", "")
    head, options = connections(statement)
    broken = edit_nets(text, {tie: head + options + f"\n- {gate}_used ( {gate} A ) + USE SIGNAL ;"})
    broken = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", broken, count=1, flags=re.M)
    return broken, "1 in use"


def run(path, lef, folder):
    table = os.path.join(folder, os.path.basename(path) + ".rst")
    return subprocess.run(TABLE + ["--def", path, "--lef", lef, "--table", table], capture_output=True, text=True)


def main():
    good, lef, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    failures = 0
    result = run(good, lef, folder)
    print(f"stitched layout: exit {result.returncode}, {result.stdout.splitlines()[0] if result.stdout else result.stderr.strip()}")
    if result.returncode != 0 or " 0 in use" not in result.stdout:
        failures += 1
    text = open(good).read()
    for name, damage, must_fail in [("no spares", no_spares, True), ("flop off its chain", flop_off_chain, True),
                                    ("gate in use", gate_in_use, False)]:
        broken, expected = damage(text)
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        open(path, "w").write(broken)
        result = run(path, lef, folder)
        output = result.stdout + result.stderr
        seen = (result.returncode != 0) == must_fail and expected in output
        outcome = f"exit {result.returncode}, " + ("as it must" if seen else f"expected '{expected}'")
        print(f"{name}: {outcome}")
        if not seen:
            print("  " + output.strip()[-600:])
        failures += not seen
    print(f"{4 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
