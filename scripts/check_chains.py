#!/usr/bin/env python3
"""Trace the scan chains of a stitched DEF and hold them to the scan targets."""

import argparse
import re
import sys

CHAINS = 8
BALANCE = 0.05
FIRST_STAGES = [r"\.stage\[0\]", r"^u_reset_\w+\.released\[0\]"]
SPARE = "spare_"
SPARE_CLOCK = "clk_core"
PASS_THROUGH = {"A": ("X", "Y")}


def parse_def(path):
    masters = {}
    pins_of_net = {}
    net_of_pin = {}
    section = None
    # Section ends carry no semicolon
    text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            net = words[1]
            connections = re.split(r"\s\+\s", statement)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            pins = [(inst.replace("\\", ""), pin) for inst, pin in pins]
            pins_of_net[net] = pins
            for pin in pins:
                net_of_pin[pin] = net
    return masters, pins_of_net, net_of_pin


def kind(master):
    if re.match(r"sky130_fd_sc_hd__sdf", master):
        return "flop"
    if re.match(r"sky130_fd_sc_hd__dlxtn", master):
        return "lockup"
    if re.match(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf|dlybuf|dlygate|dlymetal|inv|clkinv)", master):
        return "buffer"
    return "other"


def clock_domain(inst, masters, pins_of_net, net_of_pin):
    """Clock port and active edge, following the clock pin back through buffers and gates."""
    pin = "GATE_N" if kind(masters[inst]) == "lockup" else ("CLK_N" if (inst, "CLK_N") in net_of_pin else "CLK")
    falling = pin != "CLK"
    net = net_of_pin.get((inst, pin))
    for _ in range(200):
        if net is None:
            return None, falling
        drivers = [(i, p) for i, p in pins_of_net[net] if i != "PIN" and p in ("X", "Y", "GCLK")]
        ports = [p for i, p in pins_of_net[net] if i == "PIN"]
        if ports and not drivers:
            return ports[0], falling
        if not drivers:
            return None, falling
        cell, out = drivers[0]
        falling ^= out == "Y"
        net = net_of_pin.get((cell, "CLK" if out == "GCLK" else "A"))
    return None, falling


def next_elements(net, masters, pins_of_net, net_of_pin):
    """Chain inputs reached from a net through buffers, with the inversions on the way."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins_of_net.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((("PIN", pin), inversions))
                continue
            cell = kind(masters.get(inst, ""))
            if cell == "flop" and pin == "SCD":
                found.append(((inst, pin), inversions))
            elif cell == "lockup" and pin == "D":
                found.append(((inst, pin), inversions))
            elif cell == "buffer" and pin == "A":
                for out in ("X", "Y"):
                    if (inst, out) in net_of_pin:
                        stack.append((net_of_pin[(inst, out)], inversions + (out == "Y")))
    return found


def trace(port, masters, pins_of_net, net_of_pin):
    chain = []
    inversions = 0
    net = next(n for n, pins in pins_of_net.items() if ("PIN", port) in pins)
    for _ in range(len(masters)):
        found = next_elements(net, masters, pins_of_net, net_of_pin)
        if len(found) != 1:
            raise ValueError(f"{port}: after {len(chain)} elements the chain reaches {len(found)} next elements")
        (inst, pin), added = found[0]
        inversions += added
        if inst == "PIN":
            return chain, pin, inversions
        chain.append(inst)
        out = "Q" if (inst, "Q") in net_of_pin else "Q_N"
        inversions += out == "Q_N"
        net = net_of_pin.get((inst, out))
        if net is None:
            raise ValueError(f"{port}: {inst} drives nothing")
    raise ValueError(f"{port}: the chain does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    masters, pins_of_net, net_of_pin = parse_def(args.def_file)
    flops = {inst for inst, master in masters.items() if kind(master) == "flop"}
    failures = []
    lengths = []
    chained = set()
    spares = {inst for inst in flops if inst.startswith(SPARE)}
    print(f"read {args.def_file}: {len(masters)} instances, {len(flops)} scan flops, {len(spares)} of them spare")
    print("chain  length  spares  lockups  domains")

    for k in range(CHAINS):
        try:
            chain, end, inversions = trace(f"scan_in[{k}]", masters, pins_of_net, net_of_pin)
        except (ValueError, StopIteration) as error:
            failures.append(f"chain {k}: {error}")
            continue
        if end != f"scan_out[{k}]":
            failures.append(f"chain {k} ends at {end}")
        if inversions % 2:
            failures.append(f"chain {k} inverts its data")
        elements = [(inst, kind(masters[inst])) for inst in chain]
        members = [inst for inst, cell in elements if cell == "flop"]
        chained.update(members)
        lengths.append(len(members))

        # Domains, lockups and the falling-edge head
        domains = []
        previous = None
        crossed_by_lockup = False
        falling_seen_after_rising = False
        rising_seen = False
        for inst, cell in elements:
            if cell == "lockup":
                crossed_by_lockup = True
                continue
            domain, falling = clock_domain(inst, masters, pins_of_net, net_of_pin)
            if domain is None:
                failures.append(f"chain {k}: no clock port found for {inst}")
            if previous is not None and domain != previous and not crossed_by_lockup:
                failures.append(f"chain {k}: {inst} changes domain from {previous} to {domain} without a lockup latch")
            if not domains or domains[-1] != domain:
                domains.append(domain)
            previous = domain
            crossed_by_lockup = False
            if falling and rising_seen:
                falling_seen_after_rising = True
            rising_seen = rising_seen or not falling
        if falling_seen_after_rising:
            failures.append(f"chain {k}: a falling-edge flop follows a rising-edge one")
        if members and any(re.search(p, members[-1]) for p in FIRST_STAGES):
            failures.append(f"chain {k} ends on a synchronizer's first stage, {members[-1]}")
        lockups = sum(cell == "lockup" for _, cell in elements)
        spare_count = sum(inst.startswith(SPARE) for inst in members)
        print(f"{k:5d}  {len(members):6d}  {spare_count:6d}  {lockups:7d}  {','.join(str(d) for d in domains)}")

    missing = flops - chained
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    # A spare flop is only tested if it shifts on the rising edge of clk_core
    for inst in sorted(spares):
        domain, falling = clock_domain(inst, masters, pins_of_net, net_of_pin)
        if domain != SPARE_CLOCK or falling:
            edge = "falling" if falling else "rising"
            failures.append(f"spare flop {inst} is clocked from {domain or 'no clock port'} ({edge}), not {SPARE_CLOCK}")
        if inst not in chained:
            failures.append(f"spare flop {inst} is on no chain")
    if spares:
        print(f"spare flops {len(spares)}, {len(spares & chained)} of them on a chain")
    if len(lengths) == CHAINS:
        mean = sum(lengths) / CHAINS
        deviation = max(abs(length - mean) for length in lengths) / mean
        print(f"mean length {mean:.1f}, largest deviation {100 * deviation:.2f}% (at most {100 * BALANCE:.0f}%)")
        if deviation > BALANCE:
            failures.append(f"chains differ from their mean by {100 * deviation:.2f}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("scan chain check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
