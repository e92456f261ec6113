import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKER = ROOT / "verify" / "scan_enable" / "check_scan_enable.py"
QUAD_DIR = Path(os.environ.get("QUAD_DIR", ROOT / "build" / "quad"))
TOP_DIR = Path(os.environ.get("TOP_DIR", ROOT / "build" / "top"))

# the router's stand-in writes a SPEF header for an extraction, and copies the case's report and log for timing
STAND_IN = """
import os, shutil, sys
case = os.environ["SCAN_ENABLE_CASE"]
if "SPEF" in os.environ:
    level = os.path.basename(os.environ["ODB"]).split(".")[0]
    design = "lrm_quad" if level == "quad" else "salalah_lrm"
    open(os.environ["SPEF"], "w").write('*SPEF "ieee 1481-1999"\\n*DESIGN "' + design + '"\\n*D_NET n1 0.1\\n')
else:
    corner = os.environ["CORNER"]
    report = os.path.join(case, "enable_" + corner + ".txt")
    if not os.path.exists(report):
        sys.exit(1)
    shutil.copy(report, os.environ["REPORT"])
    if os.path.exists(os.path.join(case, "enable_" + corner + ".log")):
        sys.stdout.write(open(os.path.join(case, "enable_" + corner + ".log")).read())
"""
BACKEND = f"{shlex.quote(sys.executable)} -c {shlex.quote(STAND_IN)}"

PARTITIONS = ("u_quad0", "u_quad1")
CELL = "SDFHx1_ASAP7_75t_R"
FALLING_CELL = "SDFLx1_ASAP7_75t_R"
TOP_FLOPS = {"u_core_a": "core_clk", "u_core_b": "core_clk", "u_reg_a": "reg_clk"}
QUAD_FLOPS = {"capture_a": "LINK", "link_a": "LINK", "link_b": "LINK", "core_a": "core_clk"}
FALLING = {"capture_a"}
LIBERTY = """library (stand_in) {
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
    }
  }
  cell (SDFLx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "!CLK";
    }
  }
}
"""
LINK_CLOCKS = {"full": "lnk_full_clk", "reduced": "lnk_red_clk"}
PERIODS = {"core_clk": 1000, "reg_clk": 4000, "lnk_full_clk": 1000, "lnk_red_clk": 1600}


def end_fields(arrival, clock, edge, latency, margin, slack):
    return (f"arrival_ps {arrival:.2f} clock_ps {clock:.2f} edge_ps {edge:.2f} latency_ps {latency:.2f} "
            f"margin_ps {margin:.2f} crpr_ps 0.00 required_ps {clock - margin:.2f} slack_ps {slack:.2f}")


def muxes():
    return ["u_core_mux", "u_reg_mux"] + [f"{partition}/u_link_mux" for partition in PARTITIONS]


def flops():
    found = [(name, "top", clock) for name, clock in TOP_FLOPS.items()]
    for partition in PARTITIONS:
        found += [(f"{partition}/{name}", partition, clock) for name, clock in QUAD_FLOPS.items()]
    return found


def mux_of(scope, clock):
    if clock == "reg_clk":
        return "u_reg_mux"
    if clock == "core_clk":
        return "u_core_mux"
    return f"{scope}/u_link_mux"


