#!/usr/bin/env python3
"""Put the touched nets' wiring from the scratch route into the patched DEF."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: {message}")


def split_nets(text, path):
    """The DEF as head, the NETS entries by name in order, and tail."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    if entries and not entries[0].strip():
        entries = entries[1:]
    nets = {}
    order = []
    for entry in entries:
        match = re.match(r"    - (\S+)", entry)
        if not match or not entry.rstrip().endswith(";"):
            fail(f"{path}: cannot read net entry '{entry[:80]}'")
        nets[match.group(1)] = entry
        order.append(match.group(1))
    if len(order) != int(start.group(1)):
        fail(f"{path}: NETS gives {start.group(1)} nets, {len(order)} read")
    return text[:start.start()], start.group(0), nets, order, text[end.start():]


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    return set(match.group(1).splitlines()) if match else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets}: no nets")
    patched = open(args.patched).read()
    scratch = open(args.scratch).read()
    if not vias(scratch) <= vias(patched):
        fail("the scratch route uses vias that the patched DEF does not define")
    head, count, nets, order, tail = split_nets(patched, args.patched)
    _, _, routed, _, _ = split_nets(scratch, args.scratch)

    for name in names:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        if def_name not in nets or def_name not in routed:
            fail(f"net {name} is missing from a DEF")
        if connections(nets[def_name]) != connections(routed[def_name]):
            fail(f"net {name} has other pins in the scratch route")
        if "+ ROUTED" in nets[def_name]:
            fail(f"net {name} still has wires in the patched DEF")
        if "+ ROUTED" not in routed[def_name]:
            fail(f"net {name} was not routed")
        nets[def_name] = routed[def_name]

    with open(args.output, "w") as handle:
        handle.write(head + count + "".join(nets[name] for name in order) + tail)
    print(f"splice: {len(names)} nets routed into {args.output}")


if __name__ == "__main__":
    main()
