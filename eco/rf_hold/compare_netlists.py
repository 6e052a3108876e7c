#!/usr/bin/env python3
"""Compare a netlist with its changed version endpoint by endpoint and write a layout patch.

Endpoints are registers (flops, latches, clock gates), SRAM input pins and output ports, each
judged by the fan-in cone of its pins down to register outputs, ports, macro outputs and
constants. Flat resynthesis rebuilds much unchanged logic in another shape, so cones are
matched by function: every net gets a random simulation signature, and a net of the new
netlist takes an old net of the same signature only once the two are proven equal, either
gate by gate or by exhaustive evaluation of both cones down to shared cut nets. What cannot
be proven counts as changed. The patch copies the new cone of each changed pin and reuses
every proven old net, so only the logic that really differs is added.
"""

import argparse
import os
import subprocess
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def fail(message):
    sys.exit(f"FAIL: {message}")


# Liberty
def compile_function(text, cell, pin):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
        fail(f"{cell}/{pin}: function '{text}' not understood")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("1", "0"):
        return [], (lambda value: (lambda *args: MASK if value else 0))(expression.strip() == "1")
    code = compile(f"lambda {', '.join(names)}: ({expression})", f"{cell}/{pin}", "eval")
    return names, eval(code)


def read_liberty(paths):
    """Pins, their directions and functions, and the kind of every cell."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|\bdirection\s*:\s*"?(\w+)"?|'
                       r'\bclock_gating_integrated_cell\b|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        text = open(path).read()
        stack = []
        cell = None
        for match in token.finditer(text):
            word = match.group(0)
            if word == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
                continue
            if match.group(1):
                kind, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "buses": set(), "kind": "logic", "text": {}})
                elif cell and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell["kind"] = "register"
                continue
            if cell is None:
                continue
            group = stack[-1]
            if word.startswith("clock_gating"):
                cell["kind"] = "register"
            elif match.group(3) and group[0] in ("pin", "bus") and len(stack) == 3:
                cell["pins"][group[1]] = match.group(3)
                if group[0] == "bus":
                    cell["buses"].add(group[1])
            elif match.group(4) is not None and group[0] == "pin" and len(stack) == 3:
                cell["text"][group[1]] = match.group(4).strip()
        if stack:
            fail(f"{path}: {len(stack)} groups left open")
    for name, cell in cells.items():
        cell["functions"] = {}
        if cell["kind"] != "logic":
            continue
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        for pin in outputs:
            if pin in cell["text"]:
                cell["functions"][pin] = compile_function(cell["text"][pin], name, pin)
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if outputs and not inputs:
            cell["kind"] = "tie"
    return cells


# Verilog
def layout_name(text):
    """Name as the layout database keeps it: an escaped identifier's brackets are escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0].replace("[", "\\[").replace("]", "\\]")
    return text


def split_statements(text):
    statements, current, index = [], [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    statements.append("".join(current))
    return statements


def split_connections(body, where):
    pins = {}
    position = 0
    pattern = re.compile(r"\.(\w+)\s*\(")
    while True:
        position = body.find(".", position)
        if position < 0:
            break
        match = pattern.match(body, position)
        if not match:
            fail(f"{where}: unparsed connection near '{body[position:position + 40]}'")
        index, depth = match.end(), 1
        while index < len(body) and depth:
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        if depth:
            fail(f"{where}: unclosed connection of pin {match.group(1)}")
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    leftover = re.sub(r"\.\w+\s*\((?:\\\S+\s|[^()])*\)", "", body).replace(",", "").strip()
    if leftover:
        fail(f"{where}: unparsed text '{leftover[:40]}'")
    return pins


def expression_bits(expression, where):
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"{where}: unparsed concatenation {expression[:60]}")
        parts = re.findall(r"\\\S+\s|[^,\s][^,]*", expression[1:-1] + " ")
        return [layout_name(part) for part in parts if part.strip()]
    if re.search(r"'[bhd]", expression):
        fail(f"{where}: constant {expression} in a connection")
    return [layout_name(expression)]


