import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SUMMARY = ROOT / "runs" / "hold_causes" / "summary.py"
LAYOUT = Path(os.environ.get("HOLD_CAUSES_LAYOUT", ROOT / "build"))
# the constraints of the commit that made the layout, beside its build folder
SDC_DIR = Path(os.environ.get("HOLD_CAUSES_SDC_DIR", LAYOUT.parent / "sdc"))

COLUMNS = ["buffer", "endpoint", "class", "mode", "corner", "slack_ps", "bought_ps", "detail", "startpoint",
           "launch_clock", "capture_clock", "launch_tree", "capture_tree", "path_buffers", "fanout_endpoints"]
QUAD_ROWS = [
    ["hold1", "g_lane[0].u_align.in_word[0]$_DFF_P_/D", "phy", "shift", "FF", "16.20", "80.10", "phy_rx_data",
     "phy_rx_data[0]", "scan_clk", "scan_clk", "port", "lnk_full_clk", "5", "1"],
    ["hold2", "lane_data[3]", "output_port", "shift", "FF", "27.30", "78.40", "lane_data",
     "g_lane[0].u_fifo.lane_data[3]$_DFFE_PP_/QN", "scan_clk", "scan_clk", "core_clk", "lnk_full_clk", "7", "1"],
    ["hold3", "none", "unclassed", "none", "none", "", "", "no hold path", "none", "none", "none", "none", "none",
     "0", "2"],
]
TOP_ROWS = [
    ["hold10", "u_quad0/phy_rx_data[5]", "phy", "reduced", "FF", "14.00", "60.00", "phy_rx_data", "phy0_rx_data[5]",
     "lnk_red_clk_0", "lnk_red_clk_0", "port", "partition_link", "3", "1"],
]


def write_case(folder, quad_rows, top_rows):
    folder.mkdir(parents=True, exist_ok=True)
    for name, rows in (("quad.csv", quad_rows), ("top.csv", top_rows)):
        with (folder / name).open("w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(COLUMNS)
            writer.writerows(rows)
    return folder


def summarize(folder):
    return subprocess.run([sys.executable, str(SUMMARY), "--dir", str(folder), "--wires", "spef"],
                          capture_output=True, text=True)


def run_make(layout, out, **settings):
    words = [f"{name}={value}" for name, value in settings.items()]
    return subprocess.run(["make", "-s", "--no-print-directory", "hold-causes", f"HOLD_CAUSES_LAYOUT={layout}",
                           f"HOLD_CAUSES_DIR={out}", *words], cwd=ROOT, capture_output=True, text=True)


def test_summary_counts_every_row(tmp_path):
    result = summarize(write_case(tmp_path, QUAD_ROWS, TOP_ROWS))
    assert result.returncode == 0, result.stderr
    assert "Partition, 3 hold buffers, spef wires" in result.stdout
    assert "unclassed buffers: 1" in result.stdout


@pytest.mark.parametrize("field, value, message", [
    ("slack_ps", "16,2", "fields for"),
    ("slack_ps", "n/a", "is no number"),
    ("class", "phy_words", "unknown class"),
    ("mode", "capture", "is unknown"),
    ("buffer", "hold2", "no new hold buffer"),
])
def test_summary_fails_on_a_bad_line(tmp_path, field, value, message):
    rows = [list(row) for row in QUAD_ROWS]
    rows[0][COLUMNS.index(field)] = value
    folder = write_case(tmp_path, rows, TOP_ROWS)
    if "," in value:
        text = (folder / "quad.csv").read_text().replace('"16,2"', "16,2")
        (folder / "quad.csv").write_text(text)
    result = summarize(folder)
    assert result.returncode == 1
    assert message in result.stderr


def test_summary_fails_on_a_missing_level(tmp_path):
    folder = write_case(tmp_path, QUAD_ROWS, TOP_ROWS)
    (folder / "top.csv").unlink()
    result = summarize(folder)
    assert result.returncode == 1
    assert "top.csv: missing" in result.stderr


def test_missing_wires_fail_through_make(tmp_path):
    layout = tmp_path / "layout"
    (layout / "quad").mkdir(parents=True)
    (layout / "quad" / "final.odb").write_bytes(b"")
    (layout / "quad" / "wrappers.txt").write_text("u_sync\n")
    result = run_make(layout, tmp_path / "out")
    assert result.returncode != 0
    assert "SLOW_SPEF" in result.stdout + result.stderr
    assert not (tmp_path / "out" / "quad.csv").exists()


def test_unknown_wires_fail_through_make(tmp_path):
    result = run_make(tmp_path, tmp_path / "out", HOLD_CAUSES_WIRES="estimated")
    assert result.returncode != 0
    assert "HOLD_CAUSES_WIRES is spef or extracted" in result.stdout + result.stderr


@pytest.mark.layout
def test_layout_without_hold_buffers_fails(tmp_path):
    placed = LAYOUT / "quad" / "placed.odb"
    assert placed.exists(), f"{placed} is missing: point HOLD_CAUSES_LAYOUT at a finished build folder"
    layout = tmp_path / "layout"
    (layout / "quad").mkdir(parents=True)
    (layout / "quad" / "final.odb").symlink_to(placed)
    (layout / "quad" / "wrappers.txt").symlink_to(LAYOUT / "quad" / "wrappers.txt")
    result = run_make(layout, tmp_path / "out", HOLD_CAUSES_WIRES="extracted", HOLD_CAUSES_SDC_DIR=SDC_DIR)
    assert result.returncode != 0
    assert "holds no instance named hold<N>" in result.stdout + result.stderr
    assert not (tmp_path / "out" / "quad.csv").exists()


@pytest.mark.layout
def test_wires_of_another_layout_fail(tmp_path):
    layout = tmp_path / "layout"
    (layout / "quad").mkdir(parents=True)
    for name in ("final.odb", "wrappers.txt"):
        (layout / "quad" / name).symlink_to(LAYOUT / "quad" / name)
    parasitics = layout / "signoff" / "quad_full" / "parasitics"
    parasitics.mkdir(parents=True)
    for corner in ("SS", "FF"):
        spef = LAYOUT / "signoff" / "top_full" / "parasitics" / f"{corner}.spef"
        assert spef.exists(), f"{spef} is missing: point HOLD_CAUSES_LAYOUT at a build folder with its sign-off run"
        (parasitics / f"{corner}.spef").symlink_to(spef)
    result = run_make(layout, tmp_path / "out", HOLD_CAUSES_SDC_DIR=SDC_DIR)
    assert result.returncode != 0
    assert "drivers with loads have no parasitics" in result.stdout + result.stderr
    assert not (tmp_path / "out" / "quad.csv").exists()


POWER_SHARE = ROOT / "runs" / "hold_causes" / "power_share.py"
POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def write_power(folder, text):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "power" / "instances.tsv").write_text(text)
    return folder


