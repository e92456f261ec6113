import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan"
TRACER = ROOT / "verify" / "scan" / "trace_chains.py"
KIT_CELLS = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog" / "stdcell"
QUAD_NETLIST = ROOT / "build" / "quad" / "final.v"
TOP_NETLIST = ROOT / "build" / "top" / "final.v"
MODELS = sorted((ROOT / "models").glob("*.sv"))


def kit_files():
    files = sorted(KIT_CELLS.glob("asap7sc7p5t_*.v")) + [KIT_CELLS / "empty.v"]
    assert all(path.exists() for path in files), f"the kit's cell models are missing from {KIT_CELLS}"
    return files


def trace(folder, top, partition, cells):
    command = [sys.executable, str(TRACER), "--top", str(top), "--partition", str(partition),
               "--cells", *map(str, cells), "--models", *map(str, MODELS), "--out", str(folder)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    chains = json.loads((folder / "chains.json").read_text())["chains"] if (folder / "chains.json").exists() else []
    return result, chains


def damaged(folder, source, name, pattern, replacement, count=1):
    text, made = re.subn(pattern, replacement, source.read_text(), count=count, flags=re.S)
    assert made == count, f"{pattern} matched {made} times"
    path = folder / name
    path.write_text(text)
    return path


def swap_scan_inputs(folder, source, name, first, second):
    text = source.read_text()
    pins = {}
    for flop in (first, second):
        match = re.search(re.escape(flop) + r"\s+\(.*?\.SI\(([^)]*)\)", text, re.S)
        assert match, f"no SI pin on {flop}"
        pins[flop] = match
    (a, b) = sorted(pins.values(), key=lambda match: match.start(1))
    text = text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]
    path = folder / name
    path.write_text(text)
    return path


# hand-written partition and top

def test_case_passes(tmp_path):
    result, chains = trace(tmp_path, CASES / "top.v", CASES / "part.v", kit_files())
    assert result.returncode == 0, result.stdout + result.stderr
    assert [chain["length"] for chain in chains] == [3, 2, 2, 2]
    assert [chain["inverters"] for chain in chains] == [1, 0, 0, 0]
    assert [chain["lockups"] for chain in chains] == [0, 0, 0, 1]
    assert chains[3]["domains"] == ["u_core_mux", "u_reg_mux"]
    assert (tmp_path / "chains.svh").exists()


def test_swapped_scan_inputs_fail(tmp_path):
    part = swap_scan_inputs(tmp_path, CASES / "part.v", "part.v", r"\f1$_DFF_P_", r"\f2$_DFF_P_")
    result, _ = trace(tmp_path, CASES / "top.v", part, kit_files())
    assert result.returncode == 1
    assert "scan flop u_part/f1$_DFF_P_ is in no chain" in result.stdout
    assert not (tmp_path / "chains.svh").exists()


def test_cut_chain_fails(tmp_path):
    top = damaged(tmp_path, CASES / "top.v", "top.v", r"(\\h1\$_DFF_P_ .*?\.SI\()h0_qn\)", r"\g<1>1'b0)")
    result, _ = trace(tmp_path, top, CASES / "part.v", kit_files())
    assert result.returncode == 1
    assert "chain 2: broken after h0$_DFF_P_" in result.stdout
    assert "scan flop h1$_DFF_P_ is in no chain" in result.stdout


def test_missing_lockup_fails(tmp_path):
    top = damaged(tmp_path, CASES / "top.v", "top.v", r"(\\k1\$_DFF_P_ .*?\.SI\()lockup_q\)", r"\g<1>k0_qn)")
    result, _ = trace(tmp_path, top, CASES / "part.v", kit_files())
    assert result.returncode == 1
    assert "chain 3: k0$_DFF_P_ and k1$_DFF_P_ are on different clocks with no lockup latch" in result.stdout


def test_fork_fails(tmp_path):
    top = damaged(tmp_path, CASES / "top.v", "top.v", r"(\\h0\$_DFF_P_ .*?\.SI\()scan_in\[2\]\)", r"\g<1>si0)")
    result, _ = trace(tmp_path, top, CASES / "part.v", kit_files())
    assert result.returncode == 1
    assert "chain 0: forks after scan_in[0]" in result.stdout
    assert "chain 2: broken after scan_in[2]" in result.stdout


