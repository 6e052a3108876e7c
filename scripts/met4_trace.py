#!/usr/bin/env python3
"""Nets on met4 in a band along the west edge of an SRAM, by unit and kind, for one or more routed DEFs."""
import argparse
import collections
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import LAYERS, NUMBER, DefError, gcell_edges, read_header, read_wiring, section  # noqa: E402

MET4 = LAYERS.index("met4")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PORT = "PIN"

KINDS = ["SRAM data out", "SRAM address/control in", "SRAM write data in", "clock", "gated clock",
         "gate enable", "scan", "reset", "logic", "spare"]

# Cells the kind and unit are traced through
PASS_THROUGH = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\d+|clkdlybuf4s\d+)_\d+$")
CLOCK_TREE = re.compile(r"^(clk_|clkbuf_|sram_clock_buffer_|u_\w+_gate_(leaf|middle|region|head|trunk)_)")
SCAN_CELLS = re.compile(r"^scan_(in_buffer|out_buffer|lockup)_")
SRAM_CONTROL = re.compile(r"^(addr|csb|web|wmask|spare_wen)\d*(\[\d+\])?$")
SRAM_DATA_IN = re.compile(r"^din\d*(\[\d+\])?$")


class Macro:
    def __init__(self, name, kind, size, pins):
        self.name, self.kind, self.size, self.pins = name, kind, size, pins

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]

    def signal_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    macros, layers = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1(?!\S)", text, re.M | re.S):
            body = found.group(2)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
                pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
                layers[found.group(1)] = (direction.group(1) if direction else None,
                                          float(pitch.group(1)) if pitch else None)
        for found in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1(?!\S)", text, re.M | re.S):
            body = found.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1(?!\S)", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[found.group(1)] = Macro(found.group(1), kind.group(1) if kind else "CORE",
                                           (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins)
    if "met4" not in layers:
        raise DefError("no routing layer met4 in the LEFs (the technology LEF is missing)")
    if layers["met4"][0] not in ("VERTICAL", "HORIZONTAL"):
        raise DefError("met4 has no DIRECTION in the technology LEF")
    return macros, layers


def read_components(body):
    components = {}
    placed = re.compile(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\w+)")
    for statement in body.split(";"):
        tokens = statement.split(None, 3)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise DefError(f"unparsed component statement '{statement.strip()[:80]}'")
        found = placed.search(statement)
        where = (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None
        components[tokens[1]] = (tokens[2], where)
    return components


def read_pins(body):
    pins = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"unparsed pin statement '{' '.join(tokens[:8])}'")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        found = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)", statement)
        pins[tokens[1]] = (direction.group(1) if direction else "INPUT",
                           (int(found.group(1)), int(found.group(2))) if found else None)
    return pins


def read_nets(body, known):
    nets = []
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"unparsed net statement '{' '.join(tokens[:8])}'")
        name = tokens[1]
        count = len(tokens)
        ends = []
        position = 2
        while position < count and tokens[position] != "+":
            if tokens[position] != "(" or ")" not in tokens[position:]:
                raise DefError(f"unparsed connection in net {name} near '{' '.join(tokens[position:position + 4])}'")
            close = tokens.index(")", position)
            if close - position < 3:
                raise DefError(f"unparsed connection in net {name} near '{' '.join(tokens[position:close + 1])}'")
            ends.append((tokens[position + 1], tokens[position + 2]))
            position = close + 1
        use = "SIGNAL"
        wires = []
        while position < count:
            keyword = tokens[position + 1] if position + 1 < count else ""
            position += 2
            if keyword in WIRING:
                position = read_wiring(tokens, position, name, known, wires)
                continue
            if keyword == "SUBNET":
                raise DefError(f"net {name} has SUBNET wiring, which is not read")
            if keyword == "USE" and position < count:
                use = tokens[position]
            while position < count and tokens[position] != "+":
                position += 1
        met4 = [wire[1:] for wire in wires if wire[0] == MET4]
        nets.append((name, ends, use, met4))
    return nets


