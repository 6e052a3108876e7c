#!/usr/bin/env python3
"""Spare cells of a layout by name, type and place, with their chains, as a table for the run records."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_chains  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
# Tap and fill cells stay out of the cell area, as in the run records.
NOT_CELLS = re.compile(r"__(tapvpwrvgnd|fill)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_sizes(path):
    sizes = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        sys.exit(f"FAIL: no cell sizes in {path}")
    return sizes


def read_components(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"FAIL: {path} has no {'UNITS' if not units else 'COMPONENTS'} section")
    scale = float(units.group(1))
    components = {}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        found = COMPONENT.match(" ".join(statement.split()))
        if not found:
            sys.exit(f"FAIL: {path}: unparsed component: {' '.join(statement.split())[:120]}")
        name, master, _, x, y, orient = found.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return components


def chain_places(path, spare_flops, pins_of_net, net_of_pin, masters):
    """Chain and place from scan_in of every spare flop, or None before stitching."""
    # Before stitching each flop shifts its own output.
    if all(net_of_pin.get((flop, "SCD")) == net_of_pin.get((flop, "Q")) for flop in spare_flops):
        return None
    places = {}
    for k in range(check_chains.CHAINS):
        try:
            chain, _, _ = check_chains.trace(f"scan_in[{k}]", masters, pins_of_net, net_of_pin)
        except (ValueError, StopIteration) as error:
            sys.exit(f"FAIL: {path}: chain {k} cannot be traced ({error}); run the chain check")
        flops = [inst for inst in chain if check_chains.kind(masters[inst]) == "flop"]
        for position, inst in enumerate(flops, 1):
            places[inst] = (k, position, len(flops))
    return places


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the cell sizes")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--target", default="make spares", help="make target named in the table's header")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit(f"FAIL: cannot read {args.def_file}")

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    masters, pins_of_net, net_of_pin = check_chains.parse_def(args.def_file)

    cell_area = sum(sizes[master] for master, *_ in components.values()
                    if master in sizes and not NOT_CELLS.search(master))
    spares = {name: value for name, value in components.items() if SPARE.match(name)}
    if not spares:
        sys.exit(f"FAIL: {args.def_file} has no spare cells")
    unknown = sorted({master for master, *_ in spares.values() if master not in sizes})
    if unknown:
        sys.exit(f"FAIL: spare masters {', '.join(unknown)} are not in {args.lef}")
    flops = sorted(name for name, (master, *_) in spares.items() if check_chains.kind(master) == "flop")
    places = chain_places(args.def_file, flops, pins_of_net, net_of_pin, masters)

    # A spare is free while its inputs sit on its group's tie net and its outputs drive nothing,
    # except a flop's output, which feeds the chain.
    pins_of_inst = {}
    for (inst, pin), net in net_of_pin.items():
        if inst in spares:
            pins_of_inst.setdefault(inst, []).append((pin, net))
    rows = []
    by_type = {}
    groups = set()
    in_use = []
    for name in sorted(spares, key=lambda n: (int(SPARE.match(n).group(1)), n)):
        master, x, y, orient = spares[name]
        group = int(SPARE.match(name).group(1))
        groups.add(group)
        tie = f"spare_{group:02d}_low"
        pins = pins_of_inst.get(name, [])
        is_flop = name in flops
        is_tie = master.endswith("conb_1")
        if is_tie:
            free = all(net == tie for pin, net in pins if pin == "LO") and not any(pin == "HI" for pin, _ in pins)
        elif is_flop:
            free = net_of_pin.get((name, "D")) == tie
        else:
            free = all(net == tie for pin, net in pins)
        if not free:
            in_use.append(name)
        chain = "-"
        if is_flop and places is not None:
            if name not in places:
                sys.exit(f"FAIL: spare flop {name} is on no chain of {args.def_file}")
            k, position, length = places[name]
            chain = f"{k} ({position} of {length})"
        entry = by_type.setdefault(master, [0, sizes[master]])
        entry[0] += 1
        rows.append([name, master.replace("sky130_fd_sc_hd__", ""), f"{x:.2f}", f"{y:.2f}", orient, chain,
                     "free" if free else "in use"])

    spare_area = sum(count * area for count, area in by_type.values())
    chain_counts = [0] * check_chains.CHAINS
    if places is not None:
        for flop in flops:
            chain_counts[places[flop][0]] += 1

    header = (f".. Generated by scripts/spare_table.py ({args.target}) from {args.def_file}; "
              "edit the script, not this file.")
    lines = [header, "", "Spare cells", "===========", "",
             f"The layout in {args.def_file} holds {len(spares)} spare cells in {len(groups)} groups, "
             f"{spare_area:,.1f} um2 or {100 * spare_area / cell_area:.2f}% of its {cell_area:,.1f} um2 of "
             "standard cells (taps and fill left out). Each group has one tie cell whose LO output holds "
             "every gate input and the D input of each spare flop. Gate outputs are open, so a spare "
             f"is free while that holds. {len(in_use)} spares are in use.", ""]
    if places is None:
        lines += ["The layout is not stitched yet, so the spare flops have no chain.", ""]
    else:
        lines += [f"All {len(flops)} spare flops are on a clk_core chain: "
                  + ", ".join(f"{count} in chain {k}" for k, count in enumerate(chain_counts)) + ".", ""]
    type_rows = [[master.replace("sky130_fd_sc_hd__", ""), f"{count}", f"{area:.3f}", f"{count * area:,.1f}"]
                 for master, (count, area) in sorted(by_type.items())]
    type_rows.append(["all spares", f"{len(spares)}", "", f"{spare_area:,.1f}"])
    lines += list_table("Spares by type", ["type", "count", "area each (um2)", "area (um2)"], type_rows)
    lines += ["Places are the lower left corner of each cell in um, as the DEF gives them. A flop's chain "
              "is given with its place from the scan input.", ""]
    lines += list_table("Spare cells", ["name", "type", "x (um)", "y (um)", "orientation", "chain", "state"], rows)
    with open(args.table, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")

    print(f"{len(spares)} spare cells in {len(groups)} groups, {spare_area:,.1f} um2, "
          f"{100 * spare_area / cell_area:.2f}% of {cell_area:,.1f} um2 of cells, {len(in_use)} in use")
    for master, (count, area) in sorted(by_type.items()):
        print(f"  {master:28s} {count:4d}  {count * area:8.1f} um2")
    if places is None:
        print("spare flops: not stitched yet")
    else:
        print("spare flops by chain: " + " ".join(str(count) for count in chain_counts))
    print(f"table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
