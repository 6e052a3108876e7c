#!/usr/bin/env python3
"""The scan crossing list must match its report, and the generator must fail on a stale list,
a chain that ends on a synchronizer's first stage and a report that it can't read."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_crossings  # noqa: E402

GENERATOR = ["python3", "scripts/scan_crossings.py"]


def run(report, level, output, check):
    command = GENERATOR + ["--report", report, "--level", level, "--output", output] + (["--check"] if check else [])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL:")]


def off_core_chain(text, report):
    # Line index of the first chain whose tail is off clk_core, by the generator's own reading
    chains = scan_crossings.read_report(report)
    chain = next((chain for chain in chains if scan_crossings.tail_domain(chain) != "clk_core"), None)
    if chain is None:
        raise SystemExit("no chain in the report ends off clk_core")
    lines = text.splitlines(True)
    return lines, next(k for k, line in enumerate(lines) if re.match(rf"^{chain['chain']}\s", line))


def change_tail(text, report):
    # The tail of that chain becomes another register of the same module.
    lines, index = off_core_chain(text, report)
    tail = lines[index + 1]
    lines[index + 1] = re.sub(r"\.[A-Za-z_]+(\\\[\d+\\\])?\$", r".moved_tail\1$", tail, count=1)
    return "".join(lines)


def tail_back_on_core(text, report):
    # That chain gets one more lockup, which takes its tail back to clk_core.
    lines, index = off_core_chain(text, report)
    line = lines[index]
    match = re.match(r"^(\S+\s+\S+\s+)(\d+)(\s+)(\S+)", line)
    domains = match.group(4).split(",")
    new = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}{','.join(domains)}"
    lines[index] = new + line[len(match.group(0)):]
    total = [k for k, item in enumerate(lines) if item.startswith("registers ")][0]
    lines[total] = re.sub(r"lockup latches (\d+)", lambda m: f"lockup latches {int(m.group(1)) + 1}", lines[total])
    return "".join(lines)


def first_stage_tail(text):
    # Chain 0 ends on the first stage of a pointer synchronizer.
    lines = text.splitlines(True)
    first = [k for k, line in enumerate(lines) if re.match(r"^0\s", line)][0]
    lines[first + 1] = re.sub(r"\S+$", r"u_fb_fifo.g_wr_gray_sync\\[0\\].u_sync.stage\\[0\\]$_DFF_P_", lines[first + 1])
    return "".join(lines)


def garbled(text):
    return text.replace("lockup latches", "lockups", 1)


def truncated(text):
    return "".join(text.splitlines(True)[:-3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--other", nargs="*", default=[], help="lists of other levels, each stale against this report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.report).read()
    failures = 0
    total = 0

    def expect(name, report, output, check, passes, pattern=None):
        nonlocal failures, total
        total += 1
        status, reasons = run(report, args.level, output, check)
        if passes and status == 0:
            print(f"ok: {name} passes")
        elif passes:
            print(f"FAIL: {name}: {(reasons or ['exit ' + str(status)])[0]}")
            failures += 1
        elif status == 0:
            print(f"FAIL: {name} passes")
            failures += 1
        elif pattern and not any(re.search(pattern, reason) for reason in reasons):
            print(f"FAIL: {name} fails for another reason: {(reasons or ['none'])[0]}")
            failures += 1
        else:
            print(f"ok: {name} fails ({reasons[0]})")

    def write(name, content):
        path = os.path.join(args.out, name)
        with open(path, "w") as out:
            out.write(content)
        return path

    expect("committed list against the report", args.report, args.committed, True, True)
    fresh = os.path.join(args.out, "fresh.scan.toml")
    expect("list written from the report", args.report, fresh, False, True)
    expect("written list against the report", args.report, fresh, True, True)

    expect("tail changed", write("tail_changed.rpt", change_tail(text, args.report)), args.committed, True, False, r"is stale")
    expect("tail back on clk_core", write("tail_on_core.rpt", tail_back_on_core(text, args.report)), args.committed, True, False, r"is stale")
    for other in args.other:
        expect(f"list {other}", args.report, other, True, False, r"is stale")
    lines = open(args.committed).read().splitlines(True)
    edited = write("edited.scan.toml", "".join(line for line in lines if not line.startswith("from = ")))
    expect("list with an entry's source gone", args.report, edited, True, False, r"is stale")
    expect("chain ends on a first stage", write("first_stage.rpt", first_stage_tail(text)), fresh, False, False,
           r"first stage of a synchronizer")
    expect("garbled summary", write("garbled.rpt", garbled(text)), fresh, False, False, r"unparsed line")
    expect("report cut short", write("truncated.rpt", truncated(text)), fresh, False, False, r"no tail line|unparsed line")
    expect("no report", os.path.join(args.out, "missing.rpt"), fresh, False, False, r"No such file")

    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
