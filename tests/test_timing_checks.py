import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "timing"
CHECKER = ROOT / "verify" / "timing" / "check_timing.py"

PARTITIONS = ("u_quad0", "u_quad1")
MODES = ("full", "reduced", "shift")

# the router's stand-in copies the case's SPEF for an extraction, and its report and log for flat timing
STAND_IN = """
import os, shutil, sys
case = os.environ["TIMING_CASE"]
if "SPEF" in os.environ:
    level = os.path.basename(os.environ["ODB"]).split(".")[0]
    if os.path.exists(os.path.join(case, level + ".spef")):
        shutil.copy(os.path.join(case, level + ".spef"), os.environ["SPEF"])
else:
    corner = os.environ["CORNER"]
    shutil.copy(os.path.join(case, "flat_" + corner + ".txt"), os.environ["REPORT"])
    open(os.environ["PATHS"], "w").close()
    if os.path.exists(os.path.join(case, "flat_" + corner + ".log")):
        sys.stdout.write(open(os.path.join(case, "flat_" + corner + ".log")).read())
"""
BACKEND = f"{shlex.quote(sys.executable)} -c {shlex.quote(STAND_IN)}"

# latency at SS in full mode of each group's sinks: group, scope, pin, ps
TOP_SINKS = [
    ("core_registers", "top", "u_sequencer.count[0]$_DFF_P_/CLK", 310.0),
    ("core_registers", "top", "u_release.out_valid$_DFF_P_/CLK", 315.0),
    ("out_registers", "top", "u_release.out_valid$_DFF_P_/CLK", 315.0),
    ("core_memories", "top", "u_tables.u_map_ram.u_macro/clk", 320.0),
    ("reg_registers", "top", "u_reg_port.request$_SDFFE_PP0P_/CLK", 190.0),
]
PARTITION_SINKS = [
    ("core_pin", "core_clk", 250.0),
    ("core_registers", "u_rate_hold.u_flop/CLK", 360.0),
    ("core_registers", "g_lane[0].u_fifo.read_tag[0]$_DFF_P_/CLK", 370.0),
    ("core_memories", "g_lane[0].u_fifo.u_ram.u_macro/clk_r", 365.0),
    ("link_pin", "LINK", 5.0),
    ("link_registers", "g_lane[0].u_align.in_word[0]$_DFF_P_/CLK", 200.0),
    ("link_registers", "g_lane[3].u_crc.crc_error$_SDFF_PP0_/CLK", 210.0),
    ("link_memories", "g_lane[0].u_fifo.u_ram.u_macro/clk_w", 205.0),
]
LINK_PINS = {"full": "lnk_full_clk", "reduced": "lnk_red_clk", "shift": "scan_clk"}

# scan_clk in shift at SS at the first cell behind each clock pin: pin, cell input, early and late ps; core_clk
# follows scan_clk by 85 to 105 ps, and by 51 to 63 ps at FF
WINDOW_PINS = [
    ("core_clk", "clkdelay_core896/A", 255.0, 265.0),
    ("scan_clk", "clkbuf_scan_clk880_first/A", 160.0, 170.0),
]


def clock_of(group, mode, partition):
    if mode == "shift":
        return "scan_clk"
    if group.startswith("link"):
        return f"{LINK_PINS[mode]}_{partition[-1]}"
    return "reg_clk" if group.startswith("reg") else "core_clk"


