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


def net_statements(text):
    # Spans of the statements of the NETS section, each up to its semicolon
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    spans = []
    position = text.index(";", start) + 1
    while position < end:
        stop = text.index(";", position) + 1
        if stop > end:
            break
        spans.append((position, stop))
        position = stop
    return spans


def edit_nets(text, edits):
    # Applies {statement index: new text} from the end, so earlier spans stay valid
    spans = net_statements(text)
    for index in sorted(edits, reverse=True):
        begin, stop = spans[index]
        text = text[:begin] + edits[index] + text[stop:]
    return text


def connections(statement):
    # The pin list of a net statement, before its first option
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    return head, statement[len(head):]


def find_net(text, spans, pin):
    found = [k for k, (begin, stop) in enumerate(spans) if pin in text[begin:stop]]
    if len(found) != 1:
        raise ValueError(f"{pin} is on {len(found)} nets")
    return found[0]


def spare_flop(text):
    flops = sorted(set(re.findall(r"\( (spare_\w+) SCD \)", text)))
    return flops[len(flops) // 2] if flops else None


def bypass_spare(text):
    # The loads of a spare flop's output move to the net of its scan input, so the chain runs
    # past it and the flop sits on no chain.
    spare = spare_flop(text)
    if spare is None:
        return text, None
    spans = net_statements(text)
    before = find_net(text, spans, f"( {spare} SCD )")
    after = find_net(text, spans, f"( {spare} Q )")
    head, options = connections(text[slice(*spans[after])])
    moved = re.findall(r"\( \S+ \S+ \)", head.replace(f"( {spare} Q )", ""))
    before_head, before_options = connections(text[slice(*spans[before])])
    before_head = before_head.replace(f"( {spare} SCD )", "").rstrip() + " " + " ".join(moved)
    after_head = re.sub(r"\( (?!" + spare + r" Q )\S+ \S+ \)", "", head)
    return edit_nets(text, {before: before_head + before_options, after: after_head + options}), spare


def tie_spare_clock(text):
    # A spare flop's clock pin leaves its tree for the tie net of its group.
    spare = spare_flop(text)
    if spare is None:
        return text, None
    spans = net_statements(text)
    clock = find_net(text, spans, f"( {spare} CLK )")
    group = spare.rsplit("_flop_", 1)[0]
    tie = find_net(text, spans, f"- {group}_low ")
    clock_text = text[slice(*spans[clock])].replace(f"( {spare} CLK )", "")
    tie_head, tie_options = connections(text[slice(*spans[tie])])
    return edit_nets(text, {clock: clock_text, tie: tie_head.rstrip() + f" ( {spare} CLK )" + tie_options}), spare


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
    cases = [("cut chain", lambda t: (cut_chain(t), "")), ("ends swapped", lambda t: (swap_ends(t), "")),
             ("spare flop left out", bypass_spare), ("spare clock tied", tie_spare_clock)]
    run_count = 1
    for name, damage in cases:
        broken, culprit = damage(text)
        if culprit is None:
            print(f"{name}: not run, the layout has no spare flops")
            continue
        run_count += 1
        if broken == text:
            print(f"{name}: the damage changed nothing")
            failures += 1
            continue
        path = os.path.join(folder, name.replace(" ", "_") + ".def")
        open(path, "w").write(broken)
        result = run(path)
        # A spare case must fail on the spare itself, not on a side effect of the edit.
        named = any(culprit in line for line in result.stdout.splitlines() if line.startswith("FAIL"))
        seen = result.returncode != 0 and named
        verdict = "failed as it must" if seen else ("failed, but not on " + culprit if result.returncode else "PASSED, which it must not")
        print(f"{name}: exit {result.returncode}, {verdict}" + (f" ({culprit})" if culprit and seen else ""))
        if result.returncode and culprit:
            print("  " + "\n  ".join(line for line in result.stdout.splitlines() if line.startswith("FAIL")))
        failures += not seen
    print(f"{run_count - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
