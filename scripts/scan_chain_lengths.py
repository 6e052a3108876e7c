#!/usr/bin/env python3
"""Chain lengths from the layout's scan chain report, with the edge of each chain's head."""
import argparse
import os
import re
import sys

CHAINS = 8
ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_report(path):
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "length", "lockups"]:
        sys.exit(f"FAIL: {path} does not start with the chain table header")
    for number, line in enumerate(lines[1:], 2):
        row = ROW.match(line)
        if row:
            chain = int(row.group(1))
            if chain in chains:
                sys.exit(f"FAIL: {path}:{number}: chain {chain} listed twice")
            chains[chain] = {"length": int(row.group(2)), "lockups": int(row.group(3)),
                             "domains": row.group(4), "head": row.group(5).replace("\\", "")}
        elif not re.match(r"^\s+\S+$|^registers \d+|^scan_en tree:", line):
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"FAIL: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def head_cells(path, heads):
    # Instance lines of a written netlist: cell, escaped or plain name, then the pins.
    cells = {}
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(2) in heads:
                cells[found.group(2)] = found.group(1)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()
    for path in (args.report, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: cannot read {path}")

    chains = read_report(args.report)
    cells = head_cells(args.netlist, {chain["head"] for chain in chains.values()})
    plusargs = []
    print(f"chains of {args.report}, heads in {args.netlist}")
    for k, chain in sorted(chains.items()):
        cell = cells.get(chain["head"])
        if cell is None:
            sys.exit(f"FAIL: head {chain['head']} of chain {k} is not in {args.netlist}")
        # Falling-edge scan flops of the kit have a CLK_N pin and end in n_<drive>.
        falling = int(bool(re.search(r"__sdf\w*n_\d+$", cell)))
        print(f"  {k}  {chain['length']:5d} flops  {chain['lockups']} lockups  {cell}")
        plusargs += [f"+length{k}={chain['length']}", f"+falling_head{k}={falling}"]
    with open(args.out, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
