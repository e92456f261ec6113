import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "layout"
CHECKER = ROOT / "verify" / "layout" / "check_layout.py"
QUAD_ODB = ROOT / "build" / "quad" / "final.odb"
TOP_ODB = ROOT / "build" / "top" / "final.odb"
QUAD_DEF = ROOT / "build" / "quad" / "final.def"
TOP_DEF = ROOT / "build" / "top" / "final.def"

# stands in for the layout tool on hand-written reports: the layout given is the report itself
COPY_REPORT = f"{shlex.quote(sys.executable)} -c 'import os, shutil; shutil.copy(os.environ[\"LAYOUT\"], os.environ[\"REPORT\"])'"


def results(folder):
    text = (folder / "layout_check.txt").read_text()
    lines = text.splitlines()
    rule = next(line for line in lines if line.startswith("==="))
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    rows = {}
    for line in lines[lines.index(rule) + 3:]:
        if line.startswith("==="):
            break
        cells = [line[start:end if k < len(spans) - 1 else None].strip() for k, (start, end) in enumerate(spans)]
        rows[(cells[0], cells[1])] = (cells[2], cells[4])
    return rows


def run_make(folder, quad, top):
    result = subprocess.run(["make", "-s", "--no-print-directory", "verify-layout", f"QUAD_ODB={quad}", f"TOP_ODB={top}",
                             f"VERIFY_LAYOUT_DIR={folder}"], cwd=ROOT, capture_output=True, text=True)
    return result, results(folder)


def run_reports(folder, quad, top):
    command = [sys.executable, str(CHECKER), "--quad", str(quad), "--top", str(top), "--out", str(folder),
               "--layout-command", COPY_REPORT]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result, results(folder)


def missed(rows):
    return sorted(key for key, (_, verdict) in rows.items() if verdict != "met")


# what the undamaged final layouts already miss, which a damaged copy misses too
@pytest.fixture(scope="module")
def final_missed(tmp_path_factory):
    assert QUAD_ODB.exists() and TOP_ODB.exists(), "a final database is missing"
    _, rows = run_make(tmp_path_factory.mktemp("final"), QUAD_ODB, TOP_ODB)
    return missed(rows)


def new_misses(rows, final_missed):
    return [key for key in missed(rows) if key not in final_missed]


@pytest.fixture(scope="module")
def quad_def():
    assert QUAD_DEF.exists(), "the final partition is missing: run make finish-quad first"
    return QUAD_DEF.read_text()


@pytest.fixture(scope="module")
def top_def():
    assert TOP_DEF.exists(), "the final top is missing: run make finish-top first"
    return TOP_DEF.read_text()


@pytest.mark.layout
def test_final_layouts_measured(tmp_path):
    assert QUAD_ODB.exists() and TOP_ODB.exists(), "a final database is missing"
    result, rows = run_make(tmp_path, QUAD_ODB, TOP_ODB)
    assert len(rows) == 31
    assert all(verdict in ("met", "MISSED") for _, verdict in rows.values())
    verdict = "FAIL" if missed(rows) else "PASS"
    assert (result.returncode != 0) == (verdict == "FAIL"), result.stdout + result.stderr
    assert f"layout check: {verdict}, " in result.stdout


@pytest.mark.layout
def test_pin_on_wrong_edge_fails(tmp_path, quad_def):
    die_height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", quad_def).group(1))
    pattern = r"(- phy_rx_data\[5\] \+ NET .*?\+ FIXED \( )(\d+) (\d+)( \) N ;)"
    bad, count = re.subn(pattern, lambda m: f"{m.group(1)}{m.group(2)} {die_height - int(m.group(3))}{m.group(4)}",
                         quad_def, count=1, flags=re.S)
    assert count == 1
    path = tmp_path / "pin.def"
    path.write_text(bad)
    result, rows = run_make(tmp_path / "out", path, TOP_ODB)
    path.unlink()
    assert result.returncode != 0
    assert rows[("partition", "PHY pins on the south edge")][1] == "MISSED"
    assert "phy_rx_data[5]" in rows[("partition", "PHY pins on the south edge")][0]


