#!/usr/bin/env python3
"""One setup path timed on the flow's parasitics and on the sign-off's, stage by stage, against the sign-off's own report of it."""
import argparse
import re
import statistics
import sys

import numpy as np

POINT_EDGES = ("^", "v")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock (\S+) \((rise|fall) edge\)|clock source latency|"
                  r"clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|"
                  r"clock uncertainty|clock reconvergence pessimism|library (?:setup|recovery) time)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
SPEF_HEADER = ("*DESIGN_FLOW", "*C_UNIT", "*R_UNIT")
# Cut layer above each routing layer, as a via placed on that layer in the DEF
CUT_ABOVE = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}
# Our report and the sign-off's print four decimals.
TOLERANCE = 0.0001


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Reports of OpenSTA's report_checks -format full_clock_expanded
def parse_report(lines, where):
    """Points and steps of one path, in order, with the line they came from."""
    header, items = {}, []
    for number, line in lines:
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped.split() == ["Fanout", "Cap", "Slew", "Delay", "Time",
                                                                           "Description"]:
            continue
        if HEADER.match(line):
            key, value = HEADER.match(line).groups()
            header[key] = value.split()[0]
            continue
        if line.startswith(" ") and stripped.startswith("(") and stripped.endswith(")") and not items:
            continue
        tokens = line.split()
        if NET.match(line):
            items.append({"kind": "net", "net": NET.match(line).group(1)})
        elif STEP.match(line):
            increment, time, name = STEP.match(line).groups()[:3]
            items.append({"kind": "step", "name": name, "increment": float(increment), "time": float(time)})
        elif TOTAL.match(line):
            value, name = TOTAL.match(line).groups()
            items.append({"kind": "total", "name": name, "time": float(value)})
        elif SLACK.match(line):
            items.append({"kind": "slack", "time": float(SLACK.match(line).group(1))})
        elif len(tokens) >= 5 and any(token in POINT_EDGES for token in tokens):
            edge_at = next(k for k, token in enumerate(tokens) if token in POINT_EDGES)
            rest = " ".join(tokens[edge_at + 2:])
            if edge_at not in (3, 5) or not (rest.startswith("(") and rest.endswith(")")):
                fail(f"{where}:{number}: unparsed line: {line}")
            try:
                numbers = [float(token) for token in tokens[:edge_at]]
            except ValueError:
                fail(f"{where}:{number}: unparsed line: {line}")
            point = {"kind": "point", "edge": tokens[edge_at], "pin": tokens[edge_at + 1], "cell": rest[1:-1],
                     "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1]}
            if edge_at == 5:
                point.update(fanout=int(numbers[0]), cap=numbers[1], driver=True)
            else:
                point["driver"] = False
            items.append(point)
        else:
            fail(f"{where}:{number}: unparsed line: {line}")
    for key in ("Startpoint", "Endpoint"):
        if key not in header:
            fail(f"{where}: the report has no {key} line")
    return header, items


def split_path(items, start_pin, where):
    """Launch clock, data and capture clock points, and the path's figures."""
    launch, data, capture, figures = [], [], [], {}
    section, edges = None, 0
    for item in items:
        if item["kind"] == "step":
            name = item["name"]
            if name.startswith("clock ") and name.endswith(" edge)"):
                edges += 1
                section = launch if edges == 1 else capture
                figures["launch_edge" if edges == 1 else "capture_edge"] = item["time"]
            elif name == "clock source latency":
                figures["source_latency" if edges == 1 else "capture_source_latency"] = item["increment"]
            elif name == "clock uncertainty":
                figures["uncertainty"] = item["increment"]
            elif name == "clock reconvergence pessimism":
                figures["crpr"] = item["increment"]
            elif name.startswith("library "):
                figures["setup_time"] = -item["increment"]
            else:
                figures[name] = item["increment"]
        elif item["kind"] == "point":
            if section is launch and item["pin"] == start_pin:
                section = data
            if section is None:
                fail(f"{where}: a point before the first clock edge")
            section.append(item)
        elif item["kind"] == "net":
            if section is None or not section:
                fail(f"{where}: a net line before any point")
            section[-1]["net"] = item["net"]
        elif item["kind"] == "total":
            figures.setdefault(item["name"].replace(" ", "_"), item["time"])
        elif item["kind"] == "slack":
            figures["slack"] = item["time"]
    if edges != 2:
        fail(f"{where}: {edges} clock edges in the report, not 2")
    if not data:
        fail(f"{where}: the start pin {start_pin} is not in the report")
    for key in ("data_arrival_time", "data_required_time", "slack", "uncertainty", "setup_time"):
        if key not in figures:
            fail(f"{where}: the report has no {key.replace('_', ' ')}")
    figures["crpr"] = figures.get("crpr", 0.0)
    figures["launch_clock"] = launch[-1]["time"] if launch else figures["launch_edge"]
    figures["capture_clock"] = capture[-1]["time"] if capture else figures["capture_edge"]
    figures["data_path"] = figures["data_arrival_time"] - figures["launch_clock"]
    return {"launch": launch, "data": data, "capture": capture}, figures


def stages(points, where):
    """Driver stages of one section: the input pin before a driver and the net after it."""
    found, pending = [], None
    for point in points:
        if not point["driver"]:
            if found and "wire" not in found[-1]:
                found[-1]["wire"] = point["delay"]
            pending = point
            continue
        stage = {"pin": point["pin"], "edge": point["edge"], "cell": point["cell"], "cell_delay": point["delay"],
                 "out_slew": point["slew"], "cap": point["cap"], "fanout": point["fanout"],
                 "net": point.get("net"), "time": point["time"]}
        if pending is not None and pending["pin"].rsplit("/", 1)[0] == point["pin"].rsplit("/", 1)[0]:
            stage.update(input=pending["pin"], input_edge=pending["edge"], in_slew=pending["slew"])
        found.append(stage)
        pending = None
    if not points or points[-1]["driver"]:
        fail(f"{where}: a section ends on a driver, not on an input pin")
    return found


# Our timing sessions (scripts/timing_gap.tcl)
def read_figures(path):
    lines = read_lines(path)
    figures = {"points": [], "nets": {}, "sdc": [], "libraries": {}, "end": {}, "endpoints": {"max": {}, "min": {}},
               "starts": {"max": {}, "min": {}}}
    report, inside = [], False
    for number, line in enumerate(lines, 1):
        if inside:
            if line == "report end":
                inside = False
            else:
                report.append((number, line))
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 4:
                figures["corner"], figures["def"], figures["spef"] = fields[1:]
            elif fields[0] == "path" and len(fields) == 5:
                figures["mode"], figures["group"], figures["start"], figures["endpoint"] = fields[1:]
            elif fields[0] == "from" and len(fields) == 2:
                figures["from"] = fields[1]
            elif fields[0] == "point" and len(fields) == 4:
                figures["points"].append((fields[1], fields[2]))
            elif fields[0] == "end" and len(fields) == 3:
                figures["end"][fields[1]] = float(fields[2])
            elif fields[0] == "net" and len(fields) == 5:
                figures["nets"][fields[1]] = {"wire": float(fields[2]), "pin": float(fields[3]), "pins": int(fields[4])}
            elif fields[0] == "endpoint" and len(fields) == 5 and fields[1] in ("max", "min"):
                figures["endpoints"][fields[1]][fields[2]] = float(fields[3])
                figures["starts"][fields[1]][fields[2]] = fields[4]
            elif fields[0] == "sdc" and len(fields) == 2:
                figures["sdc"].append(fields[1])
            elif fields[0] == "library" and len(fields) == 3:
                figures["libraries"][fields[1]] = fields[2]
            elif line == "report begin":
                inside = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    for key in ("corner", "mode", "start", "from"):
        if key not in figures:
            fail(f"{path} has no {key} line")
    if not report or inside:
        fail(f"{path} has no whole report")
    for delay, slacks in figures["endpoints"].items():
        if not slacks:
            fail(f"{path} has no {delay} endpoint slacks")
    _, items = parse_report(report, path)
    figures["sections"], figures["figures"] = split_path(items, figures["start"], path)
    if "slack" not in figures["end"]:
        fail(f"{path} has no end slack line")
    if abs(figures["end"]["slack"] - figures["figures"]["slack"]) > 1.5 * TOLERANCE:
        fail(f"{path}: the report's slack {figures['figures']['slack']:.4f} ns is not that of the path found")
    for name, points in figures["sections"].items():
        figures[name] = stages(points, f"{path} ({name})")
    missing = [stage["net"] for name in ("launch", "data", "capture") for stage in figures[name]
               if stage["net"] is None or stage["net"] not in figures["nets"]]
    if missing:
        fail(f"{path}: no net figures for {', '.join(str(net) for net in missing)}")
    return figures


# The sign-off's setup report of the same path
def signoff_path(path, start, endpoint):
    lines = read_lines(path)
    blocks, current = [], None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint: "):
            current = []
            blocks.append(current)
        if current is not None:
            current.append((number, line))
    start_instance, end_instance = start.rsplit("/", 1)[0], endpoint.rsplit("/", 1)[0]
    for block in blocks:
        names = dict(HEADER.match(line).groups() for _, line in block if HEADER.match(line))
        if names.get("Startpoint", "").split()[0:1] == [start_instance] and \
                names.get("Endpoint", "").split()[0:1] == [end_instance] and names.get("Path Type") == "max":
            # The block runs to its slack line; what follows is the next path's preamble.
            last = next((k for k, (_, line) in enumerate(block) if SLACK.match(line)), None)
            if last is None:
                fail(f"{path}: the path from {start_instance} to {end_instance} has no slack line")
            _, items = parse_report(block[:last + 1], path)
            sections, figures = split_path(items, start, path)
            found = {name: stages(points, f"{path} ({name})") for name, points in sections.items()}
            return found, figures
    fail(f"{path} has no setup path from {start_instance} to {end_instance}")


def signoff_slacks(path):
    """Worst late and early slack of each endpoint in the sign-off's own list."""
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            if len(fields) < 6 or fields[1] not in slacks:
                raise ValueError
            delay, slack, endpoint = fields[1], float(fields[4]), fields[5]
        except ValueError:
            fail(f"{path}:{number}: unparsed slack line: {line}")
        if endpoint not in slacks[delay] or slack < slacks[delay][endpoint]:
            slacks[delay][endpoint] = slack
    for delay, found in slacks.items():
        if not found:
            fail(f"{path} lists no {delay} slack")
    return slacks


def spread(first, second, near, chosen):
    """Second minus first slack over the chosen endpoints that both list."""
    common = sorted(set(first) & set(second) & chosen)
    if not common:
        fail("the two slack lists share no endpoint")
    differences = sorted((second[pin] - first[pin], pin) for pin in common)
    close = [d for d, pin in differences if first[pin] < near]
    quartiles = statistics.quantiles([d for d, _ in differences], n=4)
    return {"count": len(common), "low": differences[0], "high": differences[-1],
            "quartiles": quartiles, "close": (len(close), min(close) if close else None,
                                              max(close) if close else None),
            "worst": (min(first[pin] for pin in common), min(second[pin] for pin in common)),
            "differences": differences}


# Parasitics
def read_spef(path, wanted):
    """Ground and coupling capacitance and resistance of the nets asked, and the sums over all nets."""
    names, nets, totals = {}, {}, {"nets": 0, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
    header, section, current, per_net = {}, None, None, []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    c_scale = r_scale = None
    with handle:
        for line in handle:
            if line.startswith(SPEF_HEADER):
                key, _, value = line.partition(" ")
                header[key] = value.strip()
                if key == "*C_UNIT":
                    number, unit = value.split()
                    c_scale = float(number) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                elif key == "*R_UNIT":
                    number, unit = value.split()
                    r_scale = float(number) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                name = line.split()[1]
                name = names.get(name, name.replace("\\", ""))
                current = {"ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                per_net.append((name, current))
                section = None
                continue
            if line.startswith(("*CAP", "*RES", "*CONN")):
                section = line.strip()[1:]
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "CAP":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif len(fields) == 4:
                    current["coupling"] += float(fields[3])
                elif fields:
                    fail(f"{path}: unparsed capacitance line: {line.strip()}")
            elif section == "RES":
                fields = line.split()
                if len(fields) == 4:
                    current["resistance"] += float(fields[3])
                elif fields:
                    fail(f"{path}: unparsed resistance line: {line.strip()}")
    if c_scale is None or r_scale is None or not per_net:
        fail(f"{path} is no SPEF with units and nets")
    every = {}
    for name, values in per_net:
        values = {"ground": values["ground"] * c_scale, "coupling": values["coupling"] * c_scale,
                  "resistance": values["resistance"] * r_scale}
        every[name] = values
        totals["nets"] += 1
        for key in ("ground", "coupling", "resistance"):
            totals[key] += values[key]
        if name in wanted:
            nets[name] = values
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{path} has no parasitics for {', '.join(missing)}")
    return header, nets, totals, every


def read_routes(path):
    """Routed length by layer and vias by cut layer of every net, from the DEF."""
    routes, current, inside, scale = {}, None, False, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if tokens[:1] == ["-"]:
                current = {"length": {}, "vias": {}, "routed": False}
                routes[tokens[1].replace("\\", "")] = current
                tokens = tokens[2:]
            if current is None:
                continue
            layer, previous = None, None
            at = 0
            while at < len(tokens):
                token = tokens[at]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, previous = tokens[at + 1], None
                    current["routed"] = True
                    at += 2
                    continue
                if token == "+" or token == ";":
                    at += 1
                    continue
                if token == "(" and layer is None:
                    at = tokens.index(")", at) + 1
                    continue
                if token == "(":
                    close = tokens.index(")", at)
                    x, y = tokens[at + 1], tokens[at + 2]
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    if previous is not None:
                        current["length"][layer] = current["length"].get(layer, 0.0) + \
                            (abs(x - previous[0]) + abs(y - previous[1])) / scale
                    previous = (x, y)
                    at = close + 1
                    continue
                if token == "RECT":
                    at = tokens.index(")", at) + 1
                    continue
                if layer is not None and previous is not None and re.match(r"^[A-Za-z]\w*$", token) \
                        and token not in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "USE"):
                    cut = CUT_ABOVE.get(layer, layer)
                    current["vias"][cut] = current["vias"].get(cut, 0) + 1
                at += 1
    if scale is None or not routes:
        fail(f"{path} is no DEF with units and nets")
    return routes


def fit_by_layer(routes, flow_all, signoff_all):
    """Capacitance and resistance per um of each layer and per via of each cut, by least squares over
    every routed net that both SPEF files hold."""
    names = [name for name in routes if routes[name]["routed"] and name in flow_all and name in signoff_all]
    layers = sorted({layer for name in names for layer in routes[name]["length"]})
    cuts = sorted({cut for name in names for cut in routes[name]["vias"]})
    if len(names) < 10 * (len(layers) + len(cuts) + 1):
        fail("too few routed nets to fit capacitance and resistance by layer")
    columns = np.array([[routes[name]["length"].get(layer, 0.0) for layer in layers] +
                        [routes[name]["vias"].get(cut, 0) for cut in cuts] + [1.0]
                        for name in names])
    fits = {}
    for key, spef in (("flow", flow_all), ("signoff", signoff_all)):
        for quantity in ("capacitance", "resistance"):
            if quantity == "capacitance":
                values = np.array([spef[name]["ground"] + spef[name]["coupling"] for name in names])
            else:
                values = np.array([spef[name]["resistance"] for name in names])
            coefficients = np.linalg.lstsq(columns, values, rcond=None)[0]
            residual = float(np.sqrt(np.mean((columns @ coefficients - values) ** 2)))
            fits[key, quantity] = (coefficients, residual)
    return len(names), layers, cuts, fits


def read_netlist(path, instances):
    """Cell of each instance asked, from the netlist."""
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in read_lines(path):
        match = pattern.match(line)
        if match:
            name = match.group(2).lstrip("\\")
            if name in instances:
                found[name] = match.group(1)
    return found


# Clock and variation settings
def sdc_settings(lines):
    """Derate, uncertainty, latency and propagation lines with their numbers in one form."""
    def number(token):
        try:
            return f"{float(token):g}"
        except ValueError:
            return token
    return sorted(" ".join(number(token) for token in line.split()) for line in lines)


def read_sdc(path):
    keep = re.compile(r"^set_(timing_derate|clock_uncertainty|clock_latency|propagated_clock)\b")
    return sdc_settings(line for line in read_lines(path) if keep.match(line))


# Comparison
def match_stages(first, second, where, with_inputs=True):
    for section in ("launch", "data", "capture"):
        left, right = first[section], second[section]
        if len(left) != len(right):
            fail(f"{where}: the {section} section has {len(left)} stages against {len(right)}")
        for a, b in zip(left, right):
            if (a["pin"], a["edge"], a["cell"]) != (b["pin"], b["edge"], b["cell"]):
                fail(f"{where}: {section} stage {a['edge']} {a['pin']} ({a['cell']}) against "
                     f"{b['edge']} {b['pin']} ({b['cell']})")
            if with_inputs and (a.get("input"), a.get("input_edge")) != (b.get("input"), b.get("input_edge")):
                fail(f"{where}: {section} stage {a['pin']} is reached through {a.get('input')} against {b.get('input')}")


def derate_ratio(path):
    """Late over early delay of the cells that the launch and capture clocks share."""
    capture = {stage["pin"]: stage for stage in path["capture"]}
    ratios = [stage["cell_delay"] / capture[stage["pin"]]["cell_delay"] for stage in path["launch"]
              if stage["pin"] in capture and capture[stage["pin"]]["cell_delay"] > 0.05]
    return (min(ratios), max(ratios)) if ratios else None


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def arc(stage):
    if "input" not in stage:
        return "port" if stage["cell"] in ("in", "out") else ""
    return f"{stage['input'].rsplit('/', 1)[1]} {stage['input_edge']} to {stage['pin'].rsplit('/', 1)[1]} {stage['edge']}"


def short(cell):
    return cell.replace("sky130_fd_sc_hd__", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="our timing of the path on the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="our timing of the same path on the sign-off's SPEF")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--signoff-report", required=True, help="the sign-off's setup report at the corner")
    parser.add_argument("--signoff-sdc", required=True, help="the constraints as the sign-off's timer held them")
    parser.add_argument("--signoff-slacks", required=True, help="the sign-off's list of endpoint slacks at the corner")
    parser.add_argument("--near", type=float, default=1.0, help="slack in ns under which an endpoint counts as near")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", required=True, help="the layout, in words")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    flow = read_figures(args.flow)
    ours = read_figures(args.signoff)
    for figures, spef, what in ((flow, args.flow_spef, "--flow"), (ours, args.signoff_spef, "--signoff")):
        if figures["spef"] != spef:
            fail(f"{what} was timed on {figures['spef']}, not on {spef}")
        if figures["def"] != args.def_file:
            fail(f"{what} was timed on {figures['def']}, not on {args.def_file}")
    if (flow["start"], flow["endpoint"], flow["mode"], flow["corner"]) != \
            (ours["start"], ours["endpoint"], ours["mode"], ours["corner"]):
        fail(f"the two timings end differently: {flow['start']} to {flow['endpoint']} against "
             f"{ours['start']} to {ours['endpoint']}")
    if flow["points"] != ours["points"]:
        fail("the two timings take different points or edges")
    match_stages(flow, ours, "flow against sign-off SPEF")
    theirs, signoff_figures = signoff_path(args.signoff_report, flow["start"], flow["endpoint"])
    match_stages(flow, theirs, f"our path against {args.signoff_report}", with_inputs=False)

    # The netlist must hold every cell of the path as timed.
    cells = {stage["pin"].rsplit("/", 1)[0]: stage["cell"] for section in ("launch", "data", "capture")
             for stage in flow[section] if stage["cell"] not in ("in", "out")}
    netlist = read_netlist(args.netlist, set(cells))
    wrong = [f"{name} ({cells[name]}, netlist {netlist.get(name, 'none')})" for name in cells
             if netlist.get(name) != cells[name]]
    if wrong:
        fail(f"{args.netlist} does not match the timed path: {', '.join(wrong)}")

    nets = sorted({stage["net"] for section in ("launch", "data", "capture") for stage in flow[section]})
    flow_header, flow_nets, flow_totals, flow_all = read_spef(args.flow_spef, nets)
    signoff_header, signoff_nets, signoff_totals, signoff_all = read_spef(args.signoff_spef, nets)
    for figures, spef_nets, spef in ((flow, flow_nets, args.flow_spef), (ours, signoff_nets, args.signoff_spef)):
        for name in nets:
            timed, extracted = figures["nets"][name]["wire"], spef_nets[name]["ground"] + spef_nets[name]["coupling"]
            if abs(timed - extracted) > 0.01 + 0.01 * extracted:
                fail(f"the timer holds {timed:.4f} fF of wire on {name}, and {spef} gives {extracted:.4f} fF")
    routes = read_routes(args.def_file)
    missing = [name for name in nets if name not in routes]
    if missing:
        fail(f"{args.def_file} has no net {', '.join(missing)}")
    flow_sdc, signoff_sdc = sdc_settings(flow["sdc"]), read_sdc(args.signoff_sdc)
    if not flow_sdc or not signoff_sdc:
        fail("no clock or derate settings to compare")

    a, b, c = flow["figures"], ours["figures"], signoff_figures
    rows = []
    for label, key, sign in (("launch clock edge", "launch_edge", 1), ("clock source latency", "source_latency", 1),
                             ("launch clock at the register", "launch_clock", 1), ("data path", "data_path", 1),
                             ("data arrival", "data_arrival_time", 1), ("capture clock edge", "capture_edge", 1),
                             ("capture clock at the register", "capture_clock", 1),
                             ("clock uncertainty", "uncertainty", 1), ("clock reconvergence pessimism", "crpr", 1),
                             ("library setup time", "setup_time", 1), ("data required", "data_required_time", 1),
                             ("slack", "slack", 1)):
        rows.append([label, f"{a[key]:.4f}", f"{b[key]:.4f}", f"{b[key] - a[key]:+.4f}", f"{c[key]:.4f}",
                     f"{c[key] - b[key]:+.4f}"])
    ratios = [derate_ratio(path) for path in (flow, ours, theirs)]
    rows.append(["late over early delay, shared clock cells"] +
                [f"{r[0]:.3f} to {r[1]:.3f}" if r else "none" for r in ratios[:2]] + [""] +
                [f"{ratios[2][0]:.3f} to {ratios[2][1]:.3f}" if ratios[2] else "none", ""])
    skews = [(p["launch_clock"] - p["launch_edge"]) - (p["capture_clock"] - p["capture_edge"]) for p in (a, b, c)]
    rows.insert(7, ["launch minus capture clock latency", f"{skews[0]:.4f}", f"{skews[1]:.4f}",
                    f"{skews[1] - skews[0]:+.4f}", f"{skews[2]:.4f}", f"{skews[2] - skews[1]:+.4f}"])

    # Stages
    stage_rows, net_rows = [], []
    sums = {"cell": [0.0, 0.0], "wire": [0.0, 0.0]}
    for section in ("launch", "data", "capture"):
        for k, (x, y, z) in enumerate(zip(flow[section], ours[section], theirs[section])):
            wire_x, wire_y = x.get("wire", 0.0), y.get("wire", 0.0)
            in_x = flow[section][k - 1].get("wire", 0.0) if k else 0.0
            in_y = ours[section][k - 1].get("wire", 0.0) if k else 0.0
            if section == "data":
                sums["cell"][0] += x["cell_delay"]
                sums["cell"][1] += y["cell_delay"]
                sums["wire"][0] += wire_x
                sums["wire"][1] += wire_y
            stage_rows.append([section, f"``{x['pin']}``", short(x["cell"]), arc(x),
                               f"{x['cell_delay']:.4f}", f"{y['cell_delay']:.4f}",
                               f"{y['cell_delay'] - x['cell_delay']:+.4f}",
                               f"{x['in_slew']:.4f}" if "in_slew" in x else "",
                               f"{y['in_slew']:.4f}" if "in_slew" in y else "",
                               f"{x['out_slew']:.4f}", f"{y['out_slew']:.4f}",
                               f"{wire_x:.4f}", f"{wire_y:.4f}",
                               f"{in_y + y['cell_delay']:.4f}", f"{z['cell_delay']:.4f}",
                               f"{z['cell_delay'] - in_y - y['cell_delay']:+.4f}"])
            name = x["net"]
            fx, fy = flow["nets"][name], ours["nets"][name]
            sx, sy = flow_nets[name], signoff_nets[name]
            length = sum(routes[name]["length"].values())
            vias = sum(routes[name]["vias"].values())
            net_rows.append([section, f"``{name}``", str(fx["pins"]), f"{length:.1f}", str(vias),
                             f"{fx['wire']:.3f}", f"{fy['wire']:.3f}", f"{fy['wire'] / fx['wire']:.3f}" if fx["wire"] else "",
                             f"{100 * sx['coupling'] / (sx['ground'] + sx['coupling']):.0f}%" if sx["ground"] + sx["coupling"] else "",
                             f"{100 * sy['coupling'] / (sy['ground'] + sy['coupling']):.0f}%" if sy["ground"] + sy["coupling"] else "",
                             f"{fx['pin']:.3f}", f"{fy['pin']:.3f}",
                             f"{sx['resistance']:.1f}", f"{sy['resistance']:.1f}",
                             f"{1000 * fx['wire'] / length:.0f}" if length else "",
                             f"{1000 * fy['wire'] / length:.0f}" if length else ""])

    # Every net of the layout
    common = [name for name in flow_all if name in signoff_all]
    cap_ratios = [(signoff_all[n]["ground"] + signoff_all[n]["coupling"]) / (flow_all[n]["ground"] + flow_all[n]["coupling"])
                  for n in common if flow_all[n]["ground"] + flow_all[n]["coupling"] > 1e-3]
    res_ratios = [signoff_all[n]["resistance"] / flow_all[n]["resistance"] for n in common
                  if flow_all[n]["resistance"] > 1.0]
    if not cap_ratios or not res_ratios:
        fail("the two SPEF files share no net with wires")
    design_rows = [
        ["nets", str(flow_totals["nets"]), str(signoff_totals["nets"]), ""],
        ["ground capacitance (pF)", f"{flow_totals['ground'] / 1e3:.2f}", f"{signoff_totals['ground'] / 1e3:.2f}",
         f"{signoff_totals['ground'] / flow_totals['ground']:.3f}"],
        ["coupling capacitance (pF)", f"{flow_totals['coupling'] / 1e3:.2f}", f"{signoff_totals['coupling'] / 1e3:.2f}",
         f"{signoff_totals['coupling'] / flow_totals['coupling']:.3f}"],
        ["wire capacitance (pF)", f"{(flow_totals['ground'] + flow_totals['coupling']) / 1e3:.2f}",
         f"{(signoff_totals['ground'] + signoff_totals['coupling']) / 1e3:.2f}",
         f"{(signoff_totals['ground'] + signoff_totals['coupling']) / (flow_totals['ground'] + flow_totals['coupling']):.3f}"],
        ["resistance (kohm)", f"{flow_totals['resistance'] / 1e3:.0f}", f"{signoff_totals['resistance'] / 1e3:.0f}",
         f"{signoff_totals['resistance'] / flow_totals['resistance']:.3f}"],
        ["net by net, wire capacitance, quartiles", "", "", " / ".join(f"{q:.3f}" for q in statistics.quantiles(cap_ratios, n=4))],
        ["net by net, resistance, quartiles", "", "", " / ".join(f"{q:.3f}" for q in statistics.quantiles(res_ratios, n=4))],
    ] + [[key[1:].lower().replace("_", " "), flow_header.get(key, ""), signoff_header.get(key, ""), ""]
         for key in SPEF_HEADER]

    # Every endpoint
    theirs_slacks = signoff_slacks(args.signoff_slacks)
    endpoint_rows, worst_rows = [], []
    for delay, check in (("max", "setup"), ("min", "hold")):
        # A path that starts or ends at a port has its budget counted from a reference register.
        starts = flow["starts"][delay]
        ports = {pin for pin in flow["endpoints"][delay] if "/" not in pin or "/" not in starts[pin]}
        classes = (("registers", set(flow["endpoints"][delay]) - ports), ("ports", ports))
        for label, first, second in (("B - A", flow["endpoints"][delay], ours["endpoints"][delay]),
                                     ("C - B", ours["endpoints"][delay], theirs_slacks[delay]),
                                     ("C - A", flow["endpoints"][delay], theirs_slacks[delay])):
            for kind, chosen in classes:
                if not chosen:
                    continue
                found = spread(first, second, args.near, chosen)
                count, close_low, close_high = found["close"]
                endpoint_rows.append([check, label, kind, str(found["count"]), f"{found['worst'][0]:.4f}",
                                      f"{found['worst'][1]:.4f}", f"{found['low'][0]:+.4f}",
                                      " / ".join(f"{q:+.4f}" for q in found["quartiles"]),
                                      f"{found['high'][0]:+.4f}", str(count),
                                      f"{close_low:+.4f} to {close_high:+.4f}" if count else "none"])
                if label == "C - A":
                    for difference, pin in found["differences"][:3]:
                        worst_rows.append([check, kind, f"``{pin}``", f"``{starts[pin]}``", f"{first[pin]:.4f}",
                                           f"{second[pin]:.4f}", f"{difference:+.4f}"])

    # Net by net, by routed length
    length_rows = []
    for low, high in ((0, 5), (5, 20), (20, 100), (100, 500), (500, None)):
        ratios = []
        for name, route in routes.items():
            length = sum(route["length"].values())
            if name not in flow_all or name not in signoff_all or length < low or (high and length >= high):
                continue
            flow_c = flow_all[name]["ground"] + flow_all[name]["coupling"]
            if flow_c > 1e-3:
                ratios.append((signoff_all[name]["ground"] + signoff_all[name]["coupling"]) / flow_c)
        if len(ratios) > 1:
            span = f"{low} to {high} um" if high else f"over {low} um"
            length_rows.append([f"net by net, wire capacitance of nets {span}, quartiles", f"{len(ratios)} nets", "",
                                " / ".join(f"{q:.3f}" for q in statistics.quantiles(ratios, n=4))])
    design_rows[7:7] = length_rows

    # Per um and per via over every routed net
    fitted, layers, cuts, fits = fit_by_layer(routes, flow_all, signoff_all)
    fit_rows = []
    labels = [f"{layer} wire, per um" for layer in layers] + [f"{cut} via, each" for cut in cuts] + ["net, each"]
    for index, label in enumerate(labels):
        flow_c, signoff_c = fits["flow", "capacitance"][0][index], fits["signoff", "capacitance"][0][index]
        flow_r, signoff_r = fits["flow", "resistance"][0][index], fits["signoff", "resistance"][0][index]
        fit_rows.append([label, f"{1000 * flow_c:.0f}", f"{1000 * signoff_c:.0f}", f"{1000 * (signoff_c - flow_c):+.0f}",
                         f"{flow_r:.3f}", f"{signoff_r:.3f}", f"{signoff_r - flow_r:+.3f}"])
    fit_rows.append(["root mean square misfit of a net", f"{1000 * fits['flow', 'capacitance'][1]:.0f}",
                     f"{1000 * fits['signoff', 'capacitance'][1]:.0f}", "", f"{fits['flow', 'resistance'][1]:.3f}",
                     f"{fits['signoff', 'resistance'][1]:.3f}", ""])

    # Settings and views
    setting_rows = []
    for line in sorted(set(flow_sdc) | set(signoff_sdc)):
        setting_rows.append([f"``{line}``", "yes" if line in flow_sdc else "no", "yes" if line in signoff_sdc else "no"])
    sram_on_path = [name for name, cell in cells.items() if "sram" in cell]

    out = [f".. Generated by scripts/timing_gap.py (make timing-gap) from {args.flow}, {args.signoff} and "
           f"{args.signoff_report}; edit the script, not this file.", ""]
    out.append(f"Setup path of {args.source} at {flow['corner']} in {flow['mode']} mode, from ``{flow['start']}`` to "
               f"``{flow['endpoint']}`` (group {flow['group']}). Column A is our timing on the flow's SPEF "
               f"({args.flow_spef}), B our timing of the same points and edges on the sign-off's SPEF "
               f"({args.signoff_spef}), and C the sign-off's own report ({args.signoff_report}). "
               f"All three read {args.def_file}. B minus A is what the extraction moves, and C minus B "
               "what the timers and their set-up move. Times are in ns, capacitance in fF, resistance in ohm "
               "and length in um.")
    out.append("")
    out += table("Path figures", ["figure", "A flow SPEF", "B sign-off SPEF", "B - A", "C sign-off report", "C - B"],
                 rows)
    out += table("Data path sums", ["part", "A", "B", "B - A"],
                 [["cell delay", f"{sums['cell'][0]:.4f}", f"{sums['cell'][1]:.4f}", f"{sums['cell'][1] - sums['cell'][0]:+.4f}"],
                  ["wire delay", f"{sums['wire'][0]:.4f}", f"{sums['wire'][1]:.4f}", f"{sums['wire'][1] - sums['wire'][0]:+.4f}"]])
    out.append("Each stage is one driving cell. Its wire delay runs from its output to the next input on the "
               "path, and the sign-off's report gives each stage as the wire into the cell plus the cell, "
               "so the last three columns compare that sum.")
    out.append("")
    out += table("Stages", ["section", "output", "cell", "arc", "cell A", "cell B", "B - A", "in slew A", "in slew B",
                            "out slew A", "out slew B", "wire A", "wire B", "wire in + cell B", "C", "C - B"],
                 stage_rows)
    out.append("Wire capacitance is the net's own, coupling counted to ground as both timers count it, and pin "
               "capacitance the Liberty pins that the net drives. Resistance is the sum of the net's resistors "
               "in each SPEF.")
    out.append("")
    out += table("Nets", ["section", "net", "pins", "length", "vias", "wire C A", "wire C B", "B / A",
                          "coupling A", "coupling B", "pin C A", "pin C B", "R A", "R B", "C per um A (aF)",
                          "C per um B (aF)"], net_rows)
    out += table("Both SPEF files over every net", ["figure", "flow", "sign-off", "sign-off / flow"], design_rows)
    out.append(f"Every endpoint's worst slack in {flow['mode']} mode at {flow['corner']}, A and B from our sessions "
               f"and C from the sign-off's list ({args.signoff_slacks}), over the endpoints that both sides list. "
               f"Near endpoints are those under {args.near:.1f} ns of slack in the first of the two timings.")
    out.append("")
    out.append("Port paths start or end at a block port, and their budgets count from the clock arrival at a "
               "reference register that the constraints choose in each session.")
    out.append("")
    out += table("Slack differences over every endpoint",
                 ["check", "difference", "paths", "endpoints", "worst first", "worst second", "least", "quartiles",
                  "most", "near endpoints", "near, least to most"], endpoint_rows)
    out += table("Endpoints where the sign-off is furthest below our timing on the flow SPEF",
                 ["check", "paths", "endpoint", "our startpoint", "A", "C", "C - A"], worst_rows)
    out.append(f"Each SPEF's wire capacitance (aF) and resistance (ohm) of a net, fitted by least squares over the "
               f"{fitted} routed nets as a sum over its routed length on each layer, its vias on each cut layer "
               "and a constant. A pin lands on one mcon via, so that row holds the pin's share too. Lengths and vias come from the DEF. The figures share out each net's "
               "totals and are not the extraction's own per-layer values.")
    out.append("")
    out += table("Wire capacitance and resistance by layer and via", ["item", "C flow", "C sign-off",
                                                                           "difference", "R flow", "R sign-off",
                                                                           "difference"], fit_rows)
    out += table("Clock and derate settings as each timer held them", ["setting", "ours", "sign-off"], setting_rows)
    out.append(f"SRAM cells on the path: {', '.join(sram_on_path) if sram_on_path else 'none'}. Liberty views in our "
               f"sessions: {', '.join(sorted(flow['libraries'].values()))}.")
    out.append("")
    with open(args.table, "w") as handle:
        handle.write("\n".join(out))
    print(f"{flow['start']} to {flow['endpoint']}: slack A {a['slack']:.4f}, B {b['slack']:.4f}, "
          f"C {c['slack']:.4f} ns; extraction {b['slack'] - a['slack']:+.4f}, timer {c['slack'] - b['slack']:+.4f} ns")


if __name__ == "__main__":
    main()