def test_crossed_outputs_fail(tmp_path):
    top = damaged(tmp_path, CASES / "top.v", "top.v", r"\(\.A\(so0\),(\s+)\.Y\(scan_out\[0\]\)\);(.*?)\(\.A\(so1\),(\s+)\.Y\(scan_out\[1\]\)\);",
                  r"(.A(so0),\1.Y(scan_out[1]));\2(.A(so1),\3.Y(scan_out[0]));")
    result, _ = trace(tmp_path, top, CASES / "part.v", kit_files())
    assert result.returncode == 1
    assert "chain 0: ends at scan_out[1]" in result.stdout


def test_second_scan_enable_fails(tmp_path):
    top = damaged(tmp_path, CASES / "top.v", "top.v", r"(\\k1\$_DFF_P_ .*?\.SE\()scan_en_core\)", r"\g<1>scan_en_reg)")
    result, _ = trace(tmp_path, top, CASES / "part.v", kit_files())
    assert result.returncode == 1
    assert "chain 3: 2 scan enables" in result.stdout


# the final netlists

@pytest.fixture(scope="module")
def final_cells(tmp_path_factory):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    folder = tmp_path_factory.mktemp("cells")
    cells = []
    for path in kit_files():
        for threshold in ("L", "R", "SL"):
            copy = folder / f"{path.stem}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", path.read_text()))
            cells.append(copy)
    return cells


@pytest.mark.layout
def test_final_netlists_pass(tmp_path, final_cells):
    result, chains = trace(tmp_path, TOP_NETLIST, QUAD_NETLIST, final_cells)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(chains) == 10


@pytest.mark.layout
def test_final_swapped_scan_inputs_fail(tmp_path, final_cells):
    _, chains = trace(tmp_path / "good", TOP_NETLIST, QUAD_NETLIST, final_cells)
    flops = [flop["name"].split("/", 1)[1] for flop in chains[0]["flops"] if "[" in flop["name"]]
    first, second = flops[10], flops[20]
    quad = swap_scan_inputs(tmp_path, QUAD_NETLIST, "quad.v", f"\\{first} ", f"\\{second} ")
    result, bad = trace(tmp_path / "bad", TOP_NETLIST, quad, final_cells)
    assert result.returncode == 1
    assert re.search(r"scan flop u_quad0/\S+ is in no chain", result.stdout)
    assert bad[0]["length"] < chains[0]["length"]


@pytest.mark.layout
def test_final_cut_chain_fails(tmp_path, final_cells):
    quad = damaged(tmp_path, QUAD_NETLIST, "quad.v", r"\n assign scan_out\[0\] = [^;]*;", "\n assign scan_out[0] = 1'b0;")
    result, _ = trace(tmp_path, TOP_NETLIST, quad, final_cells)
    assert result.returncode == 1
    assert re.search(r"chain 0: broken after u_quad0/", result.stdout)


# the simulation on a partition whose link mux passes the full-rate link clock
# in place of scan_clk; the chains are intact, so only the simulation sees it
@pytest.mark.layout
def test_simulation_fails_on_miswired_mux(tmp_path):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    full_rate = re.search(r"\\u_link_mux\.g_three\.g_gate\[0\]\.u_gate\s+\(\.A\(([^)]*)\)", QUAD_NETLIST.read_text()).group(1)
    quad = damaged(tmp_path, QUAD_NETLIST, "quad.v", r"(\\u_link_mux\.g_three\.g_gate\[2\]\.u_gate\s+\(\.A\()[^)]*\)",
                   rf"\g<1>{full_rate})")
    folder = tmp_path / "run"
    result = subprocess.run(["make", "-s", "--no-print-directory", "verify-scan", f"QUAD_NETLIST={quad}",
                             f"TOP_NETLIST={TOP_NETLIST}", f"VERIFY_SCAN_DIR={folder}", "SCAN_SEEDS=1",
                             "SCAN_FLAGS=+rounds=0"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert "scan chains: PASS" in (folder / "chains.txt").read_text()
    log = (folder / "seed_1.log").read_text()
    assert re.search(r"u_quad0/u_link_mux: \d+ functional edges during shift", log)
    assert "scan simulation: FAIL" in log
