from pathlib import Path

# a small pair of netlists with the six muxes of the block and their SDF, in
# the form that the layouts give: every port reaches its gate through an
# inverter pair, and each cell's rise and fall delays are chosen so that each
# path's duty error is known


def escaped(name):
    return "\\" + name + " "


def stage_lines(kind, name, pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    return f"  {kind} {escaped(name)}({connections});"


def mux_cells(prefix, inputs, clocks, lines, cells, extra_inverter=None):
    group = "g_three" if inputs == 3 else "g_two"
    nand = "NAND3x2_ASAP7_75t_R" if inputs == 3 else "NAND2x1_ASAP7_75t_L"
    pins = "ABC"[:inputs]
    for index, clock in enumerate(clocks):
        first = f"{prefix}_first{index}"
        second = f"{prefix}_second{index}"
        lines.append(stage_lines("INVx4_ASAP7_75t_SL", first, {"A": clock, "Y": f"{prefix}_pair{index}"}))
        driven = f"{prefix}_gate_clock{index}"
        if extra_inverter == index:
            lines.append(stage_lines("INVx4_ASAP7_75t_SL", f"{prefix}_extra{index}", {"A": f"{prefix}_pair{index}", "Y": f"{prefix}_odd{index}"}))
            lines.append(stage_lines("INVx4_ASAP7_75t_SL", second, {"A": f"{prefix}_odd{index}", "Y": driven}))
            cells.append((f"{prefix}_extra{index}", "INVx4_ASAP7_75t_SL", "A", 10.0, 10.0))
        else:
            lines.append(stage_lines("INVx4_ASAP7_75t_SL", second, {"A": f"{prefix}_pair{index}", "Y": driven}))
        cells.append((first, "INVx4_ASAP7_75t_SL", "A", 8.0, 9.0))
        cells.append((second, "INVx4_ASAP7_75t_SL", "A", 9.5, 8.0))
        gate = f"{prefix}.{group}.g_gate[{index}].u_gate"
        gate_pins = {pin: (driven if pin == pins[index] else f"{prefix}_enable{index}") for pin in pins}
        gate_pins["Y"] = f"{prefix}_gated{index}"
        lines.append(stage_lines(nand, gate, gate_pins))
        cells.append((gate, nand, pins[index], 20.0, 25.0))
    combine = f"{prefix}.{group}.u_combine"
    combine_pins = {pin: f"{prefix}_gated{index}" for index, pin in enumerate(pins)}
    combine_pins["Y"] = f"{prefix}_out"
    lines.append(stage_lines(nand, combine, combine_pins))
    for index, pin in enumerate(pins):
        cells.append((combine, nand, pin, 28.0, 24.0))


def sdf_text(design, cells):
    blocks = [f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{design}")\n (TIMESCALE 1ps)']
    wires = []
    for name, _, pin, _, _ in cells:
        wires.append(f"    (INTERCONNECT source.Y {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}.{pin} (0.5::0.5) (0.5::0.5))")
    blocks.append(f' (CELL\n  (CELLTYPE "{design}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n' + "\n".join(wires) + "\n   )\n  )\n )")
    for name, kind, pin, rise, fall in cells:
        instance = name.replace("[", "\\[").replace("]", "\\]")
        blocks.append(f' (CELL\n  (CELLTYPE "{kind}")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n'
                      f"    (IOPATH {pin} Y ({rise}::{rise}) ({fall}::{fall}))\n   )\n  )\n )")
    return "\n".join(blocks) + "\n)\n"


def write_case(folder, extra_inverter=None, drop_arc=None):
    folder = Path(folder)
    (folder / "sdf").mkdir(parents=True, exist_ok=True)
    lines = ["module salalah_lrm (core_clk, reg_clk, scan_clk, lnk_full_clk_0, lnk_full_clk_1, lnk_full_clk_2,",
             "  lnk_full_clk_3, lnk_red_clk_0, lnk_red_clk_1, lnk_red_clk_2, lnk_red_clk_3);"]
    cells = []
    mux_cells("u_core_mux", 2, ["core_clk", "scan_clk"], lines, cells, extra_inverter)
    mux_cells("u_reg_mux", 2, ["reg_clk", "scan_clk"], lines, cells)
    for quad in range(4):
        lines.append(f"  lrm_quad u_quad{quad} (.lnk_full_clk(lnk_full_clk_{quad}), .lnk_red_clk(lnk_red_clk_{quad}), "
                     f".scan_clk(scan_clk));")
    lines.append("endmodule")
    (folder / "top.v").write_text("\n".join(lines) + "\n")
    (folder / "sdf" / "top.sdf").write_text(sdf_text("salalah_lrm", [c for c in cells if c[0] != drop_arc]))

    lines = ["module lrm_quad (lnk_full_clk, lnk_red_clk, scan_clk);"]
    cells = []
    mux_cells("u_link_mux", 3, ["lnk_full_clk", "lnk_red_clk", "scan_clk"], lines, cells)
    lines.append("endmodule")
    (folder / "quad.v").write_text("\n".join(lines) + "\n")
    for quad in range(4):
        (folder / "sdf" / f"u_quad{quad}.sdf").write_text(sdf_text("lrm_quad", cells))
    return folder
