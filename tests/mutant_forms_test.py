#!/usr/bin/env python3
"""The mutant table must read the sign-off's mutant list and fail on a broken one."""
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "mutant_forms.py"
GOOD = """number,draw,verdict,run,change
0,all,caught,test=strobes,rtl/sram_512x32.sv:40: u_mem.u_ref_ram2.u_clock_gate.enable stuck at 1
1,all,survived,,rtl/sync_bit.sv:16: u_host_bridge.u_ack_sync.stage is never reset
2,control,set aside,,rtl/regfile.sv:167: u_regfile.write stuck at 1
3,control,equivalent,,rtl/refine.sv:66: u_refine.state[0] stuck at 0
"""
BROKEN = {
    "unknown verdict": GOOD.replace("3,control,equivalent", "3,control,maybe"),
    "unknown draw": GOOD.replace("1,all,survived", "1,some,survived"),
    "wrong columns": GOOD.replace("number,draw,verdict,run,change", "number,verdict,change"),
    "no mutants": "number,draw,verdict,run,change\n",
}


def run(out, path):
    return subprocess.run([sys.executable, str(SCRIPT), "--run", f"form:1={path}", "--table", str(out / "table.rst")],
                          capture_output=True, text=True)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tests/mutant_forms")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    failures = []
    good = out / "good.csv"
    good.write_text(GOOD)
    result = run(out, good)
    if result.returncode != 0 or "0 caught" not in (out / "table.rst").read_text():
        failures.append(f"good list refused or gate mutant not found: {result.stderr.strip()}")
    for name, text in list(BROKEN.items()) + [("missing file", None)]:
        path = out / (name.replace(" ", "_") + ".csv")
        if text is not None:
            path.write_text(text)
        result = run(out, path)
        if result.returncode == 0:
            failures.append(f"{name}: accepted")
        else:
            print(f"{name}: refused as it should be")
    if failures:
        print("mutant table test FAILED:\n  " + "\n  ".join(failures))
        return 1
    print("mutant table test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