def run_power_share(*arguments):
    return subprocess.run([sys.executable, str(POWER_SHARE), *arguments], capture_output=True, text=True)


def test_power_share_sums_hold_buffers(tmp_path):
    folder = write_power(tmp_path / "run", POWER_HEADER +
                         "hold12\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t0\t2e-6\n"
                         "u_quad0/hold3\tBUFx2_ASAP7_75t_R\t1e-6\t0\t1e-6\t2e-6\n"
                         "u_core.x$_DFF_P_\tDFFHQNx1_ASAP7_75t_R\t5e-6\t1e-6\t0\t6e-6\n"
                         "FILLER_0_1\tFILLER_ASAP7_75t_R\t0\t0\t0\t0.0\n")
    result = run_power_share(f"case={folder}")
    assert result.returncode == 0, result.stderr
    row = result.stdout.splitlines()[1].split()
    assert row[:5] == ["case", "4", "2", "0.010", "0.004"]
    assert row[5] == "40.00%"


@pytest.mark.parametrize("text, message", [
    ("instance\tcell\ttotal_w\n", "header"),
    (POWER_HEADER + "hold1\tBUFx2_ASAP7_75t_R\t0\t0\t0\tnan?\n", "not a number"),
    (POWER_HEADER + "hold1\tBUFx2_ASAP7_75t_R\t0\t0\n", "fields"),
    (POWER_HEADER, "no instance"),
])
def test_power_share_fails_on_unreadable_table(tmp_path, text, message):
    folder = write_power(tmp_path / "run", text)
    result = run_power_share(f"case={folder}")
    assert result.returncode == 1
    assert message in result.stderr


def test_power_share_fails_without_table(tmp_path):
    result = run_power_share(f"case={tmp_path / 'missing'}")
    assert result.returncode == 1
    assert "no such file" in result.stderr
