import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
EXPAND = ROOT / "flow" / "handoff" / "expand_sdc.tcl"
HELPER = "/opt/signoff/sdc.tcl"
VIEWS = ROOT / "build" / "handoff"
WORK = ROOT / "build" / "handoff_work"


def results(work):
    text = (work / "check" / "handoff_check.txt").read_text()
    lines = text.splitlines()
    rule = next(line for line in lines if line.startswith("==="))
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    rows = {}
    for line in lines[lines.index(rule) + 3:]:
        if line.startswith("==="):
            break
        cells = [line[start:end].strip() for start, end in spans[:3]] + [line[spans[3][0]:].strip()]
        rows[(cells[0], cells[1])] = (cells[2], cells[3])
    return rows


def run_check(views, work, facts, flags, window=None):
    settings = [] if window is None else [f"HANDOFF_WINDOW={window}"]
    result = subprocess.run(["make", "-s", "--no-print-directory", "handoff-check", f"HANDOFF_DIR={views}",
                             f"HANDOFF_WORK={work}", f"HANDOFF_FACTS={facts}", "THREADS=1",
                             f"HANDOFF_CHECK_FLAGS={flags}", *settings], cwd=ROOT, capture_output=True, text=True)
    return result, results(work)


def expand(source, mode, output, corner="", environment=None):
    return subprocess.run(["tclsh", str(EXPAND), str(source), mode, str(CASES / "handoff_source" / "arrivals.txt"),
                           HELPER, str(output), corner], cwd=ROOT, capture_output=True, text=True,
                          env=dict(os.environ, **(environment or {})))


CASE_FLAGS = "--only manifest,abstract,constraints --level lrm_quad"
WINDOW_CASE = CASES / "handoff_window"


# the cases handoff_good and handoff_damaged have one shift file without a window
def test_hand_written_views_pass(tmp_path):
    case = CASES / "handoff_good"
    result, rows = run_check(case, tmp_path, case / "layout.txt", CASE_FLAGS, window="")
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(rows) == 8
    assert all(verdict == "pass" for verdict, _ in rows.values())


def test_damaged_views_fail(tmp_path):
    case = CASES / "handoff_damaged"
    result, rows = run_check(case, tmp_path, case / "layout.txt", CASE_FLAGS, window="")
    assert result.returncode != 0
    assert rows[("manifest", "files and sha256")] == ("FAIL", "lrm_quad/lrm_quad.v has another sha256")
    assert rows[("abstract", "salalah_lrm.lef")][0] == "FAIL"
    assert "2 of 2 stripes of M7 are obstructed" in rows[("abstract", "salalah_lrm.lef")][1]
    assert rows[("constraints", "lrm_quad reduced, text")] == \
        ("FAIL", "line 15: set_false_path has no reason above it")
    for corner in ("SS", "TT", "FF"):
        verdict, detail = rows[("constraints", f"lrm_quad on the netlist, rc0, {corner}")]
        assert verdict == "FAIL" and "phy_rx_valid[0]" in detail
    assert rows[("constraints", "lrm_quad full, text")][0] == "pass"
    assert rows[("constraints", "lrm_quad shift, text")][0] == "pass"


def run_window_check(views, work):
    return run_check(views, work, CASES / "handoff_good" / "layout.txt", "--only constraints --level lrm_quad",
                     window=WINDOW_CASE / "window.tcl")


def test_shift_constraints_by_corner_pass(tmp_path):
    result, rows = run_window_check(WINDOW_CASE, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(rows) == 11
    assert all(verdict == "pass" for verdict, _ in rows.values())
    assert rows[("constraints", "lrm_quad shift TT, window")][1] == \
        "core_clk 70 ps after scan_clk, 55 ps more uncertainty between them"
    verdict, detail = rows[("constraints", "lrm_quad on the netlist, rc0, TT")]
    assert verdict == "pass" and "shift " in detail


def test_shift_constraints_without_their_window_fail(tmp_path):
    views = tmp_path / "views"
    shutil.copytree(WINDOW_CASE, views)
    folder = views / "lrm_quad"
    typical = folder / "lrm_quad_shift_TT.sdc"
    typical.write_text("".join(line for line in typical.read_text().splitlines(keepends=True)
                               if not line.startswith(("set_clock_latency", "set_clock_uncertainty -hold 65"))))
    (folder / "lrm_quad_shift_FF.sdc").write_text((folder / "lrm_quad_shift_SS.sdc").read_text())
    result, rows = run_window_check(views, tmp_path / "work")
    assert result.returncode != 0
    assert rows[("constraints", "lrm_quad shift SS, window")][0] == "pass"
    verdict, detail = rows[("constraints", "lrm_quad shift TT, window")]
    assert verdict == "FAIL"
    assert detail == ("source latency of core_clk is missing, not 70; no hold uncertainty from scan_clk to core_clk; "
                      "no hold uncertainty from core_clk to scan_clk")
    assert rows[("constraints", "lrm_quad shift FF, window")] == \
        ("FAIL", "source latency of core_clk is 85.0, not 60; setup uncertainty from scan_clk to core_clk is "
                 "372.0, not 344; setup uncertainty from core_clk to scan_clk is 372.0, not 344")
    assert rows[("constraints", "lrm_quad shift TT, text")][0] == "pass"

    # one shift file for every corner
    for corner in ("SS", "TT", "FF"):
        (folder / f"lrm_quad_shift_{corner}.sdc").unlink()
    shutil.copy(WINDOW_CASE / "lrm_quad" / "lrm_quad_shift_SS.sdc", folder / "lrm_quad_shift.sdc")
    result, rows = run_window_check(views, tmp_path / "single")
    assert result.returncode != 0
    assert rows[("constraints", "lrm_quad shift")] == \
        ("FAIL", "lrm_quad_shift.sdc serves every corner, but the window of shift differs by corner")


def test_missing_view_fails(tmp_path):
    views = tmp_path / "views"
    shutil.copytree(CASES / "handoff_good", views)
    (views / "salalah_lrm" / "salalah_lrm.lef").unlink()
    result, rows = run_check(views, tmp_path / "work", views / "layout.txt", "--only abstract")
    assert result.returncode != 0
    assert rows[("abstract", "salalah_lrm.lef")][0] == "FAIL"


def test_constraints_expand_with_their_reasons(tmp_path):
    source = CASES / "handoff_source" / "block.sdc"
    result = expand(source, "full", tmp_path / "full.sdc")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "full.sdc").read_text()
    assert "$" not in re.sub(r"\{[^{}]*\}", "", text)
    assert "source" not in text and "env(" not in text
    assert "create_clock -name core_clk -period 1000 [get_ports core_clk]" in text
    assert "set_clock_uncertainty -setup 30.0 [get_clocks core_clk]" in text
    assert "set_propagated_clock [all_clocks]" in text
    pin = "[get_pins {g_lane[0].u_fifo.read_tag[0]$_DFF_P_/CLK}]"
    assert f"set_input_delay -clock core_clk -reference_pin {pin} -max 400.0 [get_ports {{phy_rx_data[1]}}]" in text
    paragraphs = [paragraph.splitlines() for paragraph in text.split("\n\n")]
    settings = next(paragraph for paragraph in paragraphs if "set_false_path" in paragraph[-1])
    assert settings[:2] == ["# the settings change only while the lanes are held in reset, so one core",
                            "# period bounds them"]
    assert not any("# the scan clock" in line for line in settings)

    result = expand(source, "shift", tmp_path / "shift.sdc")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "shift.sdc").read_text()
    assert "set_false_path" not in text and "set_propagated_clock" not in text
    assert "set_input_delay -clock scan_clk -max 4000.0 [get_ports {phy_rx_data[0]}]" in text


