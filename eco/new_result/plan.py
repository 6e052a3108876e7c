#!/usr/bin/env python3
"""Choose the spare cells of the metal-only patch by distance and write its connections."""
import argparse
import math
import re
import sys

SPARE_TYPES = {
    "nand2": ("nand2", "sky130_fd_sc_hd__nand2_2"),
    "nor2": ("nor2", "sky130_fd_sc_hd__nor2_2"),
    "or2": ("or2", "sky130_fd_sc_hd__or2_2"),
    "and2": ("and2", "sky130_fd_sc_hd__and2_2"),
    "inv": ("inv", "sky130_fd_sc_hd__inv_2"),
    "buf": ("buf", "sky130_fd_sc_hd__buf_4"),
    "mux2": ("mux2", "sky130_fd_sc_hd__mux2_2"),
    "a21oi": ("a21oi", "sky130_fd_sc_hd__a21oi_1"),
    "o21ai": ("o21ai", "sky130_fd_sc_hd__o21ai_1"),
    "flop": ("flop", "sky130_fd_sc_hd__sdfxtp_1"),
}
OUTPUT_PINS = {"X", "Y", "Q"}


def fail(message):
    sys.exit(f"plan: {message}")


def def_name(name):
    return name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")


def read_patch(path):
    gates = []
    moves = []
    first = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "gate" and len(words) >= 4:
            name, kind, pins = words[1], words[2], words[3:]
        elif words[0] == "flop" and len(words) == 4:
            name, kind, pins = words[1], "flop", words[2:]
        elif words[0] == "move" and len(words) == 4:
            moves.append((words[1], words[2], words[3]))
            continue
        elif words[0] == "first" and len(words) == 2:
            first.append(words[1])
            continue
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
        if kind not in SPARE_TYPES:
            fail(f"{path}:{number}: no spare of type {kind}")
        connections = {}
        anchor = None
        for pin in pins:
            if pin.startswith("anchor="):
                anchor = pin.split("=", 1)[1]
                continue
            if "=" not in pin:
                fail(f"{path}:{number}: cannot read '{pin}'")
            pin_name, net = pin.split("=", 1)
            connections[pin_name] = net
        if anchor is not None and anchor not in connections:
            fail(f"{path}:{number}: anchor {anchor} is not a pin of {name}")
        gates.append({"name": name, "kind": kind, "pins": connections, "anchor": anchor})
    if not gates:
        fail(f"{path}: no gates")
    return gates, moves, first


