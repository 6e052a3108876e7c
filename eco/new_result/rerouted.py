#!/usr/bin/env python3
"""Nets whose routed wiring differs between two DEFs, against the change's touched nets."""
import argparse
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise DefError(f"{path}: {name} has no END")
    return text[start.end():end.start()]


def read_path(tokens, position, net, shapes):
    """One wire path up to NEW, the next + or the end; shapes gets its wires, vias and patches."""
    count = len(tokens)

    def unparsed():
        near = " ".join(tokens[max(0, position - 5):position + 5])
        return DefError(f"unparsed wiring of net {net} near '{near}'")

    layer = tokens[position]
    if not re.fullmatch(r"[A-Za-z_][\w.-]*", layer) or layer in ("NEW", "MASK", "RECT", "VIRTUAL"):
        raise unparsed()
    position += 1
    width = ""
    if position < count and tokens[position].isdigit():
        width = tokens[position]
        position += 1
    while position + 2 < count and tokens[position] == "+" and tokens[position + 1] in PATH_OPTIONS:
        position += 3
    taper = ""
    if position < count and tokens[position] == "TAPER":
        taper, position = "TAPER", position + 1
    elif position < count and tokens[position] == "TAPERRULE":
        taper, position = f"TAPERRULE {tokens[position + 1]}", position + 2
    kind = " ".join(filter(None, [layer, width, taper]))

    last = None
    while position < count and tokens[position] not in ("NEW", "+"):
        token = tokens[position]
        if token in ("(", "RECT", "VIRTUAL"):
            start = position + (token != "(")
            close = tokens.index(")", start) if ")" in tokens[start:start + 7] else -1
            if start >= count or tokens[start] != "(" or close < 0:
                raise unparsed()
            values = tokens[start + 1:close]
            position = close + 1
            if token == "RECT":
                if len(values) != 4 or last is None or not all(re.fullmatch(r"-?\d+", v) for v in values):
                    raise unparsed()
                dx1, dy1, dx2, dy2 = map(int, values)
                shapes.add(("patch", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                continue
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise unparsed()
            try:
                point = tuple(last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            except ValueError:
                raise unparsed() from None
            if token == "(" and last is not None:
                ends = sorted([last, point])
                shapes.add(("wire", kind, *ends[0], *ends[1]))
            last = point
            continue
        if token == "MASK":
            position += 2
            continue

        # A via on the last point, with its orientation and array if any
        if last is None or not re.fullmatch(r"[A-Za-z_][\w\[\]./$-]*", token):
            raise unparsed()
        via = [token]
        position += 1
        if position < count and tokens[position] in ORIENTS:
            via.append(tokens[position])
            position += 1
        if position < count and tokens[position] == "DO":
            if position + 6 >= count or tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                raise unparsed()
            via += tokens[position:position + 7]
            position += 7
        shapes.add(("via", " ".join(via), *last))
    if last is None:
        raise unparsed()
    return position


def read_nets(body, path):
    nets = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: unparsed net statement '{' '.join(tokens[:8])}'")
        net = plain(tokens[1])
        shapes = nets.setdefault(net, set())
        count = len(tokens)
        position = 2
        while position < count and tokens[position] != "+":
            position += 1
        while position < count:
            keyword = tokens[position + 1] if position + 1 < count else ""
            position += 2
            if keyword not in WIRING:
                while position < count and tokens[position] != "+":
                    position += 1
                continue
            if keyword == "SHIELD":
                position += 1
            while position < count:
                position = read_path(tokens, position, net, shapes)
                if position < count and tokens[position] == "NEW":
                    position += 1
                    continue
                break
    return nets


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise DefError(f"{path}: no DESIGN statement, not a DEF")
    body = section(text, "NETS", path)
    if body is None:
        raise DefError(f"{path}: no NETS section")
    wiring = read_nets(body, path)
    if not any(wiring.values()):
        raise DefError(f"{path}: no routed wire in NETS")
    special = section(text, "SPECIALNETS", path)
    for net, shapes in read_nets(special or "", path).items():
        wiring.setdefault(net, set()).update(shapes)

    # Fill is no net, but a comparison by shape counts it as one.
    fill = {}
    for layer, boxes in re.findall(r"^\s*-\s+LAYER\s+(\S+)([^;]*);", section(text, "FILLS", path) or "", re.M):
        fill.setdefault(layer, set()).update(re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", boxes))
    return wiring, fill


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--touched", help="the change's touched nets, one a line")
    args = parser.parse_args()

    try:
        touched = None
        if args.touched:
            try:
                touched = {plain(line.strip()) for line in open(args.touched) if line.strip()}
            except OSError as error:
                raise DefError(f"cannot read {args.touched}: {error.strerror}")
            if not touched:
                raise DefError(f"{args.touched}: no nets")
        was, was_fill = read_def(args.start)
        now, now_fill = read_def(args.final)
    except DefError as error:
        print(f"rerouted: {error}", file=sys.stderr)
        return 2

    changed = []
    for net in sorted(was.keys() | now.keys()):
        before, after = was.get(net, set()), now.get(net, set())
        if before == after:
            continue
        change = "added" if net not in was else "removed" if net not in now else "rerouted"
        changed.append((net, change, len(before - after), len(after - before)))

    print(f"{'net':<28} {'change':<9} {'gone':>6} {'new':>6}  touched")
    outside = []
    for net, change, gone, new in changed:
        mark = "" if touched is None else "yes" if net in touched else "NO"
        if mark == "NO":
            outside.append(net)
        print(f"{net:<28} {change:<9} {gone:>6} {new:>6}  {mark}")
    if touched is not None:
        for net in sorted(touched - {net for net, *_ in changed}):
            print(f"{net:<28} {'same':<9} {0:>6} {0:>6}  yes")

    fill_rows = []
    for layer in sorted(was_fill.keys() | now_fill.keys()):
        before, after = was_fill.get(layer, set()), now_fill.get(layer, set())
        if before != after:
            fill_rows.append(f"{layer} {len(before)} to {len(after)} ({len(before - after)} gone, {len(after - before)} new)")
    print("fill shapes: " + ("; ".join(fill_rows) if fill_rows else "unchanged"))

    summary = f"{len(changed)} nets differ"
    if touched is not None:
        summary += f", {len(outside)} of them outside the {len(touched)} touched nets"
    if fill_rows:
        summary += ", and the fill differs (a comparison by shape counts it as one more net)"
    print(summary)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
