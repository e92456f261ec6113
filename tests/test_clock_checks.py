import os
import re
import subprocess
import sys
from pathlib import Path
import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clocks"
REPORT = ROOT / "verify" / "clocks" / "report.py"
# the make variables of the same names move the whole run to other final netlists
TOP_NETLIST = Path(os.environ.get("TOP_NETLIST", ROOT / "build" / "top" / "final.v"))
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
SWITCHES = 20


def top_text():
    assert TOP_NETLIST.exists(), "the final top netlist is missing: run the top's flow first"
    return TOP_NETLIST.read_text()


def run_make(target, folder, **settings):
    words = [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(["make", "--no-print-directory", target, f"CLOCKS_DIR={folder}", *words],
                            cwd=ROOT, capture_output=True, text=True)
    return result, result.stdout + result.stderr


def row(report, name):
    for line in report.splitlines():
        if line.startswith(name + " "):
            return line.split()
    raise AssertionError(f"no row for {name} in the report")


def capture_row(report, name, source):
    table = report.split("Capture windows with test_mode high", 1)
    assert len(table) == 2, "no capture table in the report"
    for line in table[1].splitlines():
        if line.split()[:2] == [name, source]:
            return line.split()
    raise AssertionError(f"no capture row for {name} {source} in the report")


def add_before_end(text, lines):
    assert text.rstrip().endswith("endmodule")
    return text.rstrip()[: -len("endmodule")] + lines + "endmodule\n"


def run_report(check, *runs):
    words = []
    for corner, log, status, annotation in runs:
        words += ["--run", corner, str(log), str(status), str(annotation)]
    return subprocess.run([sys.executable, str(REPORT), check, *words], capture_output=True, text=True)


def test_truncated_switch_log_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("1\n")
    result = run_report("switch", ("SS", CASES / "switch_truncated.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert "FAIL SS: the testbench did not finish" in result.stdout
    assert "FAIL SS: the simulation ended with status 1" in result.stdout


def test_glitch_in_log_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("FF", CASES / "switch_glitch.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert "FAIL FF: u_core_mux glitches: 1" in result.stdout
    assert "FAIL FF: u_core_mux phases under half the faster selected period: 2" in result.stdout
    assert "clock switch: FAIL" in result.stdout


def test_capture_figures_in_log_pass(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("SS", CASES / "switch_capture_pass.log", status, CASES / "applied.txt"))
    assert result.returncode == 0, result.stdout
    assert "2 scan tests with 3 captures" in result.stdout
    assert capture_row(result.stdout, "u_reg_mux", "reg_clk")[2:] == ["3", "2", "2000.0", "2000.0", "+0.0"]
    assert row(result.stdout, "u_core_mux")[2:6] == ["500.0", "500.0", "+0.0", "0"]
    assert "clock switch: PASS" in result.stdout


# a phase 3.6 ps under the floor is no glitch at the tolerance of 50 ps, but
# the verdict judges the floor
def test_phase_under_floor_in_log_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("SS", CASES / "switch_short.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert ("FAIL SS: u_quad0.u_link_mux phases under half the faster selected period: 1070, first: SHORT "
            "name=u_quad0.u_link_mux time=60412.250 level=0 phase=496.400 floor=500.000") in result.stdout
    assert row(result.stdout, "u_quad0.u_link_mux")[2:7] == ["503.6", "496.4", "-3.6", "1070", "0"]
    assert "glitches" not in " ".join(line for line in result.stdout.splitlines() if line.startswith("FAIL"))
    assert "clock switch: FAIL" in result.stdout


def test_capture_of_three_in_log_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("SS", CASES / "switch_capture_three.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert "FAIL SS: u_core_mux capture windows with other than 2 pulses: 1, first: PULSES" in result.stdout
    assert capture_row(result.stdout, "u_core_mux", "core_clk")[3] == "2-3"
    assert "clock switch: FAIL" in result.stdout


def test_shifting_capture_in_log_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("SS", CASES / "switch_capture_shifting.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert "FAIL SS: u_reg_mux capture pulses with the domain scan enable not low: 1, first: SHIFTING" in result.stdout


def test_missed_capture_window_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("SS", CASES / "switch_capture_missing.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert "FAIL SS: u_quad2.u_link_mux saw 2 capture windows of 3" in result.stdout


def test_run_without_capture_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("switch", ("SS", CASES / "switch_no_capture.log", status, CASES / "applied.txt"))
    assert result.returncode == 1
    assert "FAIL SS: no capture window in the run" in result.stdout


def test_power_up_from_known_state_fails(tmp_path):
    status = tmp_path / "exit"
    status.write_text("0\n")
    result = run_report("power-up", ("none", CASES / "power_up_known_start.log", status, CASES / "none.txt"))
    assert result.returncode == 1
    assert "FAIL none: the rate state starts at 0, not unknown" in result.stdout


def run_duty_paths(folder):
    return subprocess.run([sys.executable, str(ROOT / "verify" / "clocks" / "duty_paths.py"), "--top-netlist",
                           str(folder / "top.v"), "--quad-netlist", str(folder / "quad.v"), "--sdf-dir",
                           str(folder / "sdf"), "--delays", "max"], capture_output=True, text=True)


def test_duty_paths_sum_the_stages(tmp_path):
    sys.path.insert(0, str(CASES))
    import duty_case
    result = run_duty_paths(duty_case.write_case(tmp_path / "case"))
    assert result.returncode == 0, result.stderr
    # inverter pair -1.0 and -1.5, gate -5.0, combine -4.0 ps on every path
    assert "u_quad0.u_link_mux from lnk_full_clk_0: high phase -11.50 ps" in result.stdout
    assert "u_reg_mux from scan_clk: high phase -11.50 ps" in result.stdout
    assert result.stdout.count("high phase -11.50 ps") == 16


def test_duty_paths_fail_on_an_inverted_path(tmp_path):
    sys.path.insert(0, str(CASES))
    import duty_case
    result = run_duty_paths(duty_case.write_case(tmp_path / "case", extra_inverter=0))
    assert result.returncode != 0
    assert "u_core_mux input 0: the path from core_clk inverts" in result.stderr


def test_duty_paths_fail_on_a_missing_arc(tmp_path):
    sys.path.insert(0, str(CASES))
    import duty_case
    result = run_duty_paths(duty_case.write_case(tmp_path / "case", drop_arc="u_reg_mux.g_two.u_combine"))
    assert result.returncode != 0
    assert "no SDF arc" in result.stderr and "u_reg_mux.g_two.u_combine" in result.stderr


@pytest.mark.layout
def test_bypassed_synchronizer_glitches(tmp_path):
    # the core mux's gate takes its enable straight from scan_en, past the
    # synchronizer and the falling-edge enable flop
    text = top_text()
    pattern = r"(NAND2x1_ASAP7_75t_\w+ \\u_core_mux\.g_two\.g_gate\[0\]\.u_gate  \(\.A\([^)]*\),\s*\.B\()([^)]*)(\))"
    bad, count = re.subn(pattern, r"\g<1>bypass_enable\g<3>", text, count=1)
    assert count == 1
    bad = add_before_end(bad, " wire bypass_enable;\n INVx1_ASAP7_75t_R bypass_inverter (.A(scan_en),\n    .Y(bypass_enable));\n")
    netlist = tmp_path / "bypassed.v"
    netlist.write_text(bad)

    result, output = run_make("verify-clock-switch", tmp_path / "good", CLOCKS_CORNERS="none", CLOCKS_SWITCHES=SWITCHES)
    good = (tmp_path / "good" / "switch" / "report.txt").read_text()
    # columns: name, switches, high, low, margin, short, glitches
    assert row(good, "u_core_mux")[6] == "0", output

    result, output = run_make("verify-clock-switch", tmp_path / "bad", TOP_NETLIST=netlist, CLOCKS_CORNERS="none",
                              CLOCKS_SWITCHES=SWITCHES)
    assert result.returncode != 0
    report = (tmp_path / "bad" / "switch" / "report.txt").read_text()
    assert int(row(report, "u_core_mux")[6]) > 0, output
    assert "FAIL none: u_core_mux glitches" in report
    assert "clock switch: FAIL" in report


@pytest.mark.layout
def test_third_capture_pulse_fails(tmp_path):
    # the core mux's pulse count flops moved to the falling edge, where they
    # count one pulse late, so that the limiter stops the clock after three
    text = top_text()
    inverter = re.search(r"INVx1_ASAP7_75t_R \\u_core_mux\.g_input\[0\]\.u_clock_inv  \(\.A\([^)]*\),\s*\.Y\(([^)]*)\)", text)
    assert inverter
    bad = text
    for flop in ("u_passed1", "u_passed2"):
        pattern = rf"(DFFASRHQNx1_ASAP7_75t_R \\u_core_mux\.g_input\[0\]\.g_func\.{flop}  \(\.CLK\()([^)]*)(\))"
        bad, count = re.subn(pattern, rf"\g<1>{inverter.group(1)}\g<3>", bad, count=1)
        assert count == 1
    netlist = tmp_path / "three_pulses.v"
    netlist.write_text(bad)

    result, output = run_make("verify-clock-switch", tmp_path / "good", CLOCKS_CORNERS="none", CLOCKS_SWITCHES=SWITCHES)
    good = (tmp_path / "good" / "switch" / "report.txt").read_text()
    assert capture_row(good, "u_core_mux", "core_clk")[3] == "2", output
    assert "u_core_mux capture windows" not in good

    result, output = run_make("verify-clock-switch", tmp_path / "bad", TOP_NETLIST=netlist, CLOCKS_CORNERS="none",
                              CLOCKS_SWITCHES=SWITCHES)
    assert result.returncode != 0
    report = (tmp_path / "bad" / "switch" / "report.txt").read_text()
    assert capture_row(report, "u_core_mux", "core_clk")[3] == "3", output
    assert "FAIL none: u_core_mux capture windows with other than 2 pulses" in report
    assert "clock switch: FAIL" in report


@pytest.mark.layout
def test_unknown_output_fails(tmp_path):
    # reg_irq taken from a table macro output, which holds its unknown contents
    text = top_text()
    macro = re.search(r"fakeram7_128x64 \\u_tables\.u_map_ram\.u_macro  \(\.rd_out\(\{(\S+?),", text)
    assert macro
    bad, count = re.subn(r"\.A\([^)]*\),(\s*)\.Y\(reg_irq\)\)", rf".A({macro.group(1)}),\g<1>.Y(reg_irq))", text, count=1)
    assert count == 1
    netlist = tmp_path / "unknown_irq.v"
    netlist.write_text(bad)

    result, output = run_make("verify-power-up", tmp_path / "good", CLOCKS_POWER_UP_CORNER="none")
    assert result.returncode == 0, output
    assert "power-up: PASS" in output

    result, output = run_make("verify-power-up", tmp_path / "bad", TOP_NETLIST=netlist, CLOCKS_POWER_UP_CORNER="none")
    assert result.returncode != 0
    assert "FAIL none: reg_irq unknown after reset" in output
    assert "power-up: FAIL" in output


@pytest.mark.layout
def test_floating_test_mode_fails(tmp_path):
    # the core mux's test mode synchronizer fed from an undriven wire, as with
    # test_mode left unconnected, so that its flops and the enable go unknown
    pattern = r"(DFFASRHQNx1_ASAP7_75t_R \\u_core_mux\.g_input\[0\]\.g_func\.u_test1  \((?:[^;]*?)\.D\()([^)]*)(\))"
    bad, count = re.subn(pattern, r"\g<1>floating_test_mode\g<3>", top_text(), count=1)
    assert count == 1
    netlist = tmp_path / "floating_test_mode.v"
    netlist.write_text(add_before_end(bad, " wire floating_test_mode;\n"))
    result, output = run_make("verify-power-up", tmp_path / "bad", TOP_NETLIST=netlist, CLOCKS_POWER_UP_CORNER="none")
    assert result.returncode != 0
    assert "FAIL none: u_core_mux test mode and count core_clk unknown after reset" in output
    assert "power-up: FAIL" in output


@pytest.mark.layout
def test_cell_missing_from_layout_fails(tmp_path):
    # a cell that the layout does not hold has no SDF entry
    bad = add_before_end(top_text(), " wire spare_output;\n INVx1_ASAP7_75t_R spare_inverter (.A(scan_en),\n    .Y(spare_output));\n")
    netlist = tmp_path / "spare.v"
    netlist.write_text(bad)
    result, output = run_make("verify-clock-switch", tmp_path / "bad", TOP_NETLIST=netlist, CLOCKS_CORNERS="FF",
                              CLOCKS_SWITCHES=2)
    assert result.returncode != 0
    assert "FAIL top: no SDF entry for spare_inverter (INVx1_ASAP7_75t_R)" in output
    assert "FAIL missing SDF annotation" in output


@pytest.mark.layout
def test_first_stage_enable_glitches(tmp_path):
    # the core gate's enable taken from the first synchronizer stage, which
    # changes after the rising edge, rather than from the falling-edge flop
    text = top_text()
    stage = re.search(r"DFFASRHQNx1_ASAP7_75t_R \\u_core_mux\.g_input\[0\]\.g_func\.u_sync1  \((?:[^;]*?)\.QN\(([^)]*)\)", text)
    assert stage
    pattern = r"(NAND2x1_ASAP7_75t_\w+ \\u_core_mux\.g_two\.g_gate\[0\]\.u_gate  \(\.A\([^)]*\),\s*\.B\()([^)]*)(\))"
    bad, count = re.subn(pattern, rf"\g<1>{stage.group(1)}\g<3>", text, count=1)
    assert count == 1
    netlist = tmp_path / "first_stage.v"
    netlist.write_text(bad)
    result, output = run_make("verify-clock-switch", tmp_path / "bad", TOP_NETLIST=netlist, CLOCKS_CORNERS="FF",
                              CLOCKS_SWITCHES=SWITCHES)
    assert result.returncode != 0
    report = (tmp_path / "bad" / "switch" / "report.txt").read_text()
    assert "SDF applied" in report, output
    assert "FAIL FF: u_core_mux glitches" in report


@pytest.mark.layout
def test_unapplied_sdf_fails(tmp_path):
    # a copy of the kit's cell models whose NAND2 has lost one delay path, so
    # that the SDF rows of every NAND2 cell find nothing to set
    models = tmp_path / "cells"
    models.mkdir()
    for source in KIT_MODELS.glob("asap7sc7p5t_*.v"):
        text = source.read_text()
        if "module NAND2x1_ASAP7_75t_R " in text:
            head, tail = text.split("module NAND2x1_ASAP7_75t_R ", 1)
            body, rest = tail.split("endmodule", 1)
            assert "(B => Y) = 0;" in body
            text = head + "module NAND2x1_ASAP7_75t_R " + body.replace("(B => Y) = 0;", "") + "endmodule" + rest
        (models / source.name).write_text(text)
    result, output = run_make("verify-clock-switch", tmp_path / "bad", CLOCKS_CELL_MODELS=models, CLOCKS_CORNERS="FF",
                              CLOCKS_SWITCHES=2)
    assert result.returncode != 0
    report = (tmp_path / "bad" / "switch" / "report.txt").read_text()
    assert "FAIL FF: SDF annotation missing" in report