@pytest.mark.layout
def test_turned_macro_fails(tmp_path, quad_def, final_missed):
    bad, count = re.subn(r"(g_lane\\\[1\\\]\.u_fifo\.u_ram\.u_macro fakeregfile_32x46 \+ FIXED \( \d+ \d+ \)) N",
                         r"\1 FN", quad_def, count=1)
    assert count == 1
    path = tmp_path / "macro.def"
    path.write_text(bad)
    result, rows = run_make(tmp_path / "out", path, TOP_ODB)
    path.unlink()
    assert result.returncode != 0
    assert new_misses(rows, final_missed) == [("partition", "fakeregfile_32x46 placement")]
    assert "MY pins east" in rows[("partition", "fakeregfile_32x46 placement")][0]


@pytest.mark.layout
def test_slvt_over_limit_fails(tmp_path, quad_def, final_missed):
    turned = iter(range(10**6))

    def to_slvt(match):
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL " if next(turned) % 3 == 0 else match.group(0)

    bad = re.sub(r"^(    - \S+ )(?!FILLER|TAPCELL)(\w+)_ASAP7_75t_R ", to_slvt, quad_def, flags=re.M)
    path = tmp_path / "slvt.def"
    path.write_text(bad)
    result, rows = run_make(tmp_path / "out", path, TOP_ODB)
    path.unlink()
    assert result.returncode != 0
    assert new_misses(rows, final_missed) == [("partition", "SLVT share")]


@pytest.mark.layout
def test_removed_m7_blockage_fails(tmp_path, top_def, final_missed):
    bad, count = re.subn(r"^    - LAYER M7 RECT \( \d+ 0 \) \( \d+ \d+ \) ;\n", "", top_def, count=1, flags=re.M)
    assert count == 1
    bad = re.sub(r"^BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", bad, count=1, flags=re.M)
    path = tmp_path / "blockage.def"
    path.write_text(bad)
    result, rows = run_make(tmp_path / "out", QUAD_ODB, path)
    path.unlink()
    assert result.returncode != 0
    assert new_misses(rows, final_missed) == [("top", "M7 tracks reserved")]


@pytest.mark.layout
def test_wires_in_reserved_stripe_fail(tmp_path, top_def, final_missed):
    stripe = re.search(r"^    - LAYER M7 RECT \( (\d+) 0 \) \( (\d+) (\d+) \) ;", top_def, flags=re.M)
    x = (int(stripe.group(1)) + int(stripe.group(2))) // 2 // 4 * 4
    strap = f"      NEW M7 544 + SHAPE STRIPE ( {x} 812 ) ( {x} 214108 )\n"
    bad, count = re.subn(r"^(      NEW M7 544 \+ SHAPE STRIPE .*\n)", lambda m: m.group(1) + strap, top_def, count=1, flags=re.M)
    assert count == 1
    nets = bad.index("\nNETS ")
    segment = re.compile(r"^      NEW M\d \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)\n", re.M).search(bad, nets)
    wire = f"      NEW M7 ( {x} 100000 ) ( {x} 110000 )\n"
    bad = bad[:segment.end()] + wire + bad[segment.end():]
    path = tmp_path / "wires.def"
    path.write_text(bad)
    result, rows = run_make(tmp_path / "out", QUAD_ODB, path)
    path.unlink()
    assert result.returncode != 0
    assert new_misses(rows, final_missed) == [("top", "power wires in M7 stripes"), ("top", "signal wires in M7 stripes")]


@pytest.mark.layout
def test_unreadable_layout_is_not_a_pass(tmp_path):
    result, rows = run_make(tmp_path, CASES / "broken.def", TOP_ODB)
    assert result.returncode != 0
    assert rows[("partition", "every measurement")][1] == "NOT MEASURED"
    assert rows[("top", "width")][1] == "NOT MEASURED"


def test_hand_written_reports_fail_on_missed_target(tmp_path):
    result, rows = run_reports(tmp_path, CASES / "quad_small.txt", CASES / "top_small.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert len(rows) == 31
    assert missed(rows) == [("top", "channels"), ("top", "width")]
    assert rows[("top", "signal wires in M7 stripes")] == ("0 of 2 M7 shapes", "met")
    assert "layout check: FAIL, 29 met, 2 missed, 0 not measured" in result.stdout


def test_truncated_report_is_not_a_pass(tmp_path):
    lines = (CASES / "top_small.txt").read_text().splitlines(keepends=True)
    path = tmp_path / "top_truncated.txt"
    path.write_text("".join(lines[:-1]))
    result, rows = run_reports(tmp_path / "out", CASES / "quad_small.txt", path)
    assert result.returncode == 2
    assert rows[("top", "every measurement")][1] == "NOT MEASURED"
    assert "ends early" in rows[("top", "every measurement")][0]