def report_lines(corner):
    lines = [f"corner {corner}", "parasitics top top.spef"] + [f"parasitics {p} quad.spef" for p in PARTITIONS]
    lines.append("budget scan_en period_ps 10000.00 fall_ps 5000.00 margin_ps 2000.00 max_ps 8000.00 min_ps 7000.00")
    lines += [f"scan_cell {CELL}", f"scan_cell {FALLING_CELL}"]
    for mux in muxes():
        scan = 1 if mux.startswith("u_") and "/" not in mux else 2
        lines.append(f"mux {mux} state {mux}.g_input[{scan}].g_scan.u_scan_state")
        lines.append(f"sync {mux} setup " + end_fields(8400, 10300, 10000, 300, 20, 1580))
        lines.append(f"sync {mux} hold " + end_fields(7300, 350, 0, 350, 15, 6935))
    for name, scope, clock in flops():
        mux = mux_of(scope, clock)
        pin = f"{name}/SE"
        if name.split("/")[-1] in FALLING:
            # the timer checks setup at the next fall and hold at the fall before, with the launch a period later
            # in the arrival but not at the state output
            lines.append(f"enable {mux} max fall {pin} state_ps 200.00 " + end_fields(900, 5300, 5000, 300, 70, 4330))
            lines.append(f"enable {mux} min fall {pin} state_ps 150.00 " + end_fields(10500, 5350, 5000, 350, 10, 5140))
            lines.append(f"enable {mux} max rise {pin} state_ps 200.00 " + end_fields(950, 5300, 5000, 300, 60, 4290))
            continue
        lines.append(f"enable {mux} max fall {pin} state_ps 200.00 " + end_fields(900, 10300, 10000, 300, 70, 8930))
        lines.append(f"enable {mux} min fall {pin} state_ps 150.00 " + end_fields(500, 350, 0, 350, 10, -50))
        lines.append(f"enable {mux} max rise {pin} state_ps 200.00 " + end_fields(950, 10300, 10000, 300, 60, 8990))
    for partition in PARTITIONS:
        lines.append(f"through {partition}/scan_en_core {partition}/core_a/SE")
    for mux in muxes():
        inputs = [0, 1] if "/" in mux else [0]
        for index in inputs:
            lines.append(f"request_path {mux} {mux}.g_input[{index}].g_func.u_sync1/D state_ps 150.00 early_ps 250.00")
    for mode in ("full", "reduced"):
        for mux in muxes():
            if "/" in mux:
                clock = f"{LINK_CLOCKS[mode]}_{mux[6]}"
                period = PERIODS[LINK_CLOCKS[mode]]
            else:
                clock = "core_clk" if mux == "u_core_mux" else "reg_clk"
                period = PERIODS[clock]
            lines.append(f"request {mode} {mux} {clock} {mux}.g_input[0].g_func.u_sync1/CLK early_ps 50.000 "
                         f"late_ps 60.000 period_ps {period:.2f} uncertainty_ps 30.00")
        for name, scope, clock in flops():
            if clock == "LINK":
                clock = f"{LINK_CLOCKS[mode]}_{scope[-1]}"
            lines.append(f"flop {mode} {name} {clock} early_ps 280.000 late_ps 320.000")
    lines.append("end")
    return lines


def make_case(folder, edit=None):
    case = folder / "case"
    case.mkdir(parents=True)
    for corner in ("SS", "FF"):
        lines = report_lines(corner)
        if edit:
            lines = edit(corner, lines)
        if lines is not None:
            (case / f"enable_{corner}.txt").write_text("\n".join(lines) + "\n")
    return case


def netlist(names):
    return "".join(f" {FALLING_CELL if name in FALLING else CELL} \\{name}  (.CLK(clock),\n    .SE(enable));\n"
                   for name in names)


def run_checker(folder, case, quad_extra=(), flags=(), liberty=LIBERTY):
    inputs = folder / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    for name in ["quad.odb", "top.odb", "top.sdc", "rules", "macro.lib"]:
        (inputs / name).write_text("stand-in\n")
    for name in ["slow.lib", "fast.lib"]:
        (inputs / name).write_text(liberty)
    (inputs / "top.v").write_text(netlist(TOP_FLOPS))
    (inputs / "quad.v").write_text(netlist(list(QUAD_FLOPS) + list(quad_extra)))
    command = [sys.executable, str(CHECKER), "--backend", BACKEND, "--jobs", "2",
               "--quad-odb", str(inputs / "quad.odb"), "--top-odb", str(inputs / "top.odb"),
               "--quad-netlist", str(inputs / "quad.v"), "--top-netlist", str(inputs / "top.v"),
               "--sdc", str(inputs / "top.sdc"), "--extraction-rules", str(inputs / "rules"),
               "--platform-dir", str(inputs), "--slow-libs", str(inputs / "slow.lib"),
               "--fast-libs", str(inputs / "fast.lib"), "--macro-libs", str(inputs / "macro.lib"),
               "--out", str(folder / "out"), *flags]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, "SCAN_ENABLE_CASE": str(case)})
    summary = (folder / "out" / "summary.txt").read_text()
    return result, summary


def test_good_case_passes(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path))
    assert result.returncode == 0, summary
    assert "Result: PASS" in summary
    assert "FAIL" not in summary
    assert "3 in the top and 4 in lrm_quad, 11 with 2 copies" in summary
    # the core window is 2000 ps, less 60 ps to the synchronizer, 30 ps uncertainty and 70 ps setup, plus 280 ps
    # to the flop, against 700 ps from the scan state
    assert re.search(r"core +full +SS +2 +2 +core_clk +2000 +700\.0 +1420\.0", summary)
    assert re.search(r"u_quad1 link +reduced +FF +3 +3 +lnk_red_clk_1 +3200 +700\.0 +2620\.0", summary)
    assert re.search(r"reg +SS +1/1 +0 +500\.0 +9950\.0 +950\.0 +8990\.0", summary)
    # the falling-edge flop's last shift edge is the fall that the timer checks hold at, and its first shift
    # edge is a period after the fall that the timer checks setup at
    assert re.search(r"u_quad0 link +SS +3/3 +1 +500\.0 +5140\.0 +950\.0 +8990\.0", summary)


