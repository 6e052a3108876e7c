"""The met4 trace must measure known nets beside a small SRAM, and fail on inputs it cannot trace."""
import csv
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "met4_trace.py")

TECH_LEF = """VERSION 5.7 ;
""" + "".join(f"""LAYER met{number}
  TYPE ROUTING ;
  DIRECTION {"HORIZONTAL" if number % 2 else "VERTICAL"} ;
  PITCH 1.0 ;
END met{number}
""" for number in range(1, 5)) + "END LIBRARY\n"


def pin(name, direction, use="SIGNAL"):
    return f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {name}\n"


CELL_LEF = ("VERSION 5.7 ;\n"
            "MACRO sky130_fd_sc_hd__buf_1\n  CLASS CORE ;\n  SIZE 1.38 BY 2.72 ;\n"
            + pin("A", "INPUT") + pin("X", "OUTPUT") + "END sky130_fd_sc_hd__buf_1\n"
            "MACRO sky130_fd_sc_hd__dfxtp_1\n  CLASS CORE ;\n  SIZE 7.36 BY 2.72 ;\n"
            + pin("CLK", "INPUT", "CLOCK") + pin("D", "INPUT") + pin("Q", "OUTPUT") + "END sky130_fd_sc_hd__dfxtp_1\n"
            "MACRO sky130_fd_sc_hd__sdlclkp_4\n  CLASS CORE ;\n  SIZE 8.74 BY 2.72 ;\n"
            + pin("CLK", "INPUT", "CLOCK") + pin("GATE", "INPUT") + pin("SCE", "INPUT") + pin("GCLK", "OUTPUT")
            + "END sky130_fd_sc_hd__sdlclkp_4\nEND LIBRARY\n")

SRAM_LEF = ("VERSION 5.7 ;\nMACRO small_ram\n  CLASS BLOCK ;\n  SIZE 30 BY 40 ;\n"
            + pin("din0[0]", "INPUT") + pin("addr0[0]", "INPUT") + pin("clk0", "INPUT") + pin("dout0[0]", "OUTPUT")
            + "END small_ram\nEND LIBRARY\n")


def good_def(extra_nets=()):
    # 100 um die, 10 um gcells, met4 tracks every 1 um, so a gcell holds 100 um of met4.
    # The SRAM's west edge is at x 60 um and it spans y 20 to 60 um.
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    for layer in ("met1", "met2", "met3", "met4"):
        lines += [f"TRACKS X 500 DO 100 STEP 1000 LAYER {layer} ;", f"TRACKS Y 500 DO 100 STEP 1000 LAYER {layer} ;"]
    lines += ["GCELLGRID X 0 DO 11 STEP 10000 ;", "GCELLGRID Y 0 DO 11 STEP 10000 ;",
              "COMPONENTS 6 ;",
              "    - u_mem.u_ram.u_macro small_ram + FIXED ( 60000 20000 ) N ;",
              "    - u_mem.read_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30000 80000 ) N ;",
              "    - u_mem.wdata_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30000 30000 ) N ;",
              "    - u_mem.select_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30000 10000 ) N ;",
              "    - u_mem.u_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 50000 60000 ) N ;",
              "    - max_cap7 sky130_fd_sc_hd__buf_1 + PLACED ( 50000 70000 ) N ;",
              "END COMPONENTS",
              "PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 50000 ) N ;",
              "END PINS"]
    nets = [
        # 50 um of met4 at x 55, of which 40 um lie beside the SRAM; read through a repair buffer
        ["- data ( u_mem.u_ram.u_macro dout0[0] ) ( max_cap7 A ) + USE SIGNAL",
         "+ ROUTED met4 ( 55000 15000 ) ( * 65000 )", "NEW met3 ( 55000 65000 ) ( 50000 * )"],
        ["- data_buffered ( max_cap7 X ) ( u_mem.read_q D ) + USE SIGNAL",
         "+ ROUTED met1 ( 50000 70000 ) ( 30000 * )", "NEW met4 ( 48000 50000 ) ( * 58000 )"],
        # 10 um in the band and a 3 um jog along it
        ["- wdata ( u_mem.wdata_q Q ) ( u_mem.u_ram.u_macro din0[0] ) + USE SIGNAL",
         "+ ROUTED met4 ( 45000 25000 ) ( * 35000 )", "NEW met4 ( 45000 35000 ) ( 48000 * )"],
        ["- enable ( u_mem.select_q Q ) ( u_mem.u_gate GATE ) + USE SIGNAL",
         "+ ROUTED met4 ( 58000 20000 ) ( * 60000 )"],
        ["- gclk ( u_mem.u_gate GCLK ) ( u_mem.u_ram.u_macro clk0 ) + USE CLOCK",
         "+ ROUTED met4 ( 52000 40000 ) ( * 50000 )"],
        ["- clk ( PIN clk ) ( u_mem.read_q CLK ) ( u_mem.wdata_q CLK ) ( u_mem.select_q CLK ) ( u_mem.u_gate CLK )"
         " + USE CLOCK", "+ ROUTED met4 ( 20000 10000 ) ( * 90000 )"],
        # A power net among the signal nets, which must not count
        ["- VGND ( u_mem.u_ram.u_macro vssd1 ) + USE GROUND", "+ ROUTED met4 ( 55500 20000 ) ( * 60000 )"],
        *extra_nets,
    ]
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        lines += ["    " + net[0]] + ["      " + line for line in net[1:]]
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