def test_corner_constraints_expand_with_their_corner_alone(tmp_path):
    source = CASES / "handoff_source" / "shift_window.sdc"
    result = expand(source, "shift", tmp_path / "shift_TT.sdc", "TT")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "shift_TT.sdc").read_text()
    assert "set_clock_latency -source 70.0 [get_clocks core_clk]" in text
    assert "shift_core_window" not in text

    # a file without a corner serves every corner, so one that asks for its corner stops
    result = expand(source, "shift", tmp_path / "shift.sdc", environment={"CORNER": "SS"})
    assert result.returncode == 1
    assert "no such variable" in result.stderr
    assert not (tmp_path / "shift.sdc").exists()


def test_exception_without_reason_stops_the_expansion(tmp_path):
    result = expand(CASES / "handoff_source" / "unreasoned.sdc", "full", tmp_path / "full.sdc")
    assert result.returncode == 1
    assert "no reason written above 2 exceptions" in result.stderr
    assert not (tmp_path / "full.sdc").exists()


@pytest.mark.layout
def test_built_views_read_back(tmp_path):
    assert (VIEWS / "manifest.csv").exists(), "the hand-off views are missing: run make handoff first"
    result, rows = run_check(VIEWS, tmp_path, WORK / "salalah_lrm_layout.txt", "")
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows and all(verdict == "pass" for verdict, _ in rows.values())


@pytest.mark.layout
def test_built_abstract_with_closed_stripes_fails(tmp_path):
    views = tmp_path / "views"
    (views / "salalah_lrm").mkdir(parents=True)
    text = (VIEWS / "salalah_lrm" / "salalah_lrm.lef").read_text()
    die = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    closed, count = re.subn(r"(    LAYER M7 ;\n)(     RECT .*\n)+(  END)", rf"\1     RECT  0 0 {die[0]} {die[1]} ;\n\3", text)
    assert count == 1
    (views / "salalah_lrm" / "salalah_lrm.lef").write_text(closed)
    result, rows = run_check(views, tmp_path / "work", WORK / "salalah_lrm_layout.txt", "--only abstract")
    assert result.returncode != 0
    verdict, detail = rows[("abstract", "salalah_lrm.lef")]
    assert verdict == "FAIL" and "stripes of M7 are obstructed" in detail


@pytest.mark.layout
def test_slow_model_at_the_fast_corner_fails(tmp_path):
    views = tmp_path / "views"
    for path in VIEWS.rglob("*"):
        if path.is_file():
            (views / path.relative_to(VIEWS)).parent.mkdir(parents=True, exist_ok=True)
            (views / path.relative_to(VIEWS)).symlink_to(path)
    fast = views / "salalah_lrm" / "salalah_lrm_full_FF.lib"
    fast.unlink()
    fast.write_text((VIEWS / "salalah_lrm" / "salalah_lrm_full_SS.lib").read_text())
    result, rows = run_check(views, tmp_path / "work", WORK / "salalah_lrm_layout.txt",
                             "--only constraints,models --level salalah_lrm")
    assert result.returncode != 0
    verdict, detail = rows[("models", "salalah_lrm_full_FF")]
    assert verdict == "FAIL" and "differs by more than 25 ps from the top's own" in detail
    assert rows[("models", "salalah_lrm_full_SS")][0] == "pass"
    assert rows[("models", "salalah_lrm_FF")][0] == "pass"