def test_late_pin_fails(tmp_path):
    def edit(corner, lines):
        return [line.replace("arrival_ps 900.00", "arrival_ps 2500.00")
                if line.startswith("enable u_core_mux max fall u_quad1/core_a/SE") else line for line in lines]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 1, summary
    assert "FAIL SS full: 1 SE pins of u_quad1 core settle after the first capture pulse, worst u_quad1/core_a/SE " \
           "by 180.0 ps" in summary
    assert "Result: FAIL" in summary


def test_tightened_window_fails(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path), flags=["--capture-periods", "0.5"])
    assert result.returncode == 1, summary
    assert re.search(r"FAIL SS full: 2 SE pins of core settle after the first capture pulse", summary)
    assert "reg" not in " ".join(line for line in summary.splitlines() if line.startswith("FAIL"))


def test_missing_enable_pin_fails(tmp_path):
    def edit(corner, lines):
        return [line for line in lines if not (line.startswith("enable u_reg_mux") and corner == "FF")]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "FAIL measurement: FF: reg: 1 of its 1 scan flops have no SE pin reached from the scan state of " \
           "u_reg_mux, such as u_reg_a/SE" in summary


def test_extra_netlist_flop_fails(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path), quad_extra=["core_b"])
    assert result.returncode == 2
    assert "FAIL measurement: SS full: 11 scan flops have a functional clock, but the netlists hold 13" in summary


# the clock of a falling-edge flop comes so late that its SE falls inside the hold window of the last shift
# fall, which the timer's own hold check is against
def test_falling_edge_hold_miss_fails(tmp_path):
    def edit(corner, lines):
        return [(line.split(" arrival_ps")[0] + " " + end_fields(10350, 10400, 5000, 5400, 10, -60)
                 if line.startswith("enable u_quad0/u_link_mux min fall u_quad0/capture_a/SE") else line)
                for line in lines]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 1, summary
    assert ("FAIL SS: 1 SE pins of u_quad0 link miss the hold of the last shift pulse, worst u_quad0/capture_a/SE "
            "by 60.0 ps") in summary
    assert "Result: FAIL" in summary


def test_falling_edge_entry_counts_from_next_pulse(tmp_path):
    def edit(corner, lines):
        return [(line.split(" arrival_ps")[0] + " " + end_fields(5400, 5300, 5000, 300, 60, -160)
                 if line.startswith("enable u_quad1/u_link_mux max rise u_quad1/capture_a/SE") else line)
                for line in lines]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 0, summary
    assert re.search(r"u_quad1 link +SS +3/3 +1 +500\.0 +5140\.0 +5400\.0 +8990\.0", summary)


# a falling-edge flop whose hold is reported against a rise, and a Liberty without the falling-edge cell
def test_timer_edge_off_the_flop_edge_fails(tmp_path):
    def edit(corner, lines):
        return [(f"enable u_quad0/u_link_mux min fall u_quad0/capture_a/SE state_ps 150.00 " +
                 end_fields(500, 350, 0, 350, 10, -50))
                if line.startswith("enable u_quad0/u_link_mux min fall u_quad0/capture_a/SE") else line
                for line in lines]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2, summary
    assert ("FAIL measurement: SS: the timer checks u_quad0/capture_a/SE at 0.0 ps for a launch at 0 ps, which is "
            "not a fall of scan_clk") in summary


def test_missing_clock_edge_fails(tmp_path):
    liberty = LIBERTY.replace('clocked_on : "!CLK";', "")
    result, summary = run_checker(tmp_path, make_case(tmp_path), liberty=liberty)
    assert result.returncode == 2, summary
    assert ("FAIL measurement: SS: the libraries give no clock edge for the scan cell SDFLx1_ASAP7_75t_R of "
            "u_quad0/capture_a") in summary


def test_missing_section_fails(tmp_path):
    def edit(corner, lines):
        return [line for line in lines if not line.startswith("sync u_quad1/u_link_mux setup")]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "FAIL measurement: SS: no setup path from scan_en to the scan synchronizer of u_quad1/u_link_mux" in summary


def test_unreached_synchronizer_fails(tmp_path):
    def edit(corner, lines):
        return [("sync u_reg_mux hold none" if line.startswith("sync u_reg_mux hold") else line) for line in lines]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "no hold path from scan_en to the scan synchronizer of u_reg_mux" in summary


