import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLACED = ROOT / "build" / "quad" / "placed.def"
CHECKER = ROOT / "scripts" / "check_floorplan.py"


def run_checker(path):
    return subprocess.run([sys.executable, str(CHECKER), "quad", str(path)], cwd=ROOT, capture_output=True, text=True)


def placed_text():
    assert PLACED.exists(), "the placed partition is missing: run make place-quad first"
    return PLACED.read_text()


def test_placed_partition_passes():
    result = run_checker(PLACED)
    assert result.returncode == 0, result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    text = placed_text()
    die_height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    pattern = r"(- phy_rx_data\[5\] .*?(?:PLACED|FIXED) \( )(\d+) (\d+)( \))"
    bad, count = re.subn(pattern, lambda m: f"{m.group(1)}{m.group(2)} {die_height}{m.group(4)}", text, count=1, flags=re.S)
    assert count == 1
    path = tmp_path / "bad_pin.def"
    path.write_text(bad)
    result = run_checker(path)
    assert result.returncode == 1
    assert "FAIL south pins" in result.stdout


def test_turned_macro_fails(tmp_path):
    text = placed_text()
    bad, count = re.subn(r"(fakeregfile_32x46 \+ FIXED \( \d+ \d+ \)) N", r"\1 FN", text, count=1)
    assert count == 1
    path = tmp_path / "bad_macro.def"
    path.write_text(bad)
    result = run_checker(path)
    assert result.returncode == 1
    assert "FAIL pin edge" in result.stdout


def test_broken_chain_fails(tmp_path):
    text = placed_text()
    bad, count = re.subn(r"\( PIN scan_out\[0\] \)", "", text, count=1)
    assert count == 1
    path = tmp_path / "bad_chain.def"
    path.write_text(bad)
    result = run_checker(path)
    assert result.returncode == 1
    assert "FAIL chain 0" in result.stdout


def test_falling_edge_flop_behind_rising_fails(tmp_path):
    text = placed_text()
    rising = re.findall(r"- (\S+) SDFHx1_ASAP7_75t_R ", text)
    assert rising
    name = re.escape(rising[len(rising) // 2])
    bad, count = re.subn(rf"(- {name}) SDFHx1_ASAP7_75t_R ", r"\1 SDFLx1_ASAP7_75t_R ", text, count=1)
    assert count == 1
    path = tmp_path / "bad_edge.def"
    path.write_text(bad)
    result = run_checker(path)
    assert result.returncode == 1
    assert re.search(r"FAIL chain \d+ edges", result.stdout)
