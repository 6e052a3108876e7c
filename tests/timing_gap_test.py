#!/usr/bin/env python3
"""The timing gap table must pass the real path and fail each broken copy of its inputs."""
import argparse
import os
import re
import shutil
import subprocess
import sys

START = "u_farrow.window_i[2][2]$_DFFE_PP_"
END = "u_farrow.g_part[0].k3[17]$_DFF_P_/D"
# A data stage of that path and the net it drives
STAGE = "_45541_/SUM"
NET = "_14007_"


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, result, should_pass, reason=None):
        text = result.stdout + result.stderr
        if should_pass and result.returncode == 0:
            print(f"ok: {name} passes")
        elif not should_pass and result.returncode != 0 and (reason is None or re.search(reason, text)):
            lines = [line.strip() for line in text.splitlines() if re.search(reason or "FAIL", line)]
            print(f"ok: {name} fails ({lines[0] if lines else 'exit ' + str(result.returncode)})")
        else:
            print(f"FAIL: {name} {'fails' if result.returncode else 'passes'}, exit {result.returncode}")
            print("\n".join(text.splitlines()[-15:]))
            self.failed += 1
            return
        self.passed += 1


def make(folder, inputs, **variables):
    values = {"GAP_FROM": START, "GAP_TO": END, "GAP_OUT": os.path.join(folder, "gap.rst"), "THREADS": inputs.threads,
              "GAP_DEF": inputs.layout, "GAP_NETLIST": inputs.netlist, "GAP_SPEF": inputs.flow_spef,
              "GAP_SIGNOFF_SPEF": inputs.signoff_spef, "GAP_SIGNOFF_TIMING": inputs.signoff_timing}
    values.update(variables)
    command = ["make", "-s", "timing-gap"] + [f"{name}={value}" for name, value in values.items()]
    return subprocess.run(command, capture_output=True, text=True)


def compare(folder, good, **change):
    """The comparison alone, on the good run's files with some of them swapped for broken copies."""
    files = dict(good)
    files.update(change)
    command = ["python3", "scripts/timing_gap.py", "--source", "a test", "--table", os.path.join(folder, "gap.rst")]
    for key in ("flow", "signoff", "flow-spef", "signoff-spef", "signoff-report", "signoff-sdc", "signoff-slacks",
                "def", "netlist"):
        command += [f"--{key}", files[key]]
    return subprocess.run(command, capture_output=True, text=True)


def broken_copy(source, target, damage):
    with open(source) as handle:
        text = handle.read()
    changed = damage(text)
    if changed == text:
        sys.exit(f"FAIL: the damage to {target} changed nothing")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(changed)
    return target


def in_report(text, change):
    head, _, rest = text.partition("report begin\n")
    return head + "report begin\n" + change(rest)


def flip_edge(text):
    # The stage rises where the flow's timing has it fall, or the other way round.
    return in_report(text, lambda report: re.sub(rf"([\^v])( {re.escape(STAGE)} )",
                                                  lambda m: ("v" if m.group(1) == "^" else "^") + m.group(2),
                                                  report, count=1))


def drop_stage(text):
    # The input pin, the output pin and the net of one stage go missing.
    instance = STAGE.split("/")[0]
    return in_report(text, lambda report: re.sub(rf"^.* {re.escape(instance)}/\w+ .*\n(\s+{NET} \(net\)\n)?", "",
                                                  report, flags=re.M))


def garble(text):
    return in_report(text, lambda report: report.replace("data arrival time", "data arrival time\n  12.0 early",
                                                         1))


def rename_endpoint(text):
    # The sign-off's report no longer holds the path.
    instance = END.split("/")[0]
    return text.replace(f"Endpoint: {instance}", f"Endpoint: {instance}_renamed", 1)


def resize_cell(text):
    instance = STAGE.split("/")[0]
    return re.sub(rf"sky130_fd_sc_hd__fa_2(\s+{instance}\s)", r"sky130_fd_sc_hd__fa_1\1", text, count=1)


def drop_net(text):
    # The net's whole parasitic record goes; its name stays in the name map.
    index = re.search(rf"^\*(\d+) {NET}$", text, re.M)
    key = f"*{index.group(1)}" if index else NET
    return re.sub(rf"^\*D_NET {re.escape(key)} .*?^\*END\n", "", text, count=1, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--signoff-timing", required=True, help="the sign-off's timing folder of the mode and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    tally = Tally()

    # The real path
    folder = os.path.join(args.out, "good")
    os.makedirs(folder, exist_ok=True)
    result = make(folder, args)
    tally.expect("timing-gap on the Farrow path", result, True)
    if result.returncode:
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    work = os.path.join(folder, "gap")
    good = {"flow": f"{work}_flow.txt", "signoff": f"{work}_signoff.txt", "def": args.layout,
            "netlist": args.netlist, "flow-spef": args.flow_spef, "signoff-spef": args.signoff_spef,
            "signoff-report": os.path.join(args.signoff_timing, "setup.rpt"),
            "signoff-sdc": os.path.join(args.signoff_timing, "effective.sdc"),
            "signoff-slacks": os.path.join(args.signoff_timing, "sta.tsv")}
    tally.expect("the comparison alone on the real path", compare(folder, good), True)

    # Broken copies of each input
    cases = [("a stage on the other edge", "signoff", flip_edge, r"data stage .* against"),
             ("a stage left out", "signoff", drop_stage, r"stages against"),
             ("a line that is no report line", "flow", garble, r"unparsed line"),
             ("a sign-off report without the path", "signoff-report", rename_endpoint, r"has no setup path from"),
             ("a netlist with another cell on the path", "netlist", resize_cell, r"does not match the timed path")]
    for name, key, damage, reason in cases:
        path = broken_copy(good[key], os.path.join(args.out, re.sub(r"\W+", "_", name), os.path.basename(good[key])),
                           damage)
        tally.expect(f"timing_gap.py on {name}", compare(os.path.dirname(path), good, **{key: path}), False, reason)

    # Missing inputs, through the whole target
    folder = os.path.join(args.out, "missing_spef")
    os.makedirs(folder, exist_ok=True)
    result = make(folder, args, GAP_SIGNOFF_SPEF=os.path.join(folder, "missing.spef"))
    tally.expect("timing-gap without the sign-off's SPEF", result, False, r"cannot read .*missing.spef")
    folder = os.path.join(args.out, "missing_path")
    os.makedirs(folder, exist_ok=True)
    result = make(folder, args, GAP_TO="u_farrow.no_such_register/D")
    tally.expect("timing-gap on a path that is not there", result, False, r"matches 0 pins")
    folder = os.path.join(args.out, "spef_without_a_net")
    spef = broken_copy(good["signoff-spef"], os.path.join(folder, "signoff.spef"), drop_net)
    result = make(folder, args, GAP_SIGNOFF_SPEF=spef)
    tally.expect("timing-gap on a SPEF without a net of the path", result, False, rf"no parasitics for .*{NET}")
    shutil.rmtree(folder)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