class Layout:
    """One routed DEF with its connectivity, each net's met4 wires, and a unit for every cell."""

    def __init__(self, path, macros, layers, label):
        self.path, self.label, self.macros = path, label, macros
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise DefError(f"cannot read: {error.strerror}")
        nets = section(text, "NETS")
        components = section(text, "COMPONENTS")
        if not nets:
            raise DefError("no NETS section")
        if not components:
            raise DefError("no COMPONENTS section")
        pins = section(text, "PINS")
        self.units, self.die, tracks, grid, _ = read_header(text[:components[0]])
        self.components = read_components(text[components[1]:components[2]])
        self.ports = read_pins(text[pins[1]:pins[2]]) if pins else {}
        self.nets = read_nets(text[nets[1]:nets[2]], set(tracks))
        del text

        unknown = sorted({cell for cell, _ in self.components.values() if cell not in macros})
        if unknown:
            raise DefError(f"{len(unknown)} cells not in the LEFs, such as {', '.join(unknown[:3])}")
        if not any(net[3] for net in self.nets):
            raise DefError(f"no routed met4 wire in {len(self.nets)} nets")

        # Gcells and met4 tracks across its preferred direction
        xs, ys = [p[0] for p in self.die], [p[1] for p in self.die]
        if not (grid["X"] and grid["Y"]):
            raise DefError("no GCELLGRID")
        self.xedges = gcell_edges(grid["X"], min(xs), max(xs))
        self.yedges = gcell_edges(grid["Y"], min(ys), max(ys))
        self.vertical = layers["met4"][0] == "VERTICAL"
        axis = "X" if self.vertical else "Y"
        if not tracks.get("met4", {}).get(axis):
            raise DefError(f"no TRACKS {axis} for met4, its preferred direction")
        self.met4_tracks = np.sort(np.concatenate(tracks["met4"][axis]))
        self.connect()
        self.assign_units()

    # Connectivity
    def pin_direction(self, instance, pin):
        if instance == PORT:
            direction = self.ports.get(pin, ("INPUT", None))[0]
            return "OUTPUT" if direction == "INPUT" else "INPUT"
        cell = self.components.get(instance)
        if cell is None:
            raise DefError(f"net pin on unknown instance {instance}")
        entry = self.macros[cell[0]].pins.get(pin)
        if entry is None:
            raise DefError(f"pin {pin} is not in the LEF of {cell[0]} ({instance})")
        return entry[0]

    def connect(self):
        self.drivers, self.loads = [], []
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for index, (_, ends, use, _) in enumerate(self.nets):
            drivers, loads = [], []
            for instance, pin in ends:
                if instance == "*" or use in ("POWER", "GROUND"):
                    continue
                if self.pin_direction(instance, pin) == "OUTPUT":
                    drivers.append((instance, pin))
                    if instance != PORT:
                        self.outputs[instance].append(index)
                else:
                    loads.append((instance, pin))
                    if instance != PORT:
                        self.inputs[instance].append(index)
            self.drivers.append(drivers)
            self.loads.append(loads)

    def cell(self, instance):
        return None if instance == PORT else self.macros[self.components[instance][0]]

    def passes_through(self, instance):
        cell = self.cell(instance)
        return (cell is not None and bool(PASS_THROUGH.search(cell.name))
                and len(cell.outputs()) == 1 and len(cell.signal_inputs()) == 1)

    def logical_driver(self, index):
        # Back through buffers and inverters to the cell that makes the signal
        seen = set()
        while index not in seen:
            seen.add(index)
            if not self.drivers[index]:
                return None
            instance, pin = self.drivers[index][0]
            if instance == PORT or not self.passes_through(instance):
                return instance, pin
            upstream = self.inputs.get(instance, [])
            if not upstream:
                return instance, pin
            index = upstream[0]
        return None

    def logical_loads(self, index, memo):
        # Forward through buffers and inverters to the pins that use the signal
        if index in memo:
            return memo[index]
        memo[index] = []
        result = []
        for instance, pin in self.loads[index]:
            if pin == "DIODE":
                continue
            if instance != PORT and self.passes_through(instance):
                for downstream in self.outputs.get(instance, []):
                    result.extend(self.logical_loads(downstream, memo))
            else:
                result.append((instance, pin))
        memo[index] = result
        return result

    def feeds(self, index, depth=6):
        # Named register, macro or port pins that the signal reaches first, through unnamed logic
        frontier, seen = [index], {index}
        for _ in range(depth):
            found, following = set(), []
            for net in frontier:
                for instance, pin in self.loads[net]:
                    if instance == PORT or (instance.startswith("u_") and "." in instance):
                        found.add(end_name((instance, pin)))
                    elif pin != "DIODE":
                        for downstream in self.outputs.get(instance, []):
                            if downstream not in seen:
                                seen.add(downstream)
                                following.append(downstream)
            if found:
                return sorted(found)
            frontier = following
        return []

    # Units
    def assign_units(self):
        self.unit = {}
        for instance in self.components:
            if instance.startswith("u_") and "." in instance:
                self.unit[instance] = instance.split(".")[0]
            elif instance.startswith("spare_"):
                self.unit[instance] = "spare"
            elif CLOCK_TREE.match(instance):
                self.unit[instance] = "clock tree"
            elif SCAN_CELLS.match(instance):
                self.unit[instance] = "scan"
        sources = [instance for instance, unit in self.unit.items()
                   if unit not in ("spare", "clock tree", "scan")]

        # A net named after a register gives its unit to an unnamed driver
        for index, (name, _, _, _) in enumerate(self.nets):
            if name.startswith("u_") and "." in name:
                for instance, _ in self.drivers[index]:
                    if instance != PORT and instance not in self.unit:
                        self.unit[instance] = name.split(".")[0]
                        sources.append(instance)

        # Unnamed cells take the unit of the nearest named cells they feed, then of those that feed them
        self.spread(sources, backward=True)
        self.spread([instance for instance in self.unit if self.unit[instance] not in ("spare", "clock tree")],
                    backward=False)
        for instance in self.components:
            self.unit.setdefault(instance, "unknown")

    def spread(self, frontier, backward):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                unit = self.unit[instance]
                for index in (self.inputs if backward else self.outputs).get(instance, []):
                    for other, _ in (self.drivers if backward else self.loads)[index]:
                        if other != PORT and other not in self.unit:
                            votes[other][unit] += 1
            for other, counter in votes.items():
                best = max(counter.values())
                self.unit[other] = min(unit for unit, count in counter.items() if count == best)
            frontier = list(votes)

    def unit_of(self, instance):
        return "top" if instance == PORT else self.unit[instance]

    def centre(self, instance, pin):
        if instance == PORT:
            return self.ports.get(pin, (None, None))[1]
        cell, where = self.components[instance]
        if where is None:
            return None
        width, height = self.macros[cell].size
        if where[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return where[0] + width * self.units / 2, where[1] + height * self.units / 2

    # Kinds
    def classify(self):
        memo = {}
        gated = self.gated_clock_nets()
        self.kind, self.ends = [], []
        for index, (name, _, use, _) in enumerate(self.nets):
            driver = self.logical_driver(index)
            loads = self.logical_loads(index, memo)
            self.ends.append((driver, loads))
            self.kind.append(self.kind_of(index, use, driver, loads, gated))

    def gated_clock_nets(self):
        gated = set()
        frontier = [index for instance, cell in self.components.items()
                    if cell[0].startswith("sky130_fd_sc_hd__sdlclkp") or cell[0].startswith("sky130_fd_sc_hd__dlclkp")
                    for index in self.outputs.get(instance, [])]
        while frontier:
            index = frontier.pop()
            if index in gated:
                continue
            gated.add(index)
            for instance, _ in self.loads[index]:
                if instance != PORT and self.passes_through(instance):
                    frontier.extend(self.outputs.get(instance, []))
        return gated

    def kind_of(self, index, use, driver, loads, gated):
        direct = self.drivers[index]
        if driver and self.cell(driver[0]) is not None and self.cell(driver[0]).kind == "BLOCK":
            return "SRAM data out"
        instances = [instance for instance, _ in loads] + [instance for instance, _ in direct]
        if instances and all(instance.startswith("spare_") for instance in instances if instance != PORT) \
                and any(instance.startswith("spare_") for instance in instances):
            return "spare"
        clock_pins = []
        for instance, pin in loads:
            cell = self.cell(instance)
            if cell is not None and cell.pins.get(pin, ("", ""))[1] == "CLOCK":
                clock_pins.append(pin)
            elif cell is not None and cell.kind == "BLOCK" and re.match(r"clk\d*$", pin):
                clock_pins.append(pin)
        if use == "CLOCK" or clock_pins:
            return "gated clock" if index in gated else "clock"
        pins = set()
        for instance, pin in loads:
            cell = self.cell(instance)
            if cell is None:
                pins.add("scan" if pin.startswith("scan_") else "port")
            elif cell.kind == "BLOCK":
                pins.add("sram control" if SRAM_CONTROL.match(pin) else "sram data" if SRAM_DATA_IN.match(pin)
                         else "other")
            elif "clkp" in cell.name and pin == "GATE":
                pins.add("gate enable")
            elif pin in ("SCD", "SCE"):
                pins.add("scan")
            elif pin in ("RESET_B", "SET_B"):
                pins.add("reset")
            else:
                pins.add("other")
        if "gate enable" in pins:
            return "gate enable"
        if "reset" in pins:
            return "reset"
        if "sram control" in pins:
            return "SRAM address/control in"
        if "sram data" in pins:
            return "SRAM write data in"
        if pins == {"scan"} or (driver and driver[0] == PORT and driver[1].startswith("scan_")):
            return "scan"
        return "logic"

    # Read path from the SRAM outputs: to the read registers, through the read mux, and out of it
    def read_path(self, stages=3):
        stage = {}
        frontier = [index for index, drivers in enumerate(self.drivers)
                    if any(self.cell(instance) is not None and self.cell(instance).kind == "BLOCK"
                           for instance, _ in drivers)]
        for number in range(stages):
            registers = set()
            queue = list(frontier)
            while queue:
                index = queue.pop()
                if index in stage:
                    continue
                stage[index] = number
                for instance, pin in self.loads[index]:
                    cell = self.cell(instance)
                    if cell is None or pin == "DIODE":
                        continue
                    if cell.kind == "BLOCK" or any(use == "CLOCK" for _, use in cell.pins.values()):
                        if pin == "D":
                            registers.add(instance)
                        continue
                    # The last stage follows buffers only, to keep the lanes' own logic out
                    if number == stages - 1 and not self.passes_through(instance):
                        continue
                    queue.extend(self.outputs.get(instance, []))
            frontier = [index for instance in registers for index in self.outputs.get(instance, [])]
        return stage


class Band:
    """Gcells along the west edge of one SRAM, whose centres lie within the given width of the edge."""

    def __init__(self, layout, name, width, extend=0.0):
        instance = resolve_instance(layout, name)
        cell, where = layout.components[instance]
        macro = layout.macros[cell]
        if where is None:
            raise DefError(f"instance {instance} is not placed")
        width_um, height_um = macro.size
        if where[2] in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        self.instance, self.name = instance, name
        self.edge = where[0]
        self.south, self.north = where[1], where[1] + round(height_um * layout.units)
        centres_x = (layout.xedges[:-1] + layout.xedges[1:]) / 2
        centres_y = (layout.yedges[:-1] + layout.yedges[1:]) / 2
        self.columns = np.flatnonzero((centres_x >= self.edge - width * layout.units) & (centres_x <= self.edge))
        margin = extend * layout.units
        self.rows = np.flatnonzero((centres_y >= self.south - margin) & (centres_y <= self.north + margin))
        if not len(self.columns) or not len(self.rows):
            raise DefError(f"band of {width} um west of {instance} holds no gcell")
        self.x0, self.x1 = int(layout.xedges[self.columns[0]]), int(layout.xedges[self.columns[-1] + 1])
        self.y0, self.y1 = int(layout.yedges[self.rows[0]]), int(layout.yedges[self.rows[-1] + 1])
        self.measure(layout)

    def measure(self, layout):
        xedges, yedges = layout.xedges, layout.yedges
        first_row, first_column = self.rows[0], self.columns[0]
        grid = np.zeros((len(self.rows), len(self.columns)))
        self.lengths, self.pieces = {}, collections.defaultdict(list)
        for index, (_, _, use, wires) in enumerate(layout.nets):
            if not wires or use in ("POWER", "GROUND"):
                continue
            total = 0.0
            for x1, y1, x2, y2 in wires:
                if x1 == x2:
                    column = np.searchsorted(xedges, x1, "right") - 1
                    if not self.columns[0] <= column <= self.columns[-1]:
                        continue
                    low, high = min(y1, y2), max(y1, y2)
                    for row in self.rows:
                        piece = min(high, yedges[row + 1]) - max(low, yedges[row])
                        if piece > 0:
                            grid[row - first_row, column - first_column] += piece
                            self.pieces[index].append((row - first_row, column - first_column, piece))
                            total += piece
                else:
                    row = np.searchsorted(yedges, y1, "right") - 1
                    if not self.rows[0] <= row <= self.rows[-1]:
                        continue
                    low, high = min(x1, x2), max(x1, x2)
                    for column in self.columns:
                        piece = min(high, xedges[column + 1]) - max(low, xedges[column])
                        if piece > 0:
                            grid[row - first_row, column - first_column] += piece
                            self.pieces[index].append((row - first_row, column - first_column, piece))
                            total += piece
            if total > 0:
                self.lengths[index] = total / layout.units

        # Track use: met4 wire over tracks of the preferred direction times gcell length
        if layout.vertical:
            tracks = np.histogram(layout.met4_tracks, bins=xedges)[0][self.columns]
            space = tracks[None, :] * np.diff(yedges)[self.rows][:, None]
        else:
            tracks = np.histogram(layout.met4_tracks, bins=yedges)[0][self.rows]
            space = tracks[:, None] * np.diff(xedges)[self.columns][None, :]
        if not (space > 0).any():
            raise DefError(f"no met4 tracks in the band west of {self.instance}")
        self.space = space
        with np.errstate(divide="ignore", invalid="ignore"):
            self.usage = np.where(space > 0, grid / space, np.nan)
        self.grid = grid / layout.units


def resolve_instance(layout, name):
    if name in layout.components:
        found = [name]
    else:
        found = [instance for instance in layout.components if instance.startswith(name + ".")
                 and layout.macros[layout.components[instance][0]].kind == "BLOCK"]
    if not found:
        raise DefError(f"no instance {name} in the DEF")
    if len(found) > 1:
        raise DefError(f"{name} names {len(found)} macros: {', '.join(sorted(found)[:4])}")
    if layout.macros[layout.components[found[0]][0]].kind != "BLOCK":
        raise DefError(f"{found[0]} is a {layout.components[found[0]][0]}, not a block macro")
    return found[0]


# Matching nets between layouts
def signal_key(layout, index):
    # Key by the driving register, macro or port; unnamed logic by the registers it feeds
    driver, loads = layout.ends[index]
    if driver is None:
        return None
    if driver[0] == PORT or (driver[0].startswith("u_") and "." in driver[0]):
        return f"{driver[0]}/{driver[1]}"
    named = layout.feeds(index)
    return "into " + " ".join(named[:3]) if named else None


def group_of(layout, index):
    # Bus bits and register suffixes dropped, so a bus counts as one group
    driver, _ = layout.ends[index]
    if driver and (driver[0] == PORT or (driver[0].startswith("u_") and "." in driver[0])):
        names = [end_name(driver)]
        prefix = ""
    else:
        names = layout.feeds(index)
        prefix = f"{layout.kind[index]} into "
    names = sorted({re.sub(r"\$_\w*", "", re.sub(r"\\?\[\d+\\?\]", "[]", name)) for name in names})
    return prefix + " ".join(names[:2]) + (" ..." if len(names) > 2 else "") if names else f"unnamed {layout.kind[index]}"


def ends_at(layout, indices):
    # Centre of the signal's driver and centre of its loads, in um
    drivers, loads = [], []
    for index in indices:
        driver, ends = layout.ends[index]
        if driver:
            drivers.append(layout.centre(*driver))
        loads += [layout.centre(*end) for end in ends]
    result = []
    for points in (drivers, loads):
        points = [point for point in points if point is not None]
        result.append(np.mean(points, axis=0) / layout.units if points else None)
    return result


def moved_by(before, early, after, late):
    distances = [float(np.hypot(*(one - two))) for one, two in zip(ends_at(before, early), ends_at(after, late))
                 if one is not None and two is not None]
    return max(distances) if distances else 0.0


def describe_loads(layout, loads):
    if len(loads) <= 3:
        return ", ".join(sorted(end_name(end) for end in loads))
    units = collections.Counter(layout.unit_of(instance) for instance, _ in loads)
    return f"{len(loads)} pins: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common(4)) \
        + (" ..." if len(units) > 4 else "")


def end_name(end):
    return f"{end[0]}/{end[1]}" if end[0] != PORT else f"port {end[1]}"


def net_rows(layout, band, stage):
    rows = []
    for index, length in sorted(band.lengths.items(), key=lambda item: -item[1]):
        name, _, use, _ = layout.nets[index]
        driver, loads = layout.ends[index]
        direct_driver = layout.drivers[index][0] if layout.drivers[index] else None
        rows.append({
            "net": name,
            "met4_um": round(length, 2),
            "kind": layout.kind[index],
            "unit": layout.unit_of(driver[0]) if driver else "none",
            "load_units": " ".join(sorted({layout.unit_of(instance) for instance, _ in loads})),
            "driver": end_name(direct_driver) if direct_driver else "",
            "source": end_name(driver) if driver else "",
            "group": group_of(layout, index),
            "driver_um": (" ".join(f"{value / layout.units:.1f}" for value in layout.centre(*driver))
                          if driver and layout.centre(*driver) else ""),
            "loads": len(loads),
            "load_pins": describe_loads(layout, loads),
            "read_stage": stage.get(index, ""),
            "index": index,
        })
    return rows


def table(headers, rows, aligns=None):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)), rule]
    lines += ["  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(row, aligns, widths)) for row in rows]
    return lines + [rule]


def report(layouts, names, width, bands, rows_by_band, top, previous, groups=20, listed=12):
    labels = [layout.label for layout in layouts]
    pairs = [(name, layout) for name in names for layout in layouts]
    out = []
    first = bands[(names[0], labels[0])]
    gcell = (first.x1 - first.x0) / len(first.columns) / layouts[0].units
    out += [f"met4 in a band of {width:g} um west of each SRAM ({len(first.columns)} gcell columns of {gcell:.2f} um)", ""]

    # Band figures
    lines = []
    for name, layout in pairs:
        band = bands[(name, layout.label)]
        usage = band.usage[~np.isnan(band.usage)]
        lines.append([name, layout.label, f"{band.x0 / layout.units:.1f}-{band.x1 / layout.units:.1f}",
                      f"{band.y0 / layout.units:.1f}-{band.y1 / layout.units:.1f}", len(band.lengths),
                      f"{sum(band.lengths.values()):,.1f}", f"{usage.max():.3f}", int((usage > 0.9).sum()),
                      int((usage > 1.0).sum())])
    out += table(["SRAM", "release", "x um", "y um", "nets", "met4 um", "peak use", ">90%", ">100%"], lines)
    out.append("")

    # By kind and by unit, side by side
    for title, field in (("kind", "kind"), ("unit", "unit")):
        totals = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0]))
        for name, layout in pairs:
            for row in rows_by_band[(name, layout.label)]:
                entry = totals[row[field]][(name, layout.label)]
                entry[0] += row["met4_um"]
                entry[1] += 1
        order = KINDS if field == "kind" else sorted(totals, key=lambda key: -sum(v[0] for v in totals[key].values()))
        lines = []
        for key in order:
            if key not in totals:
                continue
            lines.append([key] + [f"{totals[key][(name, layout.label)][0]:,.1f} ({totals[key][(name, layout.label)][1]})"
                                  for name, layout in pairs])
        lines.append(["all"] + [f"{sum(r['met4_um'] for r in rows_by_band[(name, layout.label)]):,.1f} "
                                f"({len(rows_by_band[(name, layout.label)])})" for name, layout in pairs])
        out.append(f"met4 um (nets) by {title}")
        out += table([title] + [f"{name.split('.')[-1]} {layout.label}" for name, layout in pairs], lines)
        out.append("")

    # By signal group, the longest first
    totals = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0]))
    for name, layout in pairs:
        for row in rows_by_band[(name, layout.label)]:
            entry = totals[row["group"]][(name, layout.label)]
            entry[0] += row["met4_um"]
            entry[1] += 1
    order = sorted(totals, key=lambda key: -sum(value[0] for value in totals[key].values()))
    places = collections.defaultdict(list)
    for (name, label), rows in rows_by_band.items():
        for row in rows:
            if row["driver_um"]:
                places[(row["group"], label)].append([float(value) for value in row["driver_um"].split()])
    lines = []
    for group in order[:groups]:
        line = [group] + [f"{totals[group][(name, layout.label)][0]:,.1f} ({totals[group][(name, layout.label)][1]})"
                          for name, layout in pairs]
        for label in labels:
            points = places.get((group, label))
            line.append("{:.0f}, {:.0f}".format(*np.median(points, axis=0)) if points else "-")
        lines.append(line)
    out.append(f"met4 um (nets) by signal group, the {min(groups, len(order))} longest of {len(order)}, "
               "with the median driver position (x, y um)")
    out += table(["group"] + [f"{name.split('.')[-1]} {layout.label}" for name, layout in pairs]
                 + [f"driver {label}" for label in labels], lines)
    out.append("")

    # Track use per gcell row
    for name in names:
        reference = bands[(name, labels[0])]
        lines = []
        for position, row in enumerate(reference.rows):
            y0 = layouts[0].yedges[row] / layouts[0].units
            line = [f"{y0:.1f}"]
            hot = False
            for layout in layouts:
                band = bands[(name, layout.label)]
                where = np.flatnonzero(band.rows == row)
                if not len(where):
                    line += ["-", "-", "-"]
                    continue
                values = band.usage[where[0]]
                peak = np.nanmax(values)
                column = band.columns[int(np.nanargmax(values))]
                hot |= peak > 0.9
                line += [f"{peak:.2f}", f"{layout.xedges[column] / layout.units:.1f}", int((values > 1.0).sum())]
            lines.append(line)
        out.append(f"Track use per gcell row west of {name} (peak gcell, its x, gcells over 100%)")
        out += table(["row y um"] + [f"{head} {label}" for label in labels for head in ("peak", "x um", ">100%")],
                     lines)
        out.append("")

    # Top nets
    for name in names:
        rows = rows_by_band[(name, labels[-1])]
        lines = [[row["net"], f"{row['met4_um']:.1f}", previous.get((name, row["index"]), "-"), row["kind"],
                  row["unit"], row["load_units"], row["driver"], row["source"], row["load_pins"]] for row in rows[:top]]
        out.append(f"Top {top} nets by met4 length west of {name}, release {labels[-1]}"
                   + (f", with the same signal's met4 there in release {labels[0]}" if len(layouts) > 1 else ""))
        out += table(["net", "met4 um", f"{labels[0]} um", "kind", "unit", "load units", "driver", "source", "loads"],
                     lines, ["<", ">", ">", "<", "<", "<", "<", "<", "<"])
        out.append("")

    # Read path by stage, then the clock and read path nets themselves
    stages = {0: "dout to read register", 1: "read register to output register", 2: "output register on"}
    lines = []
    for number, title in stages.items():
        line = [title]
        for name, layout in pairs:
            picked = [row["met4_um"] for row in rows_by_band[(name, layout.label)] if row["read_stage"] == number]
            line.append(f"{sum(picked):,.1f} ({len(picked)})")
        lines.append(line)
    out.append("SRAM read path, met4 um (nets) by stage")
    out += table(["stage"] + [f"{name.split('.')[-1]} {layout.label}" for name, layout in pairs], lines)
    out.append("")
    for name in names:
        for title, pick, middle in (("Clock nets", lambda row: row["kind"] in ("clock", "gated clock"), "kind"),
                                    ("Read path nets", lambda row: row["read_stage"] != "", "stage")):
            lines = []
            for layout in layouts:
                picked = [row for row in rows_by_band[(name, layout.label)] if pick(row)]
                for row in picked[:listed]:
                    lines.append([layout.label, row["net"], f"{row['met4_um']:.1f}",
                                  row["kind"] if middle == "kind" else stages[row["read_stage"]],
                                  row["source"], row["load_pins"]])
                if len(picked) > listed:
                    rest = sum(row["met4_um"] for row in picked[listed:])
                    lines.append([layout.label, f"{len(picked) - listed} more", f"{rest:.1f}", "", "", ""])
            out.append(f"{title} west of {name}")
            out += table(["release", "net", "met4 um", middle, "source", "loads"], lines,
                         ["<", "<", ">", "<", "<", "<"]) if lines else ["none"]
            out.append("")
    return out


