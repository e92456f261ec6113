import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan"
CAPTURE_CASES = ROOT / "tests" / "cases" / "scan_capture"
TRACER = ROOT / "verify" / "scan" / "trace_chains.py"
CAPTURE_MODEL = ROOT / "verify" / "scan" / "capture_model.py"
CAPTURE_CHECK = ROOT / "verify" / "scan" / "capture_check.py"
KIT_CELLS = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog" / "stdcell"
QUAD_NETLIST = Path(os.environ.get("QUAD_NETLIST", ROOT / "build" / "quad" / "final.v"))
TOP_NETLIST = Path(os.environ.get("TOP_NETLIST", ROOT / "build" / "top" / "final.v"))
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
    assert [chain["falling"] for chain in chains] == [0, 0, 0, 0]
    assert {flop["edge"] for chain in chains for flop in chain["flops"]} == {"rise"}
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


# falling-edge flops lead a chain, since one behind a rising-edge flop takes
# that flop's new bit in the same pulse

def test_falling_edge_head_passes(tmp_path):
    part = damaged(tmp_path, CASES / "part.v", "part.v", r"SDFHx1(_ASAP7_75t_R \\f0\$_DFF_P_ )", r"SDFLx1\1")
    result, chains = trace(tmp_path, CASES / "top.v", part, kit_files())
    assert result.returncode == 0, result.stdout + result.stderr
    assert [flop["edge"] for flop in chains[0]["flops"]] == ["fall", "rise", "rise"]
    assert [chain["falling"] for chain in chains] == [1, 0, 0, 0]
    assert result.stdout.splitlines()[1].split()[:3] == ["0", "3", "1"]


def test_falling_edge_behind_rising_fails(tmp_path):
    part = damaged(tmp_path, CASES / "part.v", "part.v", r"SDFHx1(_ASAP7_75t_R \\f2\$_DFF_P_ )", r"SDFLx1\1")
    result, chains = trace(tmp_path, CASES / "top.v", part, kit_files())
    assert result.returncode == 1
    assert ("chain 0: 1 falling-edge flops follow a rising-edge flop, first u_part/f2$_DFF_P_ behind "
            "u_part/f1$_DFF_P_") in result.stdout
    assert [flop["edge"] for flop in chains[0]["flops"]] == ["rise", "rise", "fall"]
    assert not (tmp_path / "chains.svh").exists()


# a model whose state primitive takes a gated clock gives no edge
def test_unknown_clock_edge_fails(tmp_path):
    cells = kit_files()
    index = next(index for index, path in enumerate(cells) if "_SEQ_" in path.name)
    cells[index] = damaged(tmp_path, cells[index], cells[index].name,
                           r"(module SDFHx1_ASAP7_75t_R .*?)altos_dff \(int_fwire_IQN, notifier, delayed_CLK,",
                           "\\g<1>and (int_fwire_gated, delayed_CLK, delayed_SE);\n\taltos_dff (int_fwire_IQN, notifier, "
                           "int_fwire_gated,")
    result, _ = trace(tmp_path / "out", CASES / "top.v", CASES / "part.v", cells)
    assert result.returncode == 1
    assert "chain 0: the model of SDFHx1_ASAP7_75t_R gives no clock edge, such as at u_part/f2$_DFF_P_" in result.stdout


# capture model of a hand-written partition and top: a link chain with a
# synchronizer from the core domain, a reset synchronizer cleared from the core
# domain through a flop that holds its value, a memory written by the link
# domain and read by the core domain

