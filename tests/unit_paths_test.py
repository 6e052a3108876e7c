#!/usr/bin/env python3
"""The unit table of scripts/unit_paths.py on a small report, and its refusal of broken ones."""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "unit_paths.py")

GOOD = """database\tbuild/x/3_place.odb\tfast/constraints/func.sdc
endpoint\tu_ls.low_qq[21]$_DFF_P_/D\t-0.5623
endpoint\tu_ls.cross_q[15]$_DFF_P_/D\t0.1000
endpoint\tu_peak.peak_mag[26]$_DFFE_PP_/D\t0.2000
endpoints\t3
worst\tu_ls\tu_ls.low_qq[21]$_DFF_P_/D
Startpoint: u_ls.fb[13]$_DFF_P_
Endpoint: u_ls.low_qq[21]$_DFF_P_
          0.000    0.000 ^ u_ls.fb[13]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
     1    0.632    0.632 ^ u_ls.fb[13]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
     6    0.346    0.978 ^ load_slew2373/X (sky130_fd_sc_hd__buf_4)
     5    0.198    1.176 v _40476_/Y (sky130_fd_sc_hd__inv_2)
     1    0.437    1.613 ^ _67309_/COUT (sky130_fd_sc_hd__fa_2)
          0.001    1.614 v u_ls.low_qq[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   1.614   data arrival time
                   1.614   data arrival time
                  -0.562   slack (VIOLATED)
worst\tu_peak\tu_peak.peak_mag[26]$_DFFE_PP_/D
Startpoint: u_peak.peak_mag[1]$_DFFE_PP_
     1    0.600    0.600 ^ u_peak.peak_mag[1]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
     1    0.300    0.900 v _1_/Y (sky130_fd_sc_hd__nand2_1)
                   0.900   data arrival time
                   0.200   slack (MET)
"""


def run(text, *extra):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "unit_paths.txt")
        with open(path, "w") as report:
            report.write(text)
        return subprocess.run([sys.executable, SCRIPT, path, "--limit", "0.6", "--title", "test", *extra],
                              capture_output=True, text=True)


def main():
    failures = []
    good = run(GOOD)
    rows = {line.split()[0]: line.split() for line in good.stdout.splitlines() if line.startswith("u_")}
    if good.returncode != 0:
        failures.append(f"good report refused: {good.stderr.strip()}")
    elif rows.get("u_ls", [])[1:7] != ["1", "2", "-0.562", "1.614", "4", "3"]:
        failures.append(f"u_ls row wrong: {rows.get('u_ls')}")
    elif rows.get("u_peak", [])[1:7] != ["0", "1", "0.200", "0.900", "1", "1"]:
        failures.append(f"u_peak row wrong: {rows.get('u_peak')}")
    broken = {
        "no database line": GOOD.split("\n", 1)[1],
        "count differs": GOOD.replace("endpoints\t3", "endpoints\t4"),
        "worst path without slack": GOOD.replace("                   0.200   slack (MET)\n", ""),
        "unit without a worst path": GOOD.replace("u_peak.peak_mag[26]$_DFFE_PP_/D\t0.2000", "u_gain.x[1]/D\t0.2"),
        "empty": "",
    }
    for name, text in broken.items():
        result = run(text)
        if result.returncode == 0:
            failures.append(f"{name}: accepted")
    for failure in failures:
        print(f"FAIL {failure}")
    print("unit_paths_test: " + ("FAIL" if failures else f"pass, 1 good report and {len(broken)} broken ones refused"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