def report_lines(corner):
    scale = 1.0 if corner == "SS" else 0.6
    lines = [f"corner {corner}", "parasitics top top.spef"]
    lines += [f"parasitics {partition} quad.spef" for partition in PARTITIONS]
    for mode in MODES:
        for check in ("setup", "hold") if corner == "SS" else ("hold",):
            lines.append(f"slack {mode} {check} all endpoints 100 wns_ps 25.00 tns_ps 0.00 violations 0")
            between = "endpoints 0 wns_ps none" if mode == "shift" else "endpoints 10 wns_ps 80.00"
            lines.append(f"slack {mode} {check} between_clocks {between} tns_ps 0.00 violations 0")
            for scope, endpoints in (("crossing", 20), ("partition", 50), ("top", 30)):
                lines.append(f"slack {mode} {check} {scope} endpoints {endpoints} wns_ps 25.00 tns_ps 0.00 "
                             "violations 0")
            for scope in ("crossing", "partition", "top"):
                lines.append(f"path {mode} {check} {scope} slack_ps 25.00 launch core_clk capture core_clk "
                             f"from u_sequencer.seq_rd$_DFF_P_/CLK to u_quad0/u_input.seq_rd$_DFF_P_/D")
    for mode in MODES:
        shift = 100.0 if mode == "shift" else 0.0
        for group, scope, pin, latency in TOP_SINKS:
            lines.append(f"sink {mode} {clock_of(group, mode, '')} {group} {scope} {pin} "
                         f"{(latency + shift) * scale:.2f}")
        for partition in PARTITIONS:
            for group, pin, latency in PARTITION_SINKS:
                pin = pin.replace("LINK", LINK_PINS[mode])
                delay = shift if group.startswith("core") else 0.0
                lines.append(f"sink {mode} {clock_of(group, mode, partition)} {group} {partition} {partition}/{pin} "
                             f"{(latency + delay) * scale:.2f}")
    for partition in PARTITIONS:
        for port, load, early, late in WINDOW_PINS:
            lines.append(f"window_pin shift {partition} {port} {partition}/{load} early_ps {early * scale:.2f} "
                         f"late_ps {late * scale:.2f}")
    lines.append("end")
    return lines


def make_case(folder, edit=None):
    case = folder / "case"
    case.mkdir(parents=True)
    for level in ("quad", "top"):
        shutil.copy(CASES / f"{level}.spef", case / f"{level}.spef")
    for corner in ("SS", "FF"):
        lines = report_lines(corner)
        if edit:
            lines = edit(corner, lines)
        (case / f"flat_{corner}.txt").write_text("\n".join(lines) + "\n")
    return case


def run_checker(folder, case, signoff=True, window=CASES / "shift_window.tcl"):
    inputs = folder / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    names = ["quad.odb", "top.odb", "quad.v", "top.v", "top.sdc", "rules", "slow.lib", "fast.lib", "macro.lib"]
    for name in names:
        (inputs / name).write_text("stand-in\n")
    report = inputs / "report.json"
    report.write_text(json.dumps({"figures": {"setup_slack_full_SS_ns": 0.05, "hold_slack_full_FF_ns": 0.004}}))
    command = [sys.executable, str(CHECKER), "--backend", BACKEND, "--jobs", "2",
               "--quad-odb", str(inputs / "quad.odb"), "--top-odb", str(inputs / "top.odb"),
               "--quad-netlist", str(inputs / "quad.v"), "--top-netlist", str(inputs / "top.v"),
               "--sdc", str(inputs / "top.sdc"), "--extraction-rules", str(inputs / "rules"),
               "--platform-dir", str(inputs), "--slow-libs", str(inputs / "slow.lib"),
               "--fast-libs", str(inputs / "fast.lib"), "--macro-libs", str(inputs / "macro.lib"),
               "--macros", "fakeram_256x128 fakeregfile_32x46", "--shift-window", str(window),
               "--out", str(folder / "out")]
    command += ["--signoff-report", str(report)] if signoff else []
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, "TIMING_CASE": str(case)})
    summary = (folder / "out" / "summary.txt").read_text()
    return result, summary


def test_good_case_passes(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path))
    assert result.returncode == 0, summary
    assert "Result: PASS" in summary.splitlines()
    assert "MISSED" not in summary
    report = (tmp_path / "out" / "report.txt").read_text()
    assert "link tree, u_quad1 from its pin" in report
    assert "met    link skew, u_quad1, shift FF: 6.0 ps (at most 80)" in report
    assert "met    core_clk after scan_clk, earliest, u_quad0, shift SS: 85.0 ps (at least 80)" in report
    assert "met    core_clk after scan_clk, latest, u_quad1, shift FF: 63.0 ps (at most 75)" in report
    assert "full     SS     setup      25.0        0.0           0" in summary
    assert ("  FF     u_quad1             153.0   159.0             96.0   102.0               57.0    57.0"
            "      51.0    63.0  45 to 75") in summary


def test_missing_spef_fails(tmp_path):
    case = make_case(tmp_path)
    (case / "quad.spef").unlink()
    result, summary = run_checker(tmp_path, case)
    assert result.returncode == 2
    assert "quad_SS.spef was not written" in summary
    assert "flat SS" not in summary
    assert "Result: FAIL" in summary


def test_unparsed_line_fails(tmp_path):
    def edit(corner, lines):
        if corner == "SS":
            lines.insert(5, "slack full setup all 12.5")
        return lines

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "line 6 cannot be parsed: slack full setup all 12.5" in summary