def capture_model(folder, top, partition, cells):
    model = CAPTURE_CASES / "netlist" / "tiny_ram.sv"
    command = [sys.executable, str(TRACER), "--top", str(top), "--partition", str(partition),
               "--cells", *map(str, cells), "--models", str(model), "--out", str(folder)]
    subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True)
    command = [sys.executable, str(CAPTURE_MODEL), "--top", str(top), "--partition", str(partition),
               "--cells", *map(str, cells), "--models", str(model), "--chains", str(folder / "chains.json"),
               "--reference-cells", str(folder / "reference_cells"), "--out", str(folder)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    state = json.loads((folder / "state.json").read_text()) if (folder / "state.json").exists() else None
    return result, state


def test_capture_model_case(tmp_path):
    netlist = CAPTURE_CASES / "netlist"
    result, state = capture_model(tmp_path, netlist / "top.v", netlist / "part.v", kit_files())
    assert result.returncode == 0, result.stdout + result.stderr
    elements = {element["name"]: element for element in state["elements"]}
    names = [element["name"] for element in state["elements"]]

    def sources(name, kind="sources"):
        return {names[index] for index in elements[name][kind]}

    assert [domain["name"] for domain in state["domains"]] == ["u_part/u_link_mux", "u_core_mux", "u_reg_mux"]
    assert elements["u_part/f1$_DFF_P_"]["clock"] == "u_part/u_link_mux.g_two.u_combine/Y"
    assert elements["u_part/g0$_DFF_P_"]["clock"] == "u_core_mux.g_two.u_combine/Y"
    assert elements["u_part/u_link_mux.g_input[2].g_scan.u_scan_state"]["clock"] == "link_clk"
    assert sources("u_part/u_sync.g_stage[0].u_flop") == {"u_part/g1$_DFF_P_"}
    assert sources("u_part/u_reset.g_stage[0].u_flop") == set()
    assert sources("u_part/u_reset.g_stage[0].u_flop", "async_sources") == {"u_part/g0$_DFF_P_"}
    assert elements["u_part/u_reset.g_stage[0].u_flop"]["ports"] == ["rst_core_n"]
    assert sources("k0$_DFF_P_") == {"u_part/f3$_DFF_P_", "u_part/g2$_DFF_P_"}
    assert sources("u_part/u_ram.u_macro.rdata") == {"u_part/u_ram.u_macro.mem"}
    assert elements["u_part/u_ram.u_macro.mem"]["clock"] == "u_part/u_link_mux.g_two.u_combine/Y"
    assert sources("u_part/g2$_DFF_P_") == {"u_part/u_ram.u_macro.rdata"}
    assert [domain["inputs"] for domain in state["domains"]] == [["link_clk"], ["core_clk"], ["reg_clk"]]
    held = state["held"]
    assert [(entry["name"], entry["value"], entry["chain"], entry["position"], entry["shifts"])
            for entry in held["flops"]] == [("u_part/g0$_DFF_P_", 1, 1, 0, 1)]
    assert held["pins"] == [[names.index("u_part/u_reset.g_stage[0].u_flop"), "SETN"]]
    include = (tmp_path / "state.svh").read_text()
    assert "localparam int HOLDS = 1;" in include
    assert "localparam int HOLD_CHAIN [1] = '{1};" in include
    assert "u_part/g0$_DFF_P_                                            1     1        0      1" in result.stdout
    reference = (tmp_path / "reference.svh").read_text()
    assert "dut.u_part.f1$_DFF_P_.u_state.q = states[" in reference
    assert r"force dut.\u_core_mux.g_two.u_combine .Y = value;" in reference
    assert r"force dut.\u_reg_mux.g_input[1].g_scan.u_scan_state .QN = 1'b0;" in reference
    sequential = next((tmp_path / "reference_cells").glob("asap7sc7p5t_SEQ_*.v")).read_text()
    assert "scan_state_dff u_state (int_fwire_IQN," in sequential
    assert "scan_state_dff_sr_0 u_state (int_fwire_IQN," in sequential


# g0, which clears the reset synchronizer, reads the link domain, so no loaded
# value holds it
def test_capture_model_unheld_clear_fails(tmp_path):
    netlist = CAPTURE_CASES / "netlist"
    part = damaged(tmp_path, netlist / "part.v", "part.v", r"(\\g0\$_DFF_P_ .*?\.D\()zero\)", r"\g<1>f1_qn)")
    result, state = capture_model(tmp_path, netlist / "top.v", part, kit_files())
    assert result.returncode == 1
    assert ("error: the SETN pin of u_part/u_reset.g_stage[0].u_flop comes from u_core_mux.g_two.u_combine/Y and "
            "cannot be held inactive by loaded flops that keep their values") in result.stdout
    assert "capture model: FAIL" in result.stdout
    assert state is None


def test_capture_model_clock_in_data_fails(tmp_path):
    netlist = CAPTURE_CASES / "netlist"
    part = damaged(tmp_path, netlist / "part.v", "part.v", r"(\\f0\$_DFF_P_ .*?\.D\()data_in\)", r"\g<1>clk_link)")
    result, state = capture_model(tmp_path, netlist / "top.v", part, kit_files())
    assert result.returncode == 1
    assert "u_part/f0$_DFF_P_: the data cone reaches the clock port link_clk" in result.stdout
    assert "capture model: FAIL" in result.stdout
    assert state is None


# comparison of a hand-written capture: chain 0 (a0 to a4) on a_mux and chain 1
# (b0 to b2) on b_mux; a2 reads b0, which changes, and a3 reads a2; b2 reads a
# memory that domain a writes; a4 reads a flop that b1 clears

def capture_check(run, state=CAPTURE_CASES / "check" / "state.json"):
    case = CAPTURE_CASES / "check"
    command = [sys.executable, str(CAPTURE_CHECK), "--chains", str(case / "chains.json"),
               "--state", str(state), "--run", str(run), "--label", "case"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# the state of the case with b1 held at a value, as the capture model gives it
# for the clear of u_reset.stage0
def held_state(folder, value):
    state = json.loads((CAPTURE_CASES / "check" / "state.json").read_text())
    state["held"] = {"flops": [{"element": 8, "name": "b1", "value": value, "chain": 1, "position": 1, "shifts": 1,
                                "bit": value}], "pins": [[6, "SETN"]], "cleared": [6]}
    path = folder / "state.json"
    path.write_text(json.dumps(state))
    return path


def capture_copy(folder, changes=(), removed=()):
    run = folder / "run"
    shutil.copytree(CAPTURE_CASES / "check" / "run", run)
    for name, pattern, replacement in changes:
        damaged(run, run / name, name, pattern, replacement)
    for name in removed:
        (run / name).unlink()
    return run


def test_capture_check_case_passes():
    result = capture_check(CAPTURE_CASES / "check" / "run")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert ("case round 0: pulses at the mux outputs, first rise after the load: a_mux 2 (5.000 ns, 1.000 ns apart), "
            "b_mux 2 (5.200 ns, 1.000 ns apart)") in lines
    assert "held: 0 flops at the model's values, so the sets and clears of 0 flops from other domains stay inactive" in lines
    assert lines[2].split() == ["chain", "length", "compared", "masked", "crossing", "set/clear", "behind",
                                "mismatches", "unknown", "share"]
    assert lines[3].split() == ["0", "5", "3", "2", "1", "0", "1", "0", "0", "60.0%"]
    assert lines[4].split() == ["1", "3", "2", "1", "0", "0", "1", "0", "0", "66.7%"]
    assert "masked flops by the changing domain that reaches them: a_mux crossing from b_mux 1" in lines
    assert "the two reference orders differ on 1 masked and 0 compared flops" in lines
    assert lines[-1] == "capture check case: PASS (1 rounds)"


def test_capture_check_mismatch_fails(tmp_path):
    run = capture_copy(tmp_path, [("round_0.unload", r"^0 01110", "0 01100")])
    result = capture_check(run)
    assert result.returncode == 1
    assert "mismatch: chain 0 bit 3 (a1): unloaded 0, expected 1" in result.stdout
    assert "error: 1 unloaded bits differ from the reference" in result.stdout
    assert "capture check case: FAIL (1 rounds)" in result.stdout


def test_capture_check_masked_difference_passes(tmp_path):
    run = capture_copy(tmp_path, [("round_0.unload", r"^0 01110", "0 00010")])
    result = capture_check(run)
    assert result.returncode == 0, result.stdout


def test_capture_check_pulse_count_fails(tmp_path):
    run = capture_copy(tmp_path, [("round_0.pulses", r"\n1 2 ([^\n]*)", r"\n1 3 \1 7200.000 7700.000")])
    result = capture_check(run)
    assert result.returncode == 1
    assert "error: b_mux gave 3 pulses, expected 2" in result.stdout


def test_capture_check_asynchronous_clear_masks(tmp_path):
    run = capture_copy(tmp_path, [("round_0.seen.changed", r"^((?:\d\n){8})0", r"\g<1>1")])
    result = capture_check(run)
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[3].split() == ["0", "5", "2", "3", "1", "1", "1", "0", "0", "40.0%"]
    assert "a_mux set/clear from b_mux 1" in lines[6]


def test_capture_check_held_clear_passes(tmp_path):
    result = capture_check(CAPTURE_CASES / "check" / "run", held_state(tmp_path, 1))
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert "held: 1 flops at the model's values, so the sets and clears of 1 flops from other domains stay inactive" in lines
    assert lines[3].split() == ["0", "5", "3", "2", "1", "0", "1", "0", "0", "60.0%"]


# a held flop that a reference order changed, and one loaded with the other value
def test_capture_check_held_flop_changed_fails(tmp_path):
    run = capture_copy(tmp_path, [("round_0.seen.changed", r"^((?:\d\n){8})0", r"\g<1>1")])
    result = capture_check(run, held_state(tmp_path, 1))
    assert result.returncode == 1
    assert "error: held flop b1 should stay 1, found changed in the seen order" in result.stdout
    assert "capture check case: FAIL (1 rounds)" in result.stdout


def test_capture_check_held_flop_loaded_wrong_fails(tmp_path):
    result = capture_check(CAPTURE_CASES / "check" / "run", held_state(tmp_path, 0))
    assert result.returncode == 1
    assert "error: held flop b1 should stay 0, found loaded 1, captured 1, seen 1, serial 1" in result.stdout


def test_capture_check_without_held_flops_fails(tmp_path):
    state = json.loads((CAPTURE_CASES / "check" / "state.json").read_text())
    del state["held"]
    (tmp_path / "state.json").write_text(json.dumps(state))
    result = capture_check(CAPTURE_CASES / "check" / "run", tmp_path / "state.json")
    assert result.returncode == 1
    assert "error: state.json lists no held flops" in result.stdout


def test_capture_check_orders_differ_fails(tmp_path):
    run = capture_copy(tmp_path, [("round_0.serial.states", r"^0\n0\n", "0\n1\n")])
    result = capture_check(run)
    assert result.returncode == 1
    assert "error: 1 compared bits differ between the two reference orders" in result.stdout


def test_capture_check_unknown_fails(tmp_path):
    run = capture_copy(tmp_path, [("round_0.unload", r"\n1 110", "\n1 1x0")])
    result = capture_check(run)
    assert result.returncode == 1
    assert "error: 1 unloaded bits are unknown" in result.stdout


def test_capture_check_missing_file_fails(tmp_path):
    run = capture_copy(tmp_path, removed=["round_0.serial.states"])
    result = capture_check(run)
    assert result.returncode == 1
    assert "error: round_0.serial.states is missing" in result.stdout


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
    # the PHY capture flops of the four lanes lead each link chain
    assert [chain["falling"] for chain in chains] == [132, 0] * 4 + [0, 0]
    assert all("u_align.capture_" in flop["name"] for flop in chains[0]["flops"][:132])


# one rising-edge flop in the middle of a link chain swapped for its falling-edge twin
@pytest.mark.layout
def test_final_falling_edge_in_chain_fails(tmp_path, final_cells):
    _, chains = trace(tmp_path / "good", TOP_NETLIST, QUAD_NETLIST, final_cells)
    flop = chains[0]["flops"][500]
    assert flop["edge"] == "rise"
    name = flop["name"].split("/", 1)[1]
    quad = damaged(tmp_path, QUAD_NETLIST, "quad.v", r"SDFH(x\d_ASAP7_75t_\w+ \\" + re.escape(name) + " )", r"SDFL\1")
    result, _ = trace(tmp_path / "bad", TOP_NETLIST, quad, final_cells)
    assert result.returncode == 1
    assert f"chain 0: 1 falling-edge flops follow a rising-edge flop, first u_quad0/{name} behind" in result.stdout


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


def run_scan_check(folder, quad, flags, rate="full", top=TOP_NETLIST, goal="verify-scan"):
    command = ["make", "-s", "--no-print-directory", goal, f"QUAD_NETLIST={quad}", f"TOP_NETLIST={top}",
               f"VERIFY_SCAN_DIR={folder}", f"SCAN_RATES={rate}", "SCAN_CORNERS=none", "SCAN_SEEDS=1",
               f"SCAN_FLAGS={flags}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# the simulation on a partition whose link mux passes the full-rate link clock
# in place of scan_clk; the chains are intact, so only the simulation sees it
@pytest.mark.layout
def test_simulation_fails_on_miswired_mux(tmp_path):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    # each gate takes its clock on the pin by which the combine takes it: A for input 0, C for input 2
    full_rate = re.search(r"\\u_link_mux\.g_three\.g_gate\[0\]\.u_gate\s+\([^;]*?\.A\(([^)]*)\)",
                          QUAD_NETLIST.read_text()).group(1)
    quad = damaged(tmp_path, QUAD_NETLIST, "quad.v", r"(\\u_link_mux\.g_three\.g_gate\[2\]\.u_gate\s+\([^;]*?\.C\()[^)]*\)",
                   rf"\g<1>{full_rate})")
    folder = tmp_path / "run"
    result = run_scan_check(folder, quad, "+rounds=0")
    assert result.returncode != 0
    assert "scan chains: PASS" in (folder / "chains.txt").read_text()
    log = (folder / "full" / "none" / "seed_1" / "shift.log").read_text()
    assert re.search(r"u_quad0/u_link_mux: \d+ functional edges during shift", log)
    assert "scan simulation: FAIL" in log


# the capture on the final netlists without delays at both rates, and on a
# partition whose pulse limiter counts its first pulse twice, so that the link
# muxes stop after one pulse
@pytest.mark.layout
def test_capture_passes_on_final_netlists(tmp_path):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    folder = tmp_path / "run"
    result = run_scan_check(folder, QUAD_NETLIST, "+flush=0 +rounds=1", "full reduced")
    assert result.returncode == 0, result.stdout[-3000:]
    for rate, period in (("full", "1.000"), ("reduced", "1.600")):
        report = (folder / rate / "none" / "seed_1" / "capture.txt").read_text()
        assert f"capture check {rate} none seed 1: PASS (1 rounds)" in report
        assert re.search(rf"u_quad3/u_link_mux 2 \([\d.]+ ns, {period} ns apart\)", report)
        assert re.search(r"^held: \d+ flops at the model's values", report, re.M)
    summary = (folder / "summary.txt").read_text()
    assert "runs per rate: full 1 (1 pass), reduced 1 (1 pass)" in summary


@pytest.mark.layout
def test_capture_fails_on_limiter_off_by_one(tmp_path):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    limiter = r"\\u_link_mux\.g_input\[0\]\.g_func\.u_passed{}\s+\(.*?\.D\("
    first = re.search(limiter.format(1) + r"([^)]*)\)", QUAD_NETLIST.read_text(), re.S).group(1)
    quad = damaged(tmp_path, QUAD_NETLIST, "quad.v", "(" + limiter.format(2) + r")[^)]*\)", rf"\g<1>{first})")
    folder = tmp_path / "run"
    result = run_scan_check(folder, quad, "+flush=0 +rounds=1")
    assert result.returncode != 0
    log = (folder / "full" / "none" / "seed_1" / "shift.log").read_text()
    for number in range(4):
        assert f"u_quad{number}/u_link_mux: 1 pulses at the mux output in capture, expected 2" in log
    assert "u_core_mux: 1 pulses" not in log
    report = (folder / "full" / "none" / "seed_1" / "capture.txt").read_text()
    assert "error: u_quad0/u_link_mux gave 1 pulses, expected 2" in report
    assert "capture check full none seed 1: FAIL (1 rounds)" in report


# a reduced-rate run on a partition whose rate hold flop keeps the value that
# rst_por_n clears it to, so the link muxes stay on lnk_full_clk
@pytest.mark.layout
def test_reduced_rate_fails_when_not_applied(tmp_path):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    quad = damaged(tmp_path, QUAD_NETLIST, "quad.v", r"(\\u_rate_hold\.u_flop\s+\(.*?\.D\()[^)]*\)", r"\g<1>1'b0)")
    folder = tmp_path / "run"
    result = run_scan_check(folder, quad, "+flush=0 +rounds=1", "reduced")
    assert result.returncode != 0
    log = (folder / "reduced" / "none" / "seed_1" / "shift.log").read_text()
    assert "scan: seed 1, reduced rate" in log
    for number in range(4):
        assert (f"u_quad{number}/u_link_mux: capture pulses 1.000 ns apart, expected 1.600 ns at the reduced rate"
                in log)
    assert "u_core_mux: capture pulses" not in log
    assert "scan simulation: FAIL" in log
    assert "runs per rate: reduced 1 (0 pass)" in (folder / "summary.txt").read_text()


# a reset distribution flop of the top that reads an input port, which no
# loaded value holds, so the model cannot keep the link reset synchronizers of
# u_quad0 out of reset
@pytest.mark.layout
def test_capture_model_fails_on_unheld_reset(tmp_path, final_cells):
    top = damaged(tmp_path, TOP_NETLIST, "top.v", r"(\\u_core_reset\.quad_rst_n\[0\]\$_DFF_P_\s+\(.*?\.D\()[^)]*\)",
                  r"\g<1>sched_sync)")
    folder = tmp_path / "bad"
    result, _ = trace(folder, top, QUAD_NETLIST, final_cells)
    assert result.returncode == 0, result.stdout
    command = [sys.executable, str(CAPTURE_MODEL), "--top", str(top), "--partition", str(QUAD_NETLIST),
               "--cells", *map(str, final_cells), "--models", *map(str, MODELS), "--chains", str(folder / "chains.json"),
               "--reference-cells", str(folder / "reference_cells"), "--out", str(folder)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert re.search(r"error: the \w+ pin of u_quad0/u_link_reset\.g_stage\[\d\]\.\w+\.u_flop comes from "
                     r"u_core_mux\.g_two\.u_combine/Y and cannot be held inactive", result.stdout)
    assert not re.search(r"^error: .*u_quad[123]/", result.stdout, re.M)
    assert "capture model: FAIL" in result.stdout
    assert not (folder / "state.svh").exists()


# a load whose pattern flips the bit of one held flop: the bench loads what it
# is given, and the comparison finds the held flops off the model's values
@pytest.mark.layout
def test_capture_fails_on_flipped_hold_bit(tmp_path):
    assert QUAD_NETLIST.exists() and TOP_NETLIST.exists(), "the final netlists are missing: run the top and partition flows first"
    folder = tmp_path / "run"
    run_scan_check(folder, QUAD_NETLIST, "+flush=0 +rounds=0")
    include = folder / "state.svh"
    text, made = re.subn(r"(localparam bit HOLD_BIT \[\d+\] = '\{)(\d)", lambda match: match.group(1)
                         + str(1 - int(match.group(2))), include.read_text())
    assert made == 1
    include.write_text(text)
    state = json.loads((folder / "state.json").read_text())
    first = next(entry for entry in state["held"]["flops"] if entry["chain"] is not None)
    shutil.rmtree(folder / "full")
    result = run_scan_check(folder, QUAD_NETLIST, "+flush=0 +rounds=1", goal=str(folder / "full" / "none" / "seed_1" / "result"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert (folder / "full" / "none" / "seed_1" / "result").read_text().strip() == "FAIL"
    assert "scan simulation: PASS" in (folder / "full" / "none" / "seed_1" / "shift.log").read_text()
    report = (folder / "full" / "none" / "seed_1" / "capture.txt").read_text()
    assert f"error: held flop {first['name']} should stay {first['value']}, found loaded {1 - first['value']}" in report
    assert "capture check full none seed 1: FAIL (1 rounds)" in report