def read_verilog(path, liberty):
    """Ports, cells, and the driver and loads of every net of a flat netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    netlist = {"ports": {}, "cells": {}, "driver": {}, "loads": defaultdict(list)}
    modules = 0
    for statement in split_statements(text):
        statement = re.sub(r"^\s*endmodule\b", "", statement)
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module; the comparison takes a flat netlist")
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed declaration {statement.strip()[:60]}")
            for name in (layout_name(part) for part in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist["ports"][f"{name}[{bit}]"] = head
                else:
                    netlist["ports"][name] = head
            continue
        if head in ("wire", "reg"):
            continue
        if head in KEYWORDS:
            fail(f"{path}: unsupported statement '{head}'")
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement.strip()[:60]}")
        master, name, body = match.group(1), layout_name(match.group(2)), match.group(3)
        if name in netlist["cells"]:
            fail(f"{path}: cell {name} twice")
        if master not in liberty:
            if body.strip():
                fail(f"{path}: cell {name} of unknown master {master}")
            continue
        library = liberty[master]
        pins = {}
        for pin, expression in split_connections(body, f"{path}: {name}").items():
            if pin not in library["pins"]:
                fail(f"{path}: {name} ({master}) has no pin {pin}")
            bits = expression_bits(expression, f"{path}: {name}.{pin}")
            if pin in library["buses"]:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                fail(f"{path}: {name}.{pin} takes {len(bits)} nets")
        netlist["cells"][name] = {"master": master, "pins": pins}
    if modules != 1:
        fail(f"{path}: no module")
    for name, cell in netlist["cells"].items():
        directions = liberty[cell["master"]]["pins"]
        for pin, net in cell["pins"].items():
            direction = directions[pin.split("[")[0]]
            if direction == "output":
                if net in netlist["driver"]:
                    fail(f"{path}: net {net} has two drivers")
                netlist["driver"][net] = (name, pin)
            elif direction == "input":
                netlist["loads"][net].append((name, pin))
            else:
                fail(f"{path}: {name}.{pin} is {direction}")
    for port, direction in netlist["ports"].items():
        if direction == "input":
            if port in netlist["driver"]:
                fail(f"{path}: input port {port} is driven by {netlist['driver'][port][0]}")
            netlist["driver"][port] = ("PORT", port)
    undriven = sorted(net for net in netlist["loads"] if net not in netlist["driver"])
    if undriven:
        cell, pin = netlist["loads"][undriven[0]][0]
        fail(f"{path}: {len(undriven)} nets have loads and no driver, such as {undriven[0]} at {cell}/{pin}")
    return netlist


def family(master):
    """Function of a master, without the drive strength; scan flops as their plain twins."""
    return re.sub(r"^s(df)", r"\1", re.sub(r"_\d+$", "", master.split("__")[-1]))


class Netlist:
    def __init__(self, path, liberty, macros):
        self.path = path
        self.data = read_verilog(path, liberty)
        self.cells = self.data["cells"]
        self.driver = self.data["driver"]
        self.liberty = liberty
        self.macros = macros
        self.values = {}

    def master(self, cell):
        return self.cells[cell]["master"]

    def kind(self, cell):
        if self.master(cell) in self.macros:
            return "macro"
        return self.liberty[self.master(cell)]["kind"]

    def inputs(self, cell):
        directions = self.liberty[self.master(cell)]["pins"]
        return sorted((pin, net) for pin, net in self.cells[cell]["pins"].items()
                      if directions[pin.split("[")[0]] == "input")

    def leaf(self, net):
        """Leaf key of a net, or None where a logic gate drives it."""
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        cell, pin = driver
        if cell == "PORT":
            return f"port:{net}"
        kind = self.kind(cell)
        if kind in ("register", "macro"):
            return f"{kind}:{cell}/{pin}"
        if kind == "tie" or pin not in self.liberty[self.master(cell)]["functions"]:
            if kind == "tie":
                return f"const:{self.liberty[self.master(cell)]['text'].get(pin, '?')}"
            fail(f"{self.path}: {cell} ({self.master(cell)}) output {pin} has no function")
        return None

    def gate(self, net):
        """Function and input nets of the gate that drives a net."""
        cell, pin = self.driver[net]
        names, function = self.liberty[self.master(cell)]["functions"][pin]
        pins = self.cells[cell]["pins"]
        missing = [name for name in names if name not in pins]
        if missing:
            fail(f"{self.path}: {cell} has open inputs {missing}")
        return function, [pins[name] for name in names]

    def buffer_input(self, net):
        """Input net of a non-inverting single-input gate that drives a net, or None."""
        if self.leaf(net) is not None:
            return None
        cell, pin = self.driver[net]
        names, _ = self.liberty[self.master(cell)]["functions"][pin]
        text = self.liberty[self.master(cell)]["text"][pin]
        if len(names) == 1 and text.strip("() ") == names[0]:
            return self.cells[cell]["pins"][names[0]]
        return None

    def root(self, net):
        """Net at the start of the buffer chain that drives a net."""
        seen = 0
        while True:
            source = self.buffer_input(net)
            if source is None:
                return net
            net = source
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: buffer loop at {net}")

    def signature(self, top):
        """Simulation value of a net under random leaf values that depend on the leaf's name only."""
        stack = [(top, False)]
        open_nets = set()
        values = self.values
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf.startswith("const:"):
                    values[net] = MASK if leaf == "const:1" else 0
                elif leaf.startswith("undriven:"):
                    values[net] = 0
                else:
                    values[net] = int.from_bytes(hashlib.shake_256(leaf.encode()).digest(WIDTH // 8), "big")
                continue
            function, sources = self.gate(net)
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                for source in sources:
                    if source in open_nets:
                        fail(f"{self.path}: combinational loop through {self.driver[net][0]}")
                    if source not in values:
                        stack.append((source, False))
                continue
            open_nets.discard(net)
            values[net] = function(*(values[source] for source in sources)) & MASK
        return values[top]


# Proofs
def cover(function, count):
    """On-set rows of a gate's truth table, for BLIF."""
    rows = []
    for index in range(1 << count):
        bits = [(index >> (count - 1 - position)) & 1 for position in range(count)]
        if function(*bits) & 1:
            rows.append("".join(str(bit) for bit in bits) + " 1")
    return rows


class Matcher:
    """Old nets proven equal to nets of the new netlist.

    Each new net is paired with an old net of the same signature, and each endpoint pin with
    its old pin. One miter holds every pair; a combinational sweep with SAT (ABC's fraig)
    turns each proven pair's output into constant 0. A pair that it leaves open is unequal.
    """

    def __init__(self, old, new, workdir, backtracks):
        self.old = old
        self.new = new
        self.workdir = workdir
        self.backtracks = backtracks
        self.rep = {}
        self.pairs = []
        self.proven = set()
        by_signature = {}
        self.old_leaves = {}
        for net in sorted(old.driver):
            leaf = old.leaf(net)
            if leaf is not None and not leaf.startswith(("const:", "undriven:")):
                self.old_leaves[leaf] = net
            if old.root(net) == net:
                value = old.signature(net)
                if value not in (0, MASK):
                    by_signature.setdefault(value, net)
        self.candidate = {}
        for net in sorted(new.driver):
            if new.leaf(net) is None and new.buffer_input(net) is None:
                old_net = by_signature.get(new.signature(net))
                if old_net is not None:
                    self.candidate[net] = old_net

    def add_pair(self, new_net, old_net):
        self.pairs.append((new_net, self.old.root(old_net)))

    def prove(self):
        """Run the sweep over every pair; fills self.proven and the new nets' old twins."""
        for net, old_net in sorted(self.candidate.items()):
            self.pairs.append((net, old_net))
        names = {}
        lines = []
        inputs = []

        def name_of(side, net):
            key = (side, net)
            if key in names:
                return names[key]
            netlist = self.old if side == "o" else self.new
            leaf = netlist.leaf(net)
            if leaf is not None and not leaf.startswith(("const:", "undriven:")):
                key_name = "i" + hashlib.sha1(leaf.encode()).hexdigest()[:16]
                if key_name not in names.values():
                    inputs.append(key_name)
                names[key] = key_name
                return key_name
            names[key] = f"{side}{len(names)}"
            return names[key]

        emitted = set()
        for side, netlist in (("o", self.old), ("n", self.new)):
            for net in sorted(netlist.driver):
                target = name_of(side, net)
                if target in emitted or target.startswith("i"):
                    continue
                emitted.add(target)
                leaf = netlist.leaf(net)
                if leaf is not None:
                    lines.append(f".names {target}")
                    if leaf == "const:1":
                        lines.append("1")
                    continue
                function, sources = netlist.gate(net)
                lines.append(".names " + " ".join(name_of(side, source) for source in sources) + f" {target}")
                lines.extend(cover(function, len(sources)))
        outputs = []
        for index, (new_net, old_net) in enumerate(self.pairs):
            a, b = name_of("n", new_net), name_of("o", old_net)
            for side, net, name in (("n", new_net, a), ("o", old_net, b)):
                if name not in emitted and not name.startswith("i"):
                    emitted.add(name)
                    lines.append(f".names {name}")
            outputs.append(f"m{index}")
            lines += [f".names {a} {b} m{index}", "10 1", "01 1"]
        miter = f"{self.workdir}/miter.blif"
        swept = f"{self.workdir}/miter_swept.blif"
        with open(miter, "w") as out:
            out.write(".model miter\n.inputs " + " ".join(sorted(set(inputs))) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(lines) + "\n.end\n")
        command = f"read_blif {miter}; strash; fraig -C {self.backtracks}; write_blif {swept}"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if result.returncode or not os.path.exists(swept):
            fail(f"the sweep of {miter} failed: {result.stdout[-400:]} {result.stderr[-400:]}")
        zero = set()
        text = open(swept).read().split("\n")
        for index, line in enumerate(text):
            words = line.split()
            if len(words) == 2 and words[0] == ".names" and words[1].startswith("m"):
                following = text[index + 1].strip() if index + 1 < len(text) else ""
                if following in ("", "0") or following.startswith("."):
                    zero.add(words[1])
        for index, pair in enumerate(self.pairs):
            if f"m{index}" in zero:
                self.proven.add(pair)
        for net, old_net in self.candidate.items():
            if (net, old_net) in self.proven:
                self.rep[net] = old_net
        return len(self.pairs), len(self.proven)

    def match(self, net):
        """Old net proven equal to a new net, or None."""
        leaf = self.new.leaf(net)
        if leaf is not None:
            old_net = self.old_leaves.get(leaf)
            return self.old.root(old_net) if old_net else None
        source = self.new.buffer_input(net)
        if source is not None:
            return self.match(self.new.root(net))
        return self.rep.get(net)

    def equal(self, net, old_net):
        old_net = self.old.root(old_net)
        if self.match(net) == old_net:
            return True
        return (net, old_net) in self.proven


# Patch
class Patch:
    def __init__(self, new, matcher, old_registers):
        self.new = new
        self.matcher = matcher
        self.old_registers = old_registers
        self.cells = {}
        self.registers = {}
        self.connections = set()
        self.resolved = {}

    def resolve(self, net):
        """Layout reference of a new net: ('net', old net) or ('new', net), adding cells as needed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            rep = self.matcher.match(current)
            leaf = self.new.leaf(current)
            if rep is not None and not (leaf or "").startswith("const:"):
                self.resolved[current] = ("net", rep)
                stack.pop()
                continue
            cell, pin = self.new.driver.get(current, (None, None))
            if cell is None or cell == "PORT":
                fail(f"net {current} of the new netlist has no source in the layout")
            kind = self.new.kind(cell)
            if kind == "register":
                if cell in self.old_registers:
                    fail(f"output {cell}/{pin} of a kept register is not in the layout")
                self.registers[cell] = self.new.master(cell)
                self.resolved[current] = ("new", current)
                stack.pop()
                continue
            if kind == "macro":
                fail(f"macro output {cell}/{pin} is not in the layout")
            waiting = [source for _, source in self.new.inputs(cell) if source not in self.resolved]
            if waiting:
                stack.extend(waiting)
                continue
            self.add(cell)
            stack.pop()
        return self.resolved[net]

    def add(self, cell):
        if cell in self.cells:
            return
        self.cells[cell] = self.new.master(cell)
        for pin, net in sorted(self.new.cells[cell]["pins"].items()):
            if self.new.driver.get(net) == (cell, pin):
                self.resolved.setdefault(net, ("new", net))
                self.connections.add((cell, pin, ("new", net)))
            else:
                self.connections.add((cell, pin, self.resolve(net)))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout-only", nargs="*", default=[],
                        help="patterns of registers that only the layout has (lockup latches)")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="patterns of output ports that the layout drives and the netlists tie (scan outputs)")
    parser.add_argument("--workdir", required=True, help="folder for the miter and its sweep")
    parser.add_argument("--backtracks", type=int, default=1000, help="SAT backtracks for each pair")
    parser.add_argument("--patch", required=True, help="patch for the layout stage, one Tcl list a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    macros = {name for name in liberty if name.startswith("sky130_sram")}
    old = Netlist(args.old, liberty, macros)
    new = Netlist(args.new, liberty, macros)
    if old.data["ports"] != new.data["ports"]:
        fail(f"the ports differ: {sorted(set(old.data['ports']) ^ set(new.data['ports']))[:8]}")
    def endpoints(netlist):
        found = {}
        for cell in netlist.cells:
            if netlist.kind(cell) in ("register", "macro"):
                found[cell] = netlist.kind(cell)
        return found

    old_endpoints, new_endpoints = endpoints(old), endpoints(new)
    layout_only = {name for name in old_endpoints
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.layout_only)}
    added = sorted(name for name in new_endpoints if name not in old_endpoints)
    removed = sorted(name for name in old_endpoints if name not in new_endpoints and name not in layout_only)
    if any(new_endpoints[name] == "macro" for name in added + removed):
        fail("the macros differ")

    # Endpoint pins, each paired with its pin in the layout
    os.makedirs(args.workdir, exist_ok=True)
    matcher = Matcher(old, new, args.workdir, args.backtracks)
    pins = []
    for name in sorted(set(old_endpoints) & set(new_endpoints)):
        old_family, new_family = family(old.master(name)), family(new.master(name))
        if old_family != new_family:
            fail(f"register {name} changes from {old_family} to {new_family}; a master swap is not patched")
        old_pins = dict(old.inputs(name))
        for pin, net in new.inputs(name):
            if pin not in old_pins:
                fail(f"{name}/{pin} is not connected in the layout")
            pins.append((name, pin, net, old.root(old_pins[pin])))
    ports = []
    for port, direction in sorted(new.data["ports"].items()):
        if direction != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_ports):
            continue
        if port not in old.driver or port not in new.driver:
            fail(f"output port {port} is undriven")
        ports.append((port, old.root(port)))
    for _, _, net, old_net in pins:
        matcher.add_pair(net, old_net)
    for port, old_net in ports:
        matcher.add_pair(port, old_net)
    pair_count, proven_count = matcher.prove()

    changed, kept, reasons = {}, 0, defaultdict(int)
    for name, pin, net, old_net in pins:
        if matcher.equal(net, old_net):
            kept += 1
            continue
        reason = "simulation differs" if new.signature(net) != old.signature(old_net) else "equal in simulation, not proven"
        reasons[reason] += 1
        changed.setdefault(name, []).append(f"{pin} ({reason})")
    changed_ports = [port for port, old_net in ports if not matcher.equal(port, old_net)]
    if changed_ports:
        fail(f"output ports change ({', '.join(changed_ports[:8])}); reconnecting a port is not patched")

    # Cones of the changed and added endpoints
    patch = Patch(new, matcher, set(old_endpoints))
    reconnections = []
    for name, changed_pins in changed.items():
        for pin in (entry.split()[0] for entry in changed_pins):
            reconnections.append((name, pin, patch.resolve(new.cells[name]["pins"][pin])))
    for name in added:
        patch.registers[name] = new.master(name)
    done = set()
    while set(patch.registers) - done:
        for name in sorted(set(patch.registers) - done):
            done.add(name)
            for pin, net in sorted(new.cells[name]["pins"].items()):
                if new.driver.get(net) == (name, pin):
                    patch.resolved[net] = ("new", net)
                    patch.connections.add((name, pin, ("new", net)))
                else:
                    patch.connections.add((name, pin, patch.resolve(net)))
    stray = sorted(set(patch.registers) - set(added))
    if stray:
        fail(f"registers {stray[:4]} are new but were not found by the register comparison")

    # Patch file
    lines = [f"# generated by eco/rf_hold/compare_netlists.py from {args.old} and {args.new}"]
    for name, master in sorted(patch.registers.items()):
        lines.append(f"register {tcl_word(name)} {master}")
    for name, master in sorted(patch.cells.items()):
        lines.append(f"cell {tcl_word(name)} {master}")
    for cell, pin, (kind, net) in sorted(patch.connections):
        lines.append(f"connect {tcl_word(cell)} {pin} {kind} {tcl_word(net)}")
    for cell, pin, (kind, net) in sorted(reconnections):
        lines.append(f"reconnect {tcl_word(cell)} {pin} {kind} {tcl_word(net)}")
    for name in removed:
        lines.append(f"remove_register {tcl_word(name)}")
    with open(args.patch, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report
    masters = defaultdict(int)
    for master in list(patch.cells.values()) + list(patch.registers.values()):
        masters[master] += 1
    reused = {net for _, _, (kind, net) in list(patch.connections) + reconnections if kind == "net"}
    with open(args.report, "w") as out:
        out.write("# generated by eco/rf_hold/compare_netlists.py\n")
        out.write(f"old {args.old}: {len(old.cells)} cells, {len(old_endpoints)} registers and macros\n")
        out.write(f"new {args.new}: {len(new.cells)} cells, {len(new_endpoints)} registers and macros\n")
        out.write(f"registers_added {len(added)}\n")
        out.write(f"registers_removed {len(removed)}\n")
        out.write(f"registers_changed {len(changed)}\n")
        out.write(f"endpoint_pins_kept {kept}\n")
        out.write(f"endpoint_pins_changed {sum(len(entries) for entries in changed.values())}\n")
        for reason in sorted(reasons):
            out.write(f"  {reason}: {reasons[reason]}\n")
        out.write(f"output_ports_changed {len(changed_ports)}\n")
        out.write(f"pairs_proven {proven_count} of {pair_count}\n")
        out.write(f"cells_to_add {len(patch.cells) + len(patch.registers)}\n")
        out.write(f"layout_nets_reused {len(reused)}\n")
        out.write(f"pins_to_reconnect {len(reconnections)}\n\n")
        out.write("Cells to add by master\n")
        for master in sorted(masters):
            out.write(f"  {master:36s} {masters[master]:5d}\n")
        out.write("\nRegisters added\n")
        for name in added:
            out.write(f"  {name} {new.master(name)}\n")
        out.write("\nRegisters removed\n")
        for name in removed:
            out.write(f"  {name}\n")
        out.write("\nEndpoints changed, with the pins whose cone changed\n")
        for name, entries in sorted(changed.items()):
            out.write(f"  {name} {', '.join(entries)}\n")
    print(f"registers added {len(added)}, removed {len(removed)}, changed {len(changed)}; "
          f"cells to add {len(patch.cells) + len(patch.registers)}, pins to reconnect {len(reconnections)}")


if __name__ == "__main__":
    main()