def test_empty_group_fails(tmp_path):
    def edit(corner, lines):
        if corner == "FF":
            lines = [line for line in lines if not line.startswith("sink reduced core_clk out_registers")]
        return lines

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "FF reduced: group 'core tree, out_* registers' has no sinks" in summary


def test_target_miss_fails(tmp_path):
    def edit(corner, lines):
        if corner == "SS":
            lines = [line.replace("u_rate_hold.u_flop/CLK 360.00", "u_rate_hold.u_flop/CLK 650.00")
                     if line.startswith("sink full core_clk core_registers u_quad1") else line for line in lines]
        return lines

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 1, summary
    assert "MISSED core_clk insertion at partition flops, full SS: 650.0 ps (at most 600)" in summary
    assert "MISSED core_clk skew inside u_quad1, full SS: 285.0 ps (at most 80)" in summary
    assert "Result: FAIL, 4 targets missed" in summary
    assert "Failed: measurements" not in summary


def test_arrivals_outside_window_fail(tmp_path):
    # the core pin of one copy reached 20 ps later at FF, as a longer top route would
    def edit(corner, lines):
        if corner == "FF":
            lines = [line.replace("late_ps 159.00", "late_ps 179.00") if line.startswith("window_pin shift u_quad1 "
                                                                                         "core_clk") else line
                     for line in lines]
        return lines

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 1, summary
    assert "MISSED core_clk after scan_clk, latest, u_quad1, shift FF: 83.0 ps (at most 75)" in summary
    assert "Result: FAIL, 1 targets missed" in summary
    assert "u_quad0, shift FF" not in summary


def test_missing_window_arrival_fails(tmp_path):
    def edit(corner, lines):
        return [line for line in lines if not line.startswith("window_pin shift u_quad0 scan_clk")]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2, summary
    assert "flat timing at SS: no arrival of scan_clk behind u_quad0/scan_clk in shift" in summary
    assert "Result: FAIL" in summary


@pytest.mark.parametrize("name, text, message", [
    ("unparsed", None, "cannot be parsed: set shift_core_window [dict create SS {80 110} FF [list 45 75]]"),
    ("no_ff", "set shift_core_window [dict create SS {80 110} TT {60 90}]\n", "has no window for FF"),
    ("reversed", "set shift_core_window [dict create SS {110 80} FF {45 75}]\n", "ends at 80.0 before it starts"),
    ("missing", "", "cannot be read"),
])
def test_unreadable_window_fails(tmp_path, name, text, message):
    window = CASES / "shift_window_unparsed.tcl"
    if text is not None:
        window = tmp_path / f"{name}.tcl"
        if text:
            window.write_text(text)
    result, summary = run_checker(tmp_path, make_case(tmp_path), window=window)
    assert result.returncode == 2, summary
    assert message in summary
    assert "nothing was run" in summary
    assert "Result: FAIL" in summary


def test_parasitics_warning_fails(tmp_path):
    case = make_case(tmp_path)
    (case / "flat_FF.log").write_text("[WARNING STA-1647] top_FF.spef: net _00001_ has no pin _24391_:A.\n")
    result, summary = run_checker(tmp_path, case)
    assert result.returncode == 2
    assert "1 parasitics warnings, so the SPEF does not match the netlist" in summary


def test_truncated_report_fails(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path, lambda corner, lines: lines[:-40]))
    assert result.returncode == 2
    assert "ends early, so its session stopped" in summary


def test_unclocked_sink_fails(tmp_path):
    def edit(corner, lines):
        return lines[:-1] + ["unclocked shift u_quad0/g_lane[0].u_align.in_word[0]$_DFF_P_/CLK", "end"]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "no clock reaches u_quad0/g_lane[0].u_align.in_word[0]$_DFF_P_/CLK in shift" in summary


def test_missing_signoff_report_is_told(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path), signoff=False)
    assert result.returncode == 0
    assert "no sign-off report was named" in summary


@pytest.mark.layout
def test_missing_database_fails_through_make(tmp_path):
    result = subprocess.run(["make", "-s", "--no-print-directory", "verify-timing", f"QUAD_ODB={tmp_path}/none.odb",
                             f"VERIFY_TIMING_DIR={tmp_path}/out"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert f"quad database {tmp_path}/none.odb cannot be read" in summary
    assert "extract" not in summary.split("Sessions run")[1].split("Slack")[0]
