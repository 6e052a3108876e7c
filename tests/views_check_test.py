#!/usr/bin/env python3
"""The view checks must pass the good views and fail each broken copy of them."""
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture")
VIEW_FILES = ["clpc.gds", "clpc.lef", "clpc.v", "pin_order.txt"] + \
    [f"clpc_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] + [f"clpc_{mode}.sdc" for mode in MODES]

results = []


def expect(name, command, passes, message=None):
    run = subprocess.run(command, capture_output=True, text=True)
    output = run.stdout + run.stderr
    ok = (run.returncode == 0) == passes and (message is None or message in output)
    results.append((name, ok))
    print(f"{'ok  ' if ok else 'FAIL'} {name}: exit {run.returncode}", flush=True)
    if not ok:
        print("\n".join(output.splitlines()[-15:]), flush=True)


def copy_views(views, folder, broken):
    """A folder of links to the views, with the named files written afresh by broken[name](text)."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in VIEW_FILES:
        target = os.path.join(folder, name)
        if name in broken:
            mode = "b" if name.endswith(".gds") else ""
            with open(os.path.join(views, name), "r" + mode) as source, open(target, "w" + mode) as out:
                out.write(broken[name](source.read()))
        else:
            os.symlink(os.path.abspath(os.path.join(views, name)), target)
    return folder


def make(target, views, out, made=None, **variables):
    # Views in a test folder are taken as they are, never made again, but for the one made here.
    keep = [option for name in VIEW_FILES if name != made for option in ("-o", os.path.join(views, name))]
    settings = [f"{name}={value}" for name, value in variables.items()]
    goal = os.path.join(views, made) if made else os.path.join(out, target)
    return ["make", "-s", *keep, f"VIEW_DIR={views}", f"VIEW_CHECK={out}", f"LOGS={out}/logs", "THREADS=1",
            *settings, goal]


# Broken LEFs and pin orders
def replace_once(pattern, replacement, flags=re.M):
    def edit(text):
        result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
        if count != 1:
            sys.exit(f"no match for {pattern}")
        return result
    return edit


def remove_pin(name):
    return replace_once(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", re.M | re.S)


def obstruction_in_notch(text):
    return replace_once(r"^(    LAYER met2 ;\n)(?=     RECT)", r"\1     RECT 3000.000 2000.000 3010.000 2010.000 ;\n")(text)


# Broken GDS
def truncate(data):
    return data[:len(data) // 2]


def rename_structure(name):
    def edit(data):
        record = name.encode() + (b"\0" if len(name) % 2 else b"")
        header = (len(record) + 4).to_bytes(2, "big") + b"\x06\x06"
        if data.count(header + record) != 1:
            sys.exit(f"no single structure {name}")
        return data.replace(header + record, header + b"X" + record[1:])
    return edit


def rename_label(name, new):
    def edit(data):
        record = name.encode() + (b"\0" if len(name) % 2 else b"")
        header = (len(record) + 4).to_bytes(2, "big") + b"\x19\x06"
        if (header + record) not in data:
            sys.exit(f"no label {name}")
        return data.replace(header + record, header + new.encode() + record[len(new):])
    return edit


# Broken figures of the arc comparison
def shift_arc(arc, port, picoseconds):
    def edit(text):
        pattern = rf"^{arc}\t{re.escape(port)}\t(\S+)$"
        value = float(re.search(pattern, text, re.M).group(1)) + picoseconds / 1000
        return re.sub(pattern, f"{arc}\t{port}\t{value:.4f}", text, flags=re.M)
    return edit


def drop_arc(arc, port):
    return replace_once(rf"^{arc}\t{re.escape(port)}\t\S+\n", "")


def arc_figures(source, folder, edits):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for corner in CORNERS:
        for kind in ("layout", "model"):
            name = f"{kind}_{corner}.txt"
            text = open(os.path.join(source, name)).read()
            open(os.path.join(folder, name), "w").write(edits.get(name, lambda t: t)(text))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--figures", required=True, help="the view check's folder, with its arc figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    python = os.environ.get("PYTHON_EXE", "python3")
    os.makedirs(args.out, exist_ok=True)

    # Abstract
    def abstract(name, passes, message=None, **broken):
        folder = copy_views(args.views, os.path.join(args.out, "abstract"), broken)
        expect(f"abstract, {name}", [python, "scripts/check_abstract.py", "--lef", f"{folder}/clpc.lef",
                                     "--def", args.def_file, "--pin-order", f"{folder}/pin_order.txt"], passes, message)

    abstract("good views", True)
    abstract("pin moved along its edge", False, "in the LEF only",
             **{"clpc.lef": replace_once(r"RECT  0 1281.31 0.8 1281.61 ;", "RECT  0 1291.31 0.8 1291.61 ;")})
    abstract("pin moved off the outline", False, "on no edge of the outline",
             **{"clpc.lef": replace_once(r"RECT  0 1281.31 0.8 1281.61 ;", "RECT  10 1281.31 10.8 1281.61 ;")})
    abstract("pin missing", False, "pin dfe_slot is in the DEF only", **{"clpc.lef": remove_pin("dfe_slot")})
    abstract("obstruction in the notch", False, "in the notch", **{"clpc.lef": obstruction_in_notch})
    abstract("pin order on the wrong edge", False, "pin_order.txt lists clk_core on south",
             **{"pin_order.txt": replace_once(r"^(clk_core\s+)west(\s)", r"\1south\2")})
    abstract("supply strap listed as a notch pin", False, "pin_order.txt lists VDD on notch_floor",
             **{"pin_order.txt": replace_once(r"^(VDD\s+)inside(\s+)", r"\1notch_floor\2")})

    # GDS
    def gds(name, passes, message=None, edit=None):
        folder = copy_views(args.views, os.path.join(args.out, "gds"), {"clpc.gds": edit} if edit else {})
        expect(f"GDS, {name}", ["python3", "scripts/read_gds.py", "--gds", f"{folder}/clpc.gds", "--def", args.def_file,
                                "--lef", f"{folder}/clpc.lef", "--sram-lef", args.sram_lef], passes, message)
        shutil.rmtree(folder)

    gds("good views", True)
    gds("cut short", False, "truncated record", truncate)
    gds("SRAM layout missing", False, "undefined structures: sky130_sram_2kbyte_1rw1r_32x512_8",
        rename_structure("sky130_sram_2kbyte_1rw1r_32x512_8"))
    gds("pin label missing", False, "pin dfe_slot has no label", rename_label("dfe_slot", "xfe_"))

    # Arc comparison
    def arcs(name, passes, message=None, **edits):
        folder = arc_figures(args.figures, os.path.join(args.out, "arcs"), edits)
        expect(f"arcs, {name}", ["python3", "scripts/compare_arcs.py", "--figures", folder, "--views", args.views,
                                 "--table", f"{folder}/arcs.rst", "--all", f"{folder}/arcs.tsv"], passes, message)

    arcs("good figures", True)
    arcs("setup 40 ps off", False, "ss setup dfe_slot", **{"model_ss.txt": shift_arc("setup", "dfe_slot", 40)})
    arcs("clock to output 40 ps off at ff", False, "ff output_max host_ack",
         **{"model_ff.txt": shift_arc("output_max", "host_ack", -40)})
    arcs("arc missing from the view", False, "one side only", **{"model_tt.txt": drop_arc("hold", "dfe_slot")})
    arcs("layout timed at another corner", False, "was timed at ff",
         **{"layout_ss.txt": lambda text: re.sub(r"^corner\tss", "corner\tff", text, flags=re.M)})

    # Timing view read back by OpenSTA
    folder = copy_views(args.views, os.path.join(args.out, "liberty"),
                        {"clpc_ss.lib": replace_once(r"timing_type : setup_rising;", "timing_typ : setup_rising;")})
    expect("Liberty, misspelt attribute", make("model_ss.txt", folder, f"{args.out}/liberty_check"), False, "Warning")
    folder = copy_views(args.views, os.path.join(args.out, "liberty"),
                        {"clpc_ss.lib": lambda text: text[:len(text) // 2]})
    expect("Liberty, cut short", make("model_ss.txt", folder, f"{args.out}/liberty_check"), False, "syntax error")

    # Netlist, parasitics and constraints read back by OpenROAD
    def read_back(name, message, broken, **variables):
        folder = copy_views(args.views, os.path.join(args.out, "read_back"), broken)
        expect(f"read-back, {name}", make("read_back_ss_func.txt", folder, f"{args.out}/read_back_check", **variables),
               False, message)

    read_back("constraint on no port", "messages while reading",
              {"clpc_func.sdc": lambda text: text + "set_false_path -from [get_ports no_such_port]\n"})
    read_back("parasitics of a loaded net missing", "has loads but no parasitics",
              {"clpc_ss.spef": replace_once(r"^\*D_NET \*(\d+) .*?^\*END\n", "", re.M | re.S)})
    read_back("reference register off the mean", "ps from the mean arrival", {}, REFERENCE_TOLERANCE_PS="0.0001")

    # Stand-alone constraints
    def generate(name, message, edit):
        sources = os.path.join(args.out, "sdc_sources")
        os.makedirs(sources, exist_ok=True)
        text = open("constraints/func.sdc").read()
        open(os.path.join(sources, "func.sdc"), "w").write(edit(text))
        folder = copy_views(args.views, os.path.join(args.out, "sdc"), {})
        os.remove(os.path.join(folder, "clpc_func.sdc"))
        command = make(None, folder, f"{args.out}/sdc_check", made="clpc_func.sdc", VIEW_SDC_SOURCES=sources)
        expect(f"stand-alone constraints, {name}", command, False, message)

    generate("a command that is no SDC", "cannot make this command stand alone",
             lambda text: text + "puts [mean_clock_arrival clk_dfe ss]\n")
    generate("a budget from the helper's number", "cannot make this command stand alone",
             lambda text: text + "set_output_delay -clock clk_dfe -max [expr {1.0 + [mean_clock_arrival clk_dfe ss]}] [get_ports {dfe_gain[0]}]\n")
    generate("a variable never set", "dfe_budget",
             lambda text: text.replace("-max 6.5 [get_ports {dfe_ref_* dfe_slot}]", "-max $dfe_budget [get_ports {dfe_ref_* dfe_slot}]"))

    failed = [name for name, ok in results if not ok]
    print(f"{len(results) - len(failed)} of {len(results)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
