#!/usr/bin/env python3
"""The power table must read a good run and fail on each broken one."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_table.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
ROWS = [
    ("u_mem.u_ref_ram0.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", 1.0e-3),
    ("clk_core_leaf_1", "sky130_fd_sc_hd__clkbuf_16", 2.0e-5),
    ("u_regfile.u_config_gate.u_cell", "sky130_fd_sc_hd__sdlclkp_4", 1.0e-5),
    ("u_regfile.enable$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", 3.0e-6),
    ("_1234_", "sky130_fd_sc_hd__nand2_1", 1.0e-6),
    ("FILLER_0_1", "sky130_fd_sc_hd__fill_1", 0.0),
]


def write_run(folder, rows=ROWS, header=HEADER, power=None, extra=""):
    (folder / "power").mkdir(parents=True)
    total = sum(row[2] for row in rows) * 1e3
    macro = rows[0][2] * 1e3 + 6.0
    power = power if power is not None else total + 6.0
    figures = {name: {"value": value} for name, value in {
        "power_mw": power, "internal_power_mw": 0.0, "switching_power_mw": 0.0, "leakage_power_mw": 0.0,
        "clock_power_mw": 0.0, "sequential_power_mw": 0.0, "combinational_power_mw": 0.0,
        "macro_power_mw": macro}.items()}
    (folder / "report.json").write_text(json.dumps({"checks": {"power": {"figures": figures}}}))
    lines = [header] + [f"{name}\t{cell}\t0\t0\t0\t{watts}\n" for name, cell, watts in rows]
    (folder / "power" / "instances.tsv").write_text("".join(lines) + extra)


def run(out, *folders):
    command = [sys.executable, str(SCRIPT), "--source", "test", "--table", str(out / "table.rst")]
    for number, folder in enumerate(folders):
        command += ["--run", f"run{number}={folder}"]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tests/power_table")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    failures = []

    good = out / "good"
    write_run(good)
    result = run(out, good, good)
    if result.returncode != 0:
        failures.append(f"good run refused: {result.stderr.strip()}")
    else:
        table = (out / "table.rst").read_text()
        for expected in ("clock gates", "clock buffers", "flops and latches", "u_regfile", "SRAM stated power"):
            if expected not in table:
                failures.append(f"good run: '{expected}' missing from the table")

    broken = {
        "missing instances": lambda folder: (write_run(folder), (folder / "power" / "instances.tsv").unlink()),
        "wrong header": lambda folder: write_run(folder, header="instance\tcell\ttotal_w\n"),
        "short line": lambda folder: write_run(folder, extra="u_x.y\tsky130_fd_sc_hd__inv_1\n"),
        "unreadable figure": lambda folder: write_run(folder, extra="u_x.y\tsky130_fd_sc_hd__inv_1\t0\t0\t0\tmany\n"),
        "sum far from power_mw": lambda folder: write_run(folder, power=50.0),
        "no power figures": lambda folder: (write_run(folder), (folder / "report.json").write_text('{"checks": {}}')),
    }
    for name, make in broken.items():
        folder = out / name.replace(" ", "_")
        make(folder)
        result = run(out, folder)
        if result.returncode == 0:
            failures.append(f"{name}: accepted")
        else:
            print(f"{name}: refused as it should be ({(result.stderr or result.stdout).strip().splitlines()[-1]})")

    if failures:
        print("power table test FAILED:\n  " + "\n  ".join(failures))
        return 1
    print("power table test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
