#!/usr/bin/env python3
"""The layout checks must pass good input and fail each broken copy of it."""
import argparse
import os
import re
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture")
HOLD_CLASSES = ("intra", "core_dfe", "sram", "scan", "other")


def make(target, folder, **variables):
    command = ["make", "-s", target, f"CHECK_OUT={folder}"] + [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, capture_output=True, text=True)


def instance_span(text, name):
    # From the cell name before an instance to the end of its pin list
    start = re.search(rf"^\s*sky130_fd_sc_hd__\w+\s+\\?{re.escape(name)}\s+\(", text, re.M)
    if start is None:
        sys.exit(f"no instance {name} in the netlist")
    return start.start(), text.index(");", start.end()) + 2


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


# Broken netlists
def swap_scan_inputs(text):
    # Two scan flops far apart take each other's scan input.
    pins = list(re.finditer(r"\.SCD\(([^)]*)\)", text))
    first, second = pins[len(pins) // 3], pins[2 * len(pins) // 3]
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])


def cut_scan_input(text):
    pins = list(re.finditer(r"\.SCD\([^)]*\)", text))
    cut = pins[len(pins) // 2]
    return text[:cut.start()] + ".SCD()" + text[cut.end():]


def tie_spare_clock(text):
    # A spare flop's clock goes to its group's tie net, so the flop stops shifting.
    name = sorted(re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(spare_\d+_flop_\d+)\s+\(", text, re.M))[0]
    return set_pin(text, name, "CLK", name.rsplit("_flop_", 1)[0] + "_low")


def host_rdata_without_reset(text):
    return set_pin(text, "u_host_bridge.host_rdata[0]$_DFFE_PP0P_", "RESET_B", "1'b1")


def dfe_gain_without_reset(text):
    # The flop holds its own output, as a register with neither reset nor load would.
    name = "u_gain_out.dfe_gain[0]$_DFFE_PP_"
    start, end = instance_span(text, name)
    output = re.search(r"\.Q\(([^)]*)\)", text[start:end]).group(1)
    return set_pin(text, name, "D", output)


# Figures of the timing checks
def clock_figures(corner, **change):
    # A layout within every limit: trees of 2.0 ns with 0.3 ns of skew, matched crossings.
    values = {"tree": (1.8, 2.0, 2.1), "sram": 2.0, "launch": 2.0, "capture": 1.9}
    values.update(change)
    low, mean, high = values["tree"]
    lines = [f"corner\t{corner}\tgood.def\tgood_{corner}.spef"]
    lines += [f"tree\t{clock}\t100\t{low}\t{mean}\t{high}\tfirst/CLK\tlast/CLK"
              for clock in ("clk_core", "clk_dfe", "clk_fb", "clk_host")]
    lines += [f"sram\tclk_core\t{values['sram']}\tu_ram{k}/clk0" for k in range(8)]
    lines += [f"crossing\tclk_core\tclk_dfe\t{values['launch']}\t{values['capture']}\tshadow\tseen",
              "crossing\tclk_dfe\tclk_core\t1.9\t2.0\tref\tcopy"]
    return "\n".join(lines) + "\n"


def hold_figures(corner, slack=None, fix_area=50.0, modes=MODES, empty=(), omit=(), fix_modes=MODES):
    # A layout within every limit: each class of each mode 0.1 ns clear, one hold-fix cell on a
    # scan path. A class in empty has no paths, one in omit has no line at all.
    slack = slack or {}
    lines = [f"corner\t{corner}\tgood.def\tgood_{corner}.spef"]
    for mode in modes:
        lines.append(f"mode\t{mode}")
        for name in HOLD_CLASSES:
            end = "end/SCD" if name == "scan" else "end/D"
            if (mode, name) in empty:
                lines.append(f"none\t{mode}\t{name}")
            elif (mode, name) not in omit:
                lines.append(f"worst\t{mode}\t{name}\t{slack.get((mode, name), 0.1)}\tstart/Q\t{end}")
    lines.append("fixrule\t^hold\\d+$")
    for mode in fix_modes:
        lines.append(f"fix\t{mode}\tscan\thold1\tsky130_fd_sc_hd__dlygate4sd3_1\t{fix_area}\tstart/Q\tend/SCD")
    lines.append("area\t1000.0")
    return "\n".join(lines) + "\n"


def write_figures(folder, kind, make_text, broken_corner=None, **change):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for corner in CORNERS:
        path = os.path.join(folder, f"{kind}_{corner}.txt")
        with open(path, "w") as out:
            out.write(make_text(corner, **(change if broken_corner in (corner, "all") else {})))
        paths.append(path)
    return paths


def judge(script, paths, folder):
    command = ["python3", script] + (["--table", os.path.join(folder, "hold_table.rst")] if "hold" in script else [])
    return subprocess.run(command + paths, capture_output=True, text=True)


# Instance lists of the cell-causes report
SYNTHESIZED = """module clpc(clk_core);
  input clk_core;
  sky130_sram_2kbyte_1rw1r_32x512_8 \\u_mem.u_cap_ram0.u_macro  (
    .clk0(clk_core)
  );
  sky130_fd_sc_hd__clkinv_16 \\u_mem.u_cap_ram0.u_addr_drv[0]  (
    .A(_1001_)
  );
  sky130_fd_sc_hd__dfxtp_1 \\u_ls.den[3]$_DFF_P_  (
    .CLK(clk_core)
  );
  sky130_fd_sc_hd__nand2_1 _1001_ (
    .A(clk_core)
  );
  sky130_fd_sc_hd__nor2_1 _1002_ (
    .A(clk_core)
  );
endmodule
"""
CAUSE_CELLS = [("FILLER_0_1", "sky130_fd_sc_hd__fill_1"), ("TAP_TAPCELL_ROW_0_1", "sky130_fd_sc_hd__tapvpwrvgnd_1"),
               ("u_mem.u_cap_ram0.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8"),
               ("u_mem.u_cap_ram0.u_macro_23", "sky130_fd_sc_hd__conb_1"),
               ("ANTENNA_1", "sky130_fd_sc_hd__diode_2"),
               ("u_mem.u_cap_ram0.u_addr_drv\\[0\\]", "sky130_fd_sc_hd__clkinv_16"),
               ("u_ls.den\\[3\\]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1"), ("_1001_", "sky130_fd_sc_hd__nand2_2"),
               ("rebuffer12", "sky130_fd_sc_hd__buf_4"), ("remap7", "sky130_fd_sc_hd__nor2_1"),
               ("load_slew3", "sky130_fd_sc_hd__buf_6"), ("hold5", "sky130_fd_sc_hd__dlygate4sd3_1"),
               ("clkbuf_leaf_3_clk_core", "sky130_fd_sc_hd__clkbuf_8"), ("clk_dfe_delay", "sky130_fd_sc_hd__clkbuf_4"),
               ("sram_clock_buffer_0", "sky130_fd_sc_hd__clkbuf_8"),
               ("clock_port_buffer", "sky130_fd_sc_hd__clkbuf_16"), ("port_buffer17", "sky130_fd_sc_hd__buf_4"),
               ("scan_in_buffer_2", "sky130_fd_sc_hd__buf_4"), ("scan_lockup_6_0", "sky130_fd_sc_hd__dlxtn_1"),
               ("antload3", "sky130_fd_sc_hd__buf_1"), ("spare_03_nand2_1", "sky130_fd_sc_hd__nand2_2"),
               ("spare_03_tie", "sky130_fd_sc_hd__conb_1")]
CAUSE_COUNTS = {"tap cells": "1", "tie cells": "1", "diodes": "1", "SRAM address and mask drivers": "1",
                "synthesis cells": "2", "setup repair": "2", "slew, cap and fanout buffers": "1", "hold cells": "1",
                "clock tree buffers": "1", "clock delay buffers": "1", "SRAM clock copies": "1",
                "clock port buffers": "1", "port buffers": "2", "lockup latches": "1",
                "antenna repeaters and loads": "1", "spare cells": "2", "standard cells": "20", "SRAM macros": "1",
                "fillers (not counted)": "1", "synthesized instances no longer present": "1"}


def cell_list(extra=(), end=True, count=None):
    lines = ["layout\tgood/6_final.odb"]
    lines += [f"master\t{name}\t{master}" for name, master in (
        ("sram_master", "sky130_sram_2kbyte_1rw1r_32x512_8"), ("tie_master", "sky130_fd_sc_hd__conb_1"),
        ("tap_master", "sky130_fd_sc_hd__tapvpwrvgnd_1"), ("diode_master", "sky130_fd_sc_hd__diode_2"),
        ("filler_masters", "sky130_fd_sc_hd__fill_1"), ("filler_masters", "sky130_fd_sc_hd__fill_2"))]
    cells = CAUSE_CELLS + list(extra)
    lines += ["\t".join(["cell", *cell, "2.5"]) if len(cell) == 2 else "\t".join(["cell", *cell]) for cell in cells]
    if end:
        lines.append(f"end\t{len(cells) if count is None else count}")
    return "\n".join(lines) + "\n"


def table_rows(path):
    # Rows of the first list-table of a generated .rst file
    if not os.path.exists(path):
        return []
    table = open(path).read().split(".. list-table::", 1)[-1].split("\n.. ", 1)[0]
    rows = []
    for line in table.splitlines():
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
    return rows


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, result, should_pass, reason=None):
        text = result.stdout + result.stderr
        if should_pass and result.returncode == 0:
            print(f"ok: {name} passes")
        elif not should_pass and result.returncode != 0 and (reason is None or re.search(reason, text)):
            lines = [line.strip() for line in text.splitlines() if re.search(reason or "FAIL", line)]
            print(f"ok: {name} fails ({lines[0] if lines else 'exit ' + str(result.returncode)})")
        else:
            print(f"FAIL: {name} {'fails' if result.returncode else 'passes'}, exit {result.returncode}")
            print("\n".join(text.splitlines()[-15:]))
            self.failed += 1
            return
        self.passed += 1

    def expect_text(self, name, found, wanted):
        if found == wanted:
            print(f"ok: {name}")
            self.passed += 1
        else:
            print(f"FAIL: {name}: {found}, not {wanted}")
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tally = Tally()

    # Simulations, on the netlist and on broken copies of it
    text = open(args.netlist).read()
    cases = [("scan-sim", "netlist", None, r"scan shift PASSED"),
             ("scan-sim", "scan_inputs_swapped", swap_scan_inputs, r"scan shift FAILED"),
             ("scan-sim", "scan_input_cut", cut_scan_input, r"scan shift FAILED"),
             ("reset-check", "netlist", None, r"reset check PASSED"),
             ("reset-check", "host_rdata_without_reset", host_rdata_without_reset, r"reset check FAILED"),
             ("reset-check", "dfe_gain_without_reset", dfe_gain_without_reset, r"reset check FAILED")]
    if re.search(r"^\s*sky130_fd_sc_hd__sdf\w+\s+spare_", text, re.M):
        cases.insert(3, ("scan-sim", "spare_clock_tied", tie_spare_clock, r"scan shift FAILED"))
    else:
        print("scan-sim on spare_clock_tied: not run, the netlist has no spare flops")
    for target, name, damage, reason in cases:
        folder = os.path.join(args.out, target, name)
        netlist = args.netlist
        if damage:
            broken = damage(text)
            if broken == text:
                print(f"FAIL: {name} changed nothing")
                tally.failed += 1
                continue
            os.makedirs(folder, exist_ok=True)
            netlist = os.path.join(folder, "netlist.v")
            with open(netlist, "w") as out:
                out.write(broken)
        result = make(target, folder, CHECK_NETLIST=netlist, CHECK_CHAINS=args.chains)
        tally.expect(f"{target} on {name}", result, damage is None, reason)

    # Clock tree limits
    folder = os.path.join(args.out, "clock-check")
    cases = [("within_limits", None, {}, None),
             ("skew_miss", "tt", {"tree": (1.8, 2.0, 2.5)}, r"tt clk_core skew 0.700"),
             ("insertion_miss", "ss", {"tree": (3.3, 3.4, 3.6)}, r"ss clk_core insertion 3.600"),
             ("sram_insertion_miss", "ss", {"sram": 3.7}, r"ss SRAM insertion 3.700"),
             ("crossing_miss", "ff", {"launch": 2.0, "capture": 1.5}, r"ff crossing match 0.500")]
    for name, corner, change, reason in cases:
        paths = write_figures(os.path.join(folder, name), "clock", clock_figures, corner, **change)
        tally.expect(f"clock-check on {name}", judge("scripts/clock_check.py", paths, folder), reason is None, reason)
    paths = write_figures(os.path.join(folder, "two_corners"), "clock", clock_figures)
    tally.expect("clock-check on two corners", judge("scripts/clock_check.py", paths[:2], folder), False,
                 r"not ss, tt, ff")
    paths = write_figures(os.path.join(folder, "unparsed"), "clock", clock_figures)
    with open(paths[1], "a") as out:
        out.write("tree\tclk_core\t100\t1.8\n")
    tally.expect("clock-check on a cut line", judge("scripts/clock_check.py", paths, folder), False, r"unparsed line")
    result = make("clock-check", os.path.join(folder, "missing_spef"), CHECK_DEF=args.layout,
                  CHECK_SPEF_ss=os.path.join(folder, "missing.spef"))
    tally.expect("clock-check without a SPEF", result, False, r"cannot read .*missing.spef")

    # Hold limits
    folder = os.path.join(args.out, "hold-table")
    cases = [("within_limits", None, {}, None),
             ("negative_scan_slack", "ff", {"slack": {("shift", "scan"): -0.01}},
              r"scan hold slack -0.010 ns at ff in shift"),
             ("negative_capture_slack", "ss", {"slack": {("capture", "core_dfe"): -0.02}},
              r"core-DFE hold slack -0.020 ns at ss in capture"),
             ("hold_fix_area", "tt", {"fix_area": 90.0}, r"hold-fix cells take 9.00% of standard-cell area at tt"),
             ("capture_not_loaded", "ss", {"modes": ("func", "shift"), "fix_modes": ("func", "shift")},
              r"incomplete \(modes capture not loaded\)"),
             ("class_line_missing", "tt", {"omit": (("capture", "sram"),)},
              r"incomplete \(classes capture sram missing\)"),
             ("mode_without_paths", "ff", {"empty": tuple(("capture", name) for name in HOLD_CLASSES)},
              r"no hold path in capture mode"),
             ("fix_cell_missing_in_a_mode", "ss", {"fix_modes": ("func", "shift")},
              r"hold-fix cells of each mode differently")]
    for name, corner, change, reason in cases:
        paths = write_figures(os.path.join(folder, name), "hold", hold_figures, corner, **change)
        tally.expect(f"hold-table on {name}", judge("scripts/hold_table.py", paths, folder), reason is None, reason)
    paths = write_figures(os.path.join(folder, "no_sram_paths_in_shift"), "hold", hold_figures, "all",
                          empty=(("shift", "sram"),))
    tally.expect("hold-table on a class with no paths", judge("scripts/hold_table.py", paths, folder), True)
    mode = None
    shift_sram = None
    for row in table_rows(os.path.join(folder, "hold_table.rst")):
        mode = row[0] or mode
        if mode == "shift" and row[1] == "SRAM":
            shift_sram = row[2:5]
    tally.expect_text("hold-table writes a class with no paths as such", shift_sram, ["no paths"] * 3)
    paths = write_figures(os.path.join(folder, "unparsed"), "hold", hold_figures)
    with open(paths[2], "a") as out:
        out.write("fix\tfunc\tlatch\thold2\tsky130_fd_sc_hd__buf_1\t3.7\ta\tb\n")
    tally.expect("hold-table on an unknown class", judge("scripts/hold_table.py", paths, folder), False,
                 r"unparsed line")
    result = make("hold-table", os.path.join(folder, "missing_def"), CHECK_DEF=os.path.join(folder, "missing.def"))
    tally.expect("hold-table without a DEF", result, False, r"cannot read .*missing.def")

    # Cells by cause
    folder = os.path.join(args.out, "cell-causes")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "synth.v")
    with open(netlist, "w") as out:
        out.write(SYNTHESIZED)
    cases = [("one_cell_of_each_cause", {}, None),
             ("unknown_name", {"extra": [("mystery7", "sky130_fd_sc_hd__buf_2")]}, None),
             ("cut_short", {"end": False}, r"incomplete \(no end line\)"),
             ("miscounted", {"count": 5}, r"incomplete \(22 cells against an end count of 5\)"),
             ("short_cell_line", {"extra": [("hold9",)]}, r"unparsed line: cell\thold9")]
    for name, change, reason in cases:
        path = os.path.join(folder, name, "6_final.txt")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write(cell_list(**change))
        table = os.path.join(folder, name, "cell_causes.rst")
        result = subprocess.run(["python3", "scripts/cell_causes.py", "--netlist", netlist, "--table", table, path],
                                capture_output=True, text=True)
        tally.expect(f"cell-causes on {name}", result, reason is None, reason)
        if reason is None:
            counts = {row[0]: row[1] for row in table_rows(table)}
            expected = dict(CAUSE_COUNTS, unclassified="0")
            if "extra" in change:
                expected.update({"unclassified": "1", "standard cells": "21"})
            tally.expect_text(f"cell-causes sorts {name}", [counts.get(title) for title in expected],
                              list(expected.values()))
    table = os.path.join(folder, "unknown_name", "cell_causes.rst")
    listed = os.path.exists(table) and "``mysteryN`` (1, such as ``mystery7``)" in open(table).read()
    tally.expect_text("cell-causes lists an unclassified cell by name", listed, True)
    result = subprocess.run(["python3", "scripts/cell_causes.py", "--netlist", os.path.join(folder, "missing.v"),
                             "--table", os.path.join(folder, "cell_causes.rst"),
                             os.path.join(folder, "one_cell_of_each_cause", "6_final.txt")],
                            capture_output=True, text=True)
    tally.expect("cell-causes without a netlist", result, False, r"cannot read .*missing.v")
    result = make("cell-causes", os.path.join(folder, "missing_layout"),
                  CAUSE_LAYOUTS=os.path.join(folder, "missing.odb"))
    tally.expect("cell-causes without a layout", result, False, r"cannot read .*missing.odb")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