def read_def(path, lef_sizes):
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = lef_sizes.get(master, (0.0, 0.0))
                    cells[name] = {"master": master, "x": int(x) / 1000, "y": int(y) / 1000,
                                   "orient": orient, "center": (int(x) / 1000 + width / 2, int(y) / 1000 + height / 2)}
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                if current is not None:
                    head = line.split("+", 1)[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        nets[current].append((instance, pin))
                    if "+" in line or line.rstrip().endswith(";"):
                        current = None
    if not cells or not nets:
        fail(f"{path}: no components or nets")
    return cells, nets


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--first", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()

    gates, moves, first = read_patch(args.patch)
    cells, nets = read_def(args.def_path, lef_sizes(args.lef))

    def pin_places(net):
        places = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            if instance not in cells:
                fail(f"net {net}: instance {instance} is not placed")
            places.append(cells[instance]["center"])
        return places

    # Existing nets and new nets
    for gate in gates:
        for pin, spec in gate["pins"].items():
            if spec.startswith("<") or spec == "LOW":
                continue
            for net in spec.split("|"):
                if def_name(net) not in nets:
                    fail(f"gate {gate['name']} pin {pin}: net {net} is not in the layout")
    for instance, pin, spec in moves:
        if instance not in cells:
            fail(f"move: instance {instance} is not in the layout")
        if not spec.startswith("<"):
            fail(f"move {instance} {pin}: only a new net can be given")
    drivers = {}
    for gate in gates:
        for pin, spec in gate["pins"].items():
            if spec.startswith("<") and (pin in OUTPUT_PINS):
                if spec in drivers:
                    fail(f"net {spec} has two drivers")
                drivers[spec] = gate["name"]
    for gate in gates:
        for pin, spec in gate["pins"].items():
            if spec.startswith("<") and spec not in drivers:
                fail(f"net {spec} has no driver")
    flops = [gate for gate in gates if gate["kind"] == "flop"]

    # Free spares: every input on the group's tie net, no output net
    low_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if re.fullmatch(r"spare_\d+_tie", instance) and pin == "LO":
                low_of[instance.rsplit("_", 1)[0]] = net
    free = {}
    for name, cell in cells.items():
        match = re.fullmatch(r"(spare_\d+)_([a-z0-9]+)_\d+", name)
        if not match or match.group(2) == "tie":
            continue
        free.setdefault(match.group(2), []).append(name)
    connected = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                connected.setdefault(instance, {})[pin] = net
    for kind, names in free.items():
        kept = []
        for name in names:
            group = re.match(r"(spare_\d+)_", name).group(1)
            pins = connected.get(name, {})
            if kind == "flop":
                ok = pins.get("D") == low_of.get(group)
            else:
                ok = all(net == low_of.get(group) for pin, net in pins.items() if pin not in OUTPUT_PINS) \
                    and not any(pin in OUTPUT_PINS for pin in pins)
            if ok:
                kept.append(name)
        free[kind] = kept

    # Places: each gate moves to the mean of the pins it joins
    every_place = [place for gate in gates for spec in gate["pins"].values()
                   if not spec.startswith("<") and spec != "LOW"
                   for net in spec.split("|") for place in pin_places(def_name(net))]
    middle = (sum(p[0] for p in every_place) / len(every_place), sum(p[1] for p in every_place) / len(every_place))
    place = {gate["name"]: middle for gate in gates}
    chosen = {}

    def pin_target(gate, spec):
        if spec == "LOW":
            return None
        if spec.startswith("<"):
            points = [place[other["name"]] for other in gates if other is not gate and spec in other["pins"].values()]
            points += [cells[instance]["center"] for instance, pin, net in moves if net == spec]
            if not points:
                return None
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for net in spec.split("|"):
            for point in pin_places(def_name(net)):
                if best is None or distance(point, place[gate["name"]]) < distance(best, place[gate["name"]]):
                    best = point
        return best

    def target(gate):
        specs = [gate["pins"][gate["anchor"]]] if gate["anchor"] else gate["pins"].values()
        points = [point for point in (pin_target(gate, spec) for spec in specs) if point]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for _ in range(30):
        for gate in gates:
            place[gate["name"]] = target(gate)

    # Nearest free spare of each type, two passes
    for _ in range(2):
        for gate in gates:
            kind = gate["kind"]
            if gate["name"] in chosen:
                free[kind].append(chosen.pop(gate["name"]))
            want = target(gate) if len(chosen) else place[gate["name"]]
            if not free.get(kind):
                fail(f"no free spare of type {kind} for {gate['name']}")
            best = min(free[kind], key=lambda name: (distance(cells[name]["center"], want), name))
            free[kind].remove(best)
            chosen[gate["name"]] = best
            place[gate["name"]] = cells[best]["center"]

    # Connections
    flop_q = {}
    for flop in flops:
        spare = chosen[flop["name"]]
        q_nets = [net for net, pins in nets.items() if (spare, "Q") in pins]
        if len(q_nets) != 1:
            fail(f"spare flop {spare} has no Q net")
        flop_q[flop["pins"]["Q"]] = q_nets[0]
    lines = []
    touched = []

    def net_of(gate, spec):
        if spec == "LOW":
            return low_of[re.match(r"(spare_\d+)_", chosen[gate["name"]]).group(1)]
        if spec in flop_q:
            return flop_q[spec]
        if spec.startswith("<"):
            return "eco_" + spec.strip("<>")
        options = [def_name(net) for net in spec.split("|")]
        here = place[gate["name"]]
        return min(options, key=lambda net: (min(distance(p, here) for p in pin_places(net)), options.index(net)))

    for spec in drivers:
        if spec not in flop_q:
            lines.append(f"create {net_of(None, spec)}")
            touched.append(net_of(None, spec))
    rows = []
    for gate in gates:
        spare = chosen[gate["name"]]
        group = re.match(r"(spare_\d+)_", spare).group(1)
        if low_of[group] not in touched:
            touched.append(low_of[group])
        for pin, spec in gate["pins"].items():
            if gate["kind"] == "flop" and pin == "Q":
                continue
            net = net_of(gate, spec)
            if spec == "LOW":
                continue
            lines.append(f"connect {spare} {pin} {net}")
            if net not in touched:
                touched.append(net)
        cell = cells[spare]
        inputs = ", ".join(f"{pin} {net_of(gate, spec)}" for pin, spec in gate["pins"].items()
                           if pin not in OUTPUT_PINS)
        output = ", ".join(f"{pin} {net_of(gate, spec)}" for pin, spec in gate["pins"].items() if pin in OUTPUT_PINS)
        rows.append((spare, cell["master"].replace("sky130_fd_sc_hd__", ""), cell["x"], cell["y"], cell["orient"],
                     gate["name"], inputs, output,
                     distance(cell["center"], target(gate))))
    for instance, pin, spec in moves:
        old = [net for net, pins in nets.items() if (instance, pin) in pins]
        if len(old) != 1:
            fail(f"move: pin {instance} {pin} is on no net")
        if old[0] not in touched:
            touched.append(old[0])
        lines.append(f"connect {instance} {pin} {net_of(None, spec)}")

    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(touched) + "\n")
    first_nets = [def_name(net) if not net.startswith("<") else net_of(None, net) for net in first]
    for net in first_nets:
        if net not in touched:
            fail(f"first: net {net} is not touched by the patch")
    with open(args.first, "w") as handle:
        handle.write("".join(net + "\n" for net in first_nets))
    with open(args.spares, "w") as handle:
        handle.write("spare\ttype\tx_um\ty_um\torient\tfunction\tinputs\toutput\tfrom_target_um\n")
        for row in rows:
            handle.write("\t".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    print(f"plan: {len(gates)} spares, {len(lines)} edits, {len(touched)} touched nets")


if __name__ == "__main__":
    main()
