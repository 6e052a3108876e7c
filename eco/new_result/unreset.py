#!/usr/bin/env python3
"""A copy of the routed netlist whose flag flop holds its own output, for the test of the reset check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--function", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

rows = [line.rstrip("\n").split("\t") for line in open(args.spares)][1:]
names = [row[0] for row in rows if len(row) > 5 and row[5] == args.function]
if len(names) != 1:
    sys.exit(f"unreset: no single spare for {args.function} in {args.spares}")
text = open(args.netlist).read()
instance = re.search(r"sky130_fd_sc_hd__sdfxtp_\d+ " + re.escape(names[0]) + r" \((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"unreset: no flop {names[0]} in {args.netlist}")
output = re.search(r"\.Q\(([^)]*)\)", instance.group(1))
changed, count = re.subn(r"\.D\([^)]*\)", f".D({output.group(1)})", instance.group(1)) if output else ("", 0)
if count != 1:
    sys.exit(f"unreset: flop {names[0]} has no single D and Q pin")
text = text[:instance.start(1)] + changed + text[instance.end(1):]
open(args.output, "w").write(text)
print(f"unreset: {names[0]}/D tied to its own Q in {args.output}")