@pytest.fixture
def lefs(tmp_path):
    paths = []
    for name, text in (("tech.lef", TECH_LEF), ("cells.lef", CELL_LEF), ("sram.lef", SRAM_LEF)):
        path = tmp_path / name
        path.write_text(text)
        paths.append(str(path))
    return paths


def trace(tmp_path, lefs, text, *extra, sram="u_mem.u_ram", name="small.def"):
    path = tmp_path / name
    path.write_text(text)
    nets = tmp_path / (name + ".csv")
    command = [sys.executable, SCRIPT, "--def", str(path), "--lef", *lefs, "--sram", sram, "--width", "20",
               "--label", "small", "--nets", str(nets), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    rows = {row["net"]: row for row in csv.DictReader(open(nets))} if nets.exists() else None
    return result, rows


def test_counts_known_nets(tmp_path, lefs):
    result, rows = trace(tmp_path, lefs, good_def())
    assert result.returncode == 0, result.stderr
    assert set(rows) == {"data", "data_buffered", "wdata", "enable", "gclk"}

    data = rows["data"]
    assert float(data["met4_um"]) == pytest.approx(40.0)
    assert data["kind"] == "SRAM data out"
    assert data["driver"] == "u_mem.u_ram.u_macro/dout0[0]"
    assert data["source"] == "u_mem.u_ram.u_macro/dout0[0]"
    assert data["load_pins"] == "u_mem.read_q/D"
    assert data["unit"] == "u_mem"
    assert data["read_stage"] == "0"
    assert rows["data_buffered"]["kind"] == "SRAM data out"
    assert rows["data_buffered"]["source"] == "u_mem.u_ram.u_macro/dout0[0]"
    assert float(rows["data_buffered"]["met4_um"]) == pytest.approx(8.0)

    assert float(rows["wdata"]["met4_um"]) == pytest.approx(13.0)
    assert rows["wdata"]["kind"] == "SRAM write data in"
    assert rows["enable"]["kind"] == "gate enable"
    assert float(rows["enable"]["met4_um"]) == pytest.approx(40.0)
    assert rows["gclk"]["kind"] == "gated clock"


def test_band_figures(tmp_path, lefs):
    # Gcell x 50-60, y 40-50 holds data, enable and gclk, 10 um each, so 30 of its 100 um of tracks
    result, _ = trace(tmp_path, lefs, good_def())
    band = next(line for line in result.stdout.splitlines() if line.startswith("u_mem.u_ram "))
    assert band.split() == ["u_mem.u_ram", "small", "40.0-60.0", "20.0-60.0", "5", "111.0", "0.300", "0", "0"]


def test_crowded_gcell_is_over_capacity(tmp_path, lefs):
    crowd = [[f"- crowd{k} ( u_mem.wdata_q Q ) ( u_mem.u_ram.u_macro addr0[0] ) + USE SIGNAL",
              f"+ ROUTED met4 ( {50500 + 1000 * k} 30000 ) ( * 40000 )"] for k in range(8)]
    result, rows = trace(tmp_path, lefs, good_def(crowd))
    assert result.returncode == 0, result.stderr
    assert rows["crowd0"]["kind"] == "SRAM address/control in"
    band = next(line for line in result.stdout.splitlines() if line.startswith("u_mem.u_ram "))
    assert band.split()[6:] == ["1.000", "1", "0"]
    crowd.append(["- crowd8 ( u_mem.wdata_q Q ) ( u_mem.u_ram.u_macro addr0[0] ) + USE SIGNAL",
                  "+ ROUTED met4 ( 59500 30000 ) ( * 40000 )", "NEW met4 ( 59500 35000 ) ( 50500 * )"])
    result, _ = trace(tmp_path, lefs, good_def(crowd), name="crowded.def")
    band = next(line for line in result.stdout.splitlines() if line.startswith("u_mem.u_ram "))
    assert band.split()[6:] == ["1.190", "1", "1"]


def test_two_layouts_side_by_side(tmp_path, lefs):
    # The write data wire grows by 20 um, and the read register's output is a new net with 10 um beside the SRAM
    later = good_def([["- extra ( u_mem.read_q Q ) ( u_mem.u_ram.u_macro addr0[0] ) + USE SIGNAL",
                       "+ ROUTED met4 ( 42000 20000 ) ( * 30000 )"]]).replace("( 45000 25000 ) ( * 35000 )",
                                                                              "( 45000 25000 ) ( * 55000 )")
    (tmp_path / "early.def").write_text(good_def())
    (tmp_path / "late.def").write_text(later)
    command = [sys.executable, SCRIPT, "--def", str(tmp_path / "early.def"), str(tmp_path / "late.def"),
               "--label", "1.2", "1.4", "--lef", *lefs, "--sram", "u_mem.u_ram", "--width", "20"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert any(line.split()[:3] == ["ends", "within", "50"] and "+20.0" in line for line in lines)
    assert any(line.startswith("new signal ") and "+10.0" in line for line in lines)
    assert any(line.startswith("all ") and "+30.0" in line for line in lines)


@pytest.mark.parametrize("change, sram, lef_slice, message", [
    (None, "u_mem.u_other", slice(None), "no instance u_mem.u_other in the DEF"),
    (None, "u_mem.read_q", slice(None), "not a block macro"),
    (None, "u_mem.u_ram", slice(1, None), "no routing layer met4"),
    (lambda text: text.replace("sky130_fd_sc_hd__buf_1 +", "sky130_fd_sc_hd__buf_9 +"), "u_mem.u_ram", slice(None),
     "cells not in the LEFs"),
    (lambda text: text.replace("( u_mem.read_q D )", "( u_mem.read_q DE )"), "u_mem.u_ram", slice(None),
     "pin DE is not in the LEF"),
    (lambda text: text.replace("met4 (", "met3 ("), "u_mem.u_ram", slice(None), "no routed met4 wire"),
    (lambda text: text.replace("TRACKS X 500 DO 100 STEP 1000 LAYER met4 ;\n", ""), "u_mem.u_ram", slice(None),
     "no TRACKS X for met4"),
    (lambda text: text.replace("GCELLGRID X 0 DO 11 STEP 10000 ;\n", ""), "u_mem.u_ram", slice(None), "no GCELLGRID"),
])
def test_bad_input_fails(tmp_path, lefs, change, sram, lef_slice, message):
    text = good_def()
    if change:
        broken = change(text)
        assert broken != text
        text = broken
    result, rows = trace(tmp_path, lefs[lef_slice], text, sram=sram)
    assert result.returncode != 0
    assert message in result.stderr
    assert rows is None