def growth(layouts, names, bands, moved):
    # Each signal of the later layout in the band, against the same signal of the earlier one
    before, after = layouts[0], layouts[-1]
    keys = {}
    for layout in (before, after):
        keys[layout.label] = collections.defaultdict(list)
        for index in range(len(layout.nets)):
            key = signal_key(layout, index)
            if key:
                keys[layout.label][key].append(index)
    order = [f"ends moved over {moved:g} um", f"ends within {moved:g} um", "new signal", "signal gone", "unmatched"]
    out, previous, signals = [], {}, []
    for name in names:
        early, late = bands[(name, before.label)], bands[(name, after.label)]
        lengths, kinds = collections.defaultdict(lambda: [0.0, 0.0]), {}
        for slot, layout, band in ((0, before, early), (1, after, late)):
            for index, length in sorted(band.lengths.items(), key=lambda item: item[1]):
                key = signal_key(layout, index) or (layout.label, index)
                lengths[key][slot] += length
                kinds[key] = layout.kind[index]
        for index in late.lengths:
            key = signal_key(after, index)
            if key is None:
                previous[(name, index)] = "unmatched"
            elif key not in keys[before.label]:
                previous[(name, index)] = "new"
            else:
                previous[(name, index)] = f"{lengths[key][0]:.1f}"
        causes = collections.defaultdict(lambda: collections.defaultdict(float))
        for key, (old, new) in lengths.items():
            distance = ""
            if isinstance(key, tuple):
                cause = "unmatched"
            elif key not in keys[before.label]:
                cause = "new signal"
            elif key not in keys[after.label]:
                cause = "signal gone"
            else:
                distance = moved_by(before, keys[before.label][key], after, keys[after.label][key])
                cause = f"ends moved over {moved:g} um" if distance > moved else f"ends within {moved:g} um"
                distance = f"{distance:.1f}"
            causes[cause][kinds[key]] += new - old
            signals.append({"sram": name, "signal": key if isinstance(key, str) else f"{key[0]} net {key[1]}",
                            "kind": kinds[key], "before_um": f"{old:.1f}", "after_um": f"{new:.1f}",
                            "moved_um": distance, "cause": cause})
        lines = []
        for cause in order:
            if cause in causes:
                detail = ", ".join(f"{kind} {value:+,.0f}" for kind, value in
                                   sorted(causes[cause].items(), key=lambda item: -abs(item[1])) if abs(value) >= 0.5)
                lines.append([cause, f"{sum(causes[cause].values()):+,.1f}", detail])
        total = sum(late.lengths.values()) - sum(early.lengths.values())
        lines.append(["all", f"{total:+,.1f}", ""])
        out.append(f"Change of met4 west of {name}, release {before.label} to {after.label}, by cause (um)")
        out += table(["cause", "met4 um", "by kind"], lines, ["<", ">", "<"])
        out.append("")
    return out, previous, signals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="routed DEFs, earliest first")
    parser.add_argument("--label", nargs="*", help="a name for each DEF (default: its folder)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--sram", nargs="+", required=True, help="SRAM instances, such as u_mem.u_ref_ram3")
    parser.add_argument("--width", type=float, default=60.0, help="band width west of the edge, um")
    parser.add_argument("--extend", type=float, default=0.0, help="band length beyond the SRAM north and south, um")
    parser.add_argument("--top", type=int, default=15, help="nets listed by length")
    parser.add_argument("--moved", type=float, default=50.0,
                        help="distance, um, beyond which a signal's driver or loads count as moved")
    parser.add_argument("--report", help="text report to write, besides standard output")
    parser.add_argument("--nets", help="CSV of every net in every band")
    parser.add_argument("--rows", help="CSV of met4 length and track use per gcell of every band")
    parser.add_argument("--changes", help="CSV of every signal in a band of the first or last DEF, with its cause")
    args = parser.parse_args()
    labels = args.label or [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in args.defs]
    if len(labels) != len(args.defs) or len(set(labels)) != len(labels):
        sys.exit("FAIL: give one distinct --label per DEF")
    if args.width <= 0 or args.extend < 0:
        sys.exit("FAIL: --width must be positive and --extend not negative")

    try:
        macros, layers = read_lefs(args.lef)
    except DefError as error:
        sys.exit(f"FAIL: {error}")
    layouts, bands, rows_by_band = [], {}, {}
    for path, label in zip(args.defs, labels):
        try:
            layout = Layout(path, macros, layers, label)
            for name in args.sram:
                bands[(name, label)] = Band(layout, name, args.width, args.extend)
            layout.classify()
        except DefError as error:
            sys.exit(f"FAIL: {path}: {error}")
        stage = layout.read_path()
        for name in args.sram:
            rows_by_band[(name, label)] = net_rows(layout, bands[(name, label)], stage)
        layouts.append(layout)

    changes, previous, signals = growth(layouts, args.sram, bands, args.moved) if len(layouts) > 1 else ([], {}, [])
    lines = report(layouts, args.sram, args.width, bands, rows_by_band, args.top, previous) + changes
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write("# generated by scripts/met4_trace.py\n" + text)
    if args.nets:
        fields = ["sram", "release", "net", "met4_um", "kind", "unit", "load_units", "driver", "source", "driver_um",
                  "group", "loads", "load_pins", "read_stage"]
        with open(args.nets, "w", newline="") as file:
            writer = csv.DictWriter(file, fields, extrasaction="ignore")
            writer.writeheader()
            for (name, label), rows in rows_by_band.items():
                for row in rows:
                    writer.writerow(dict(row, sram=name, release=label))
    if args.changes:
        with open(args.changes, "w", newline="") as file:
            writer = csv.DictWriter(file, ["sram", "signal", "kind", "before_um", "after_um", "moved_um", "cause"])
            writer.writeheader()
            writer.writerows(signals)
    if args.rows:
        with open(args.rows, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["sram", "release", "row_y_um", "column_x_um", "met4_um", "tracks_use"])
            for (name, label), band in bands.items():
                layout = next(layout for layout in layouts if layout.label == label)
                for i, row in enumerate(band.rows):
                    for j, column in enumerate(band.columns):
                        writer.writerow([name, label, f"{layout.yedges[row] / layout.units:.2f}",
                                         f"{layout.xedges[column] / layout.units:.2f}", f"{band.grid[i, j]:.2f}",
                                         f"{band.usage[i, j]:.3f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
