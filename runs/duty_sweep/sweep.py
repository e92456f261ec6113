#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# chains of kit cells from an ideal port: a driver of inverters, then a gate
# and a combine of one NAND cell taking the clock on one pin, then a root
# buffer as the load; the duty error is the falling edge's arrival at the
# combine output less the rising edge's
NANDS = [("NAND2x1_ASAP7_75t_R", "AB"), ("NAND2x1_ASAP7_75t_L", "AB"), ("NAND2x1_ASAP7_75t_SL", "AB"),
         ("NAND2x2_ASAP7_75t_R", "AB"), ("NAND2x2_ASAP7_75t_L", "AB"), ("NAND2x2_ASAP7_75t_SL", "AB"),
         ("NAND3x1_ASAP7_75t_R", "ABC"), ("NAND3x2_ASAP7_75t_R", "ABC"), ("NAND3x2_ASAP7_75t_L", "ABC"),
         ("NAND3x2_ASAP7_75t_SL", "ABC")]
DRIVERS = {"BUFx16f_SL": ["BUFx16f_ASAP7_75t_SL"], "BUFx6f_R": ["BUFx6f_ASAP7_75t_R"]}
for vt in ("SL", "L"):
    for size in ("1", "2", "4"):
        DRIVERS[f"INVx{size}_{vt} pair"] = [f"INVx{size}_ASAP7_75t_{vt}"] * 2
ROOTS = ["BUFx4f_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_R", "BUFx16f_ASAP7_75t_R", "BUFx16f_ASAP7_75t_SL"]

SESSION = """foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog sweep.v
link_design sweep
set file [open chains.txt]
set chains [split [string trim [read $file]] \\n]
close $file
foreach chain $chains {
  create_clock -name c_$chain -period 1000 [get_ports in_$chain]
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
foreach chain $chains {
  puts "CHAIN $chain"
  report_arrival ${chain}_combine/Y
}
"""


def write_netlist(folder):
    chains = {}
    for nand, pins in NANDS:
        for pin in pins:
            for driver, cells in DRIVERS.items():
                for root in ROOTS:
                    chains[f"c{len(chains)}"] = (nand, pin, driver, cells, root)
    lines = ["module sweep(" + ", ".join(f"in_{name}" for name in chains) + ");"]
    lines += [f"  input in_{name};" for name in chains]
    lines += ["  wire one;", "  TIEHIx1_ASAP7_75t_R u_tie (.H(one));"]
    for name, (nand, pin, _, cells, root) in chains.items():
        net = f"in_{name}"
        for index, cell in enumerate(cells):
            lines.append(f"  {cell} {name}_driver{index} (.A({net}), .Y({name}_n{index}));")
            net = f"{name}_n{index}"
        ties = "".join(f", .{other}(one)" for other in pins if other != pin)
        lines.append(f"  {nand} {name}_gate (.{pin}({net}){ties}, .Y({name}_gated));")
        lines.append(f"  {nand} {name}_combine (.{pin}({name}_gated){ties}, .Y({name}_out));")
        lines.append(f"  {root} {name}_root (.A({name}_out), .Y());")
    lines.append("endmodule")
    (folder / "sweep.v").write_text("\n".join(lines) + "\n")
    (folder / "chains.txt").write_text("\n".join(chains) + "\n")
    (folder / "session.tcl").write_text(SESSION)
    return chains


def errors(folder, libs, chains):
    result = subprocess.run(["sta", "-no_splash", "-exit", "session.tcl"], cwd=folder, capture_output=True, text=True,
                            env={"LIBS": " ".join(libs), "PATH": "/usr/local/bin:/usr/bin:/bin"})
    found = {}
    name = None
    rise = None
    for line in result.stdout.splitlines():
        if line.startswith("CHAIN "):
            name = line.split()[1]
            rise = None
        elif re.match(r"\(\S+ \^\) r ", line):
            rise = float(line.split()[3].split(":")[1])
        elif re.match(r"\(\S+ v\) r ---:--- f ", line) and rise is not None:
            found[name] = float(line.split()[5].split(":")[1]) - 500.0 - rise
    if set(found) != set(chains):
        sys.exit(f"the timing session gave {len(found)} of {len(chains)} chains:\n{result.stderr[-2000:]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--best", type=int, default=12)
    arguments = parser.parse_args()
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        chains = write_netlist(folder)
        slow = errors(folder, arguments.slow_libs.split(), chains)
        fast = errors(folder, arguments.fast_libs.split(), chains)
    groups = {}
    for name, (nand, pin, driver, _, root) in chains.items():
        groups.setdefault((nand, driver, root), []).append((pin, slow[name], fast[name]))
    ranked = sorted(groups.items(), key=lambda item: max(max(abs(s), abs(f)) for _, s, f in item[1]))
    print("duty error at the combine output in ps, SS / FF, per clock pin; ideal port, no wires")
    for (nand, driver, root), values in ranked:
        if arguments.best and ranked.index(((nand, driver, root), values)) >= arguments.best:
            break
        worst = max(max(abs(s), abs(f)) for _, s, f in values)
        pins = "  ".join(f"{pin} {s:+.2f} / {f:+.2f}" for pin, s, f in values)
        print(f"{worst:5.2f}  {nand:22s} {driver:14s} {root:22s} {pins}")


if __name__ == "__main__":
    main()