def test_partition_core_off_its_pin_fails(tmp_path):
    def edit(corner, lines):
        return [line for line in lines if not line.startswith("through u_quad0/")]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "1 SE pins of u_quad0 core are not behind u_quad0/scan_en_core, such as u_quad0/core_a/SE" in summary


def test_pin_reached_from_two_states_fails(tmp_path):
    def edit(corner, lines):
        extra = [line.replace("enable u_core_mux", "enable u_reg_mux") for line in lines
                 if line.startswith("enable u_core_mux max fall u_core_a/SE")]
        return lines[:-1] + extra + ["end"]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "u_core_a/SE is reached from the scan states of" in summary


def test_short_request_path_fails(tmp_path):
    def edit(corner, lines):
        return [line.replace("early_ps 250.00", "early_ps 160.00") if line.startswith("request_path u_reg_mux")
                else line for line in lines]

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 1
    assert "the request path to u_reg_mux.g_input[0].g_func.u_sync1/D takes 10.0 ps, under the 15.0 ps hold" in summary


def test_unparsed_line_fails(tmp_path):
    def edit(corner, lines):
        if corner == "SS":
            lines.insert(6, "sync u_core_mux setup 12.5")
        return lines

    result, summary = run_checker(tmp_path, make_case(tmp_path, edit))
    assert result.returncode == 2
    assert "enable_SS.txt line 7 cannot be parsed: sync u_core_mux setup 12.5" in summary


def test_truncated_report_fails(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path, lambda corner, lines: lines[:-20]))
    assert result.returncode == 2
    assert "ends early, so its session stopped" in summary


def test_crashed_session_fails(tmp_path):
    result, summary = run_checker(tmp_path, make_case(tmp_path, lambda corner, lines: None if corner == "FF" else lines))
    assert result.returncode == 2
    assert "timing at FF exited 1" in summary
    assert "enable_FF.txt was not written" in summary


def test_parasitics_warning_fails(tmp_path):
    case = make_case(tmp_path)
    (case / "enable_SS.log").write_text("[WARNING STA-1647] top.spef: net net429 has no pin u_reg_a:SE.\n")
    result, summary = run_checker(tmp_path, case)
    assert result.returncode == 2
    assert "1 parasitics warnings, so the SPEF does not match the netlist" in summary


@pytest.mark.layout
def test_missing_database_fails_through_make(tmp_path):
    result = subprocess.run(["make", "-s", "--no-print-directory", "verify-scan-enable", f"QUAD_ODB={tmp_path}/none.odb",
                             f"VERIFY_SCAN_ENABLE_DIR={tmp_path}/out"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert f"quad database {tmp_path}/none.odb cannot be read" in summary
    assert "Result: FAIL" in summary


@pytest.mark.layout
def test_disconnected_enables_fail_on_final_layouts(tmp_path):
    top_netlist = TOP_DIR / "final.v"
    assert top_netlist.exists(), "the final netlists are missing: run the top and partition flows first"
    text = top_netlist.read_text()

    # three scan flops of the top on the same enable net lose their SE connection; the net is the first
    # that reaches at least three scan flops, since a buffered enable can reach a single flop on a leaf
    enables = re.findall(r"\n SDF\w+ \\?\S+\s+\([^;]*?\.SE\(([^)]+)\)", text)
    assert enables, "no scan flop in the top netlist"
    counts = {}
    for name in enables:
        counts[name] = counts.get(name, 0) + 1
    shared = [name for name in enables if counts[name] >= 3]
    assert shared, "no enable net of the top reaches three scan flops"
    net = re.escape(shared[0])
    damaged, made = re.subn(rf"(\n SDF\w+ \\?\S+\s+\([^;]*?)\.SE\({net}\)", r"\g<1>.SE()", text, count=3)
    assert made == 3
    netlist = tmp_path / "top.v"
    netlist.write_text(damaged)

    result = subprocess.run(["make", "-s", "--no-print-directory", "verify-scan-enable", f"QUAD_DIR={QUAD_DIR}",
                             f"TOP_DIR={TOP_DIR}", f"TOP_NETLIST={netlist}", "VERIFY_SCAN_ENABLE_CORNERS=SS",
                             f"VERIFY_SCAN_ENABLE_DIR={tmp_path}/out"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert re.search(r"FAIL measurement: SS: (core|reg): 3 of its \d+ scan flops have no SE pin reached from the scan "
                     r"state of u_(core|reg)_mux", summary), summary
    assert "Result: FAIL" in summary
