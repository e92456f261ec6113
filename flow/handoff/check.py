import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from manifest import COLUMNS, sha256
from phy_view import port_widths

CHECKS = ("manifest", "constraints", "abstract", "models", "phy")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
              "set_disable_timing", "set_case_analysis")
COMMAND = re.compile(r"(create_|set_|group_path)\w*")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, check, item, passed, detail):
        self.rows.append((check, item, "pass" if passed else "FAIL", detail))

    def text(self):
        head = ("check", "item", "result", "detail")
        widths = [max(len(row[column]) for row in self.rows + [head]) for column in range(3)]
        rule = "  ".join("=" * width for width in widths) + "  " + "=" * 40
        lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)) + "  " + head[3], rule]
        for row in self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[3])
        lines.append(rule)
        return "\n".join(lines)


class CheckError(Exception):
    pass


def run_tool(args, script, name, environment):
    log = Path(args.work) / f"{name}.log"
    log.unlink(missing_ok=True)
    result = subprocess.run(shlex.split(args.layout_command) + ["-log", str(log), str(HERE / script)],
                            env=dict(os.environ, **environment), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    (Path(args.work) / f"{name}.out").write_text(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "Error" in line or "ERROR" in line] or ["no message"]
        raise CheckError(f"the tool ended with {result.returncode}: {errors[-1].strip()}")
    if not log.exists():
        raise CheckError(f"the tool left no log {log}")
    found = subprocess.run(args.unmatched_command.format(log=shlex.quote(str(log))), shell=True,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if found.returncode == 0:
        lines = found.stdout.splitlines()
        raise CheckError(f"{len(lines)} names match nothing, such as: {lines[0].strip()}")
    if found.returncode != 1:
        raise CheckError(f"the log could not be read for unmatched names: {found.stdout.strip()}")


def report_lines(path, key):
    if not Path(path).exists():
        raise CheckError(f"no report {path}")
    return [line.split() for line in Path(path).read_text().splitlines() if line.split()[:1] == [key]]


def report_line(path, key):
    lines = report_lines(path, key)
    if not lines:
        raise CheckError(f"{path} has no {key} line")
    return lines[0]


def check_manifest(args, table):
    views = Path(args.views)
    path = views / "manifest.csv"
    if not path.exists():
        table.add("manifest", "manifest.csv", False, "missing")
        return
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != COLUMNS:
        table.add("manifest", "manifest.csv", False, f"columns are not {', '.join(COLUMNS)}")
        return
    listed = {}
    problems = []
    for row in rows[1:]:
        if len(row) != len(COLUMNS) or not all(row):
            problems.append(f"row {row[:1]} has an empty or missing field")
            continue
        listed[row[0]] = row[-1]
    present = {str(file.relative_to(views)) for file in views.rglob("*") if file.is_file()
               and file.parent != views}
    problems += [f"{name} is not listed" for name in sorted(present - set(listed))]
    problems += [f"{name} is listed but missing" for name in sorted(set(listed) - present)]
    problems += [f"{name} has another sha256" for name in sorted(present & set(listed))
                 if sha256(views / name) != listed[name]]
    table.add("manifest", "files and sha256", not problems,
              "; ".join(problems[:3]) if problems else f"{len(listed)} files")


def sdc_text_problems(path):
    """A hand-off constraint file stands alone: commands only, no variable, and a reason above every exception."""
    problems = []
    commented = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            commented = False
            continue
        if stripped.startswith("#"):
            commented = True
            continue
        word = stripped.split()[0]
        bare = stripped
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "", bare)
        if "$" in bare or "env(" in bare:
            problems.append(f"line {number} takes a variable")
        if not COMMAND.fullmatch(word):
            problems.append(f"line {number} runs {word}, which is no timing command")
        if word in EXCEPTIONS and not commented:
            problems.append(f"line {number}: {word} has no reason above it")
    return problems


def corner_libraries(args, level, corner):
    """The kit's cells of the corner, the level's macros, and at the top the partition's merged view."""
    kit = dict(entry.split("=", 1) for entry in args.kit_libs).get(corner)
    if kit is None:
        raise CheckError(f"no kit libraries for {corner}")
    if level == args.levels[0]:
        return f"{kit} {args.quad_macro_libs}"
    partition = Path(args.views) / args.levels[0] / f"{args.levels[0]}_{corner}.lib"
    return f"{kit} {args.top_macro_libs} {partition}"


def phy_patterns(args):
    return " ".join(port.format(q="*") for port, _ in phy_pairs(args) if not port.startswith("lnk_"))


def mode_files(args, folder, level, mode):
    """The level's constraint file of the mode at each corner: one file for every corner, or one a corner."""
    corners = args.corners.split()
    single = folder / f"{level}_{mode}.sdc"
    split = {corner: folder / f"{level}_{mode}_{corner}.sdc" for corner in corners}
    present = [path.name for path in split.values() if path.exists()]
    by_corner = args.window and level == args.levels[0] and mode == args.window_mode
    if single.exists() and present:
        raise CheckError(f"both {single.name} and {present[0]}")
    if single.exists() and by_corner:
        raise CheckError(f"{single.name} serves every corner, but the window of {mode} differs by corner")
    if single.exists():
        return {corner: single for corner in corners}
    if not present and not by_corner:
        raise CheckError(f"no {single.name}")
    absent = [path.name for path in split.values() if not path.exists()]
    if absent:
        raise CheckError(f"no {', '.join(absent)}")
    return split


def read_window(path):
    """Earliest and latest arrival of the late clock after the early one, in ps, by corner."""
    if not Path(path).exists():
        raise CheckError(f"no window file {path}")
    match = re.search(r"\[dict create ((?:\s*\w+\s+\{\s*-?[\d.]+\s+-?[\d.]+\s*\})+)\s*\]", Path(path).read_text())
    if not match:
        raise CheckError(f"{path} gives no window by corner")
    found = re.findall(r"(\w+)\s+\{\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\}", match.group(1))
    return {corner: (float(earliest), float(latest)) for corner, earliest, latest in found}


def window_problems(path, window, clocks):
    """The window's middle as the late clock's source latency, and its half width added to the uncertainty
    between the two clocks both ways, at setup and hold."""
    earliest, latest = window
    middle, spread = (earliest + latest) / 2, (latest - earliest) / 2
    early, late = clocks
    text = Path(path).read_text()
    problems = []
    number = r"(-?[\d.]+)"
    latencies = re.findall(rf"^set_clock_latency -source {number} \[get_clocks {late}\]$", text, re.M)
    if len(latencies) != 1 or abs(float(latencies[0]) - middle) > 0.01:
        problems.append(f"source latency of {late} is {' and '.join(latencies) or 'missing'}, not {middle:g}")
    for side in ("setup", "hold"):
        base = re.findall(rf"^set_clock_uncertainty -{side} {number} \[all_clocks\]$", text, re.M)
        if len(base) != 1:
            problems.append(f"no single {side} uncertainty of all clocks")
            continue
        for source, target in ((early, late), (late, early)):
            between = re.findall(rf"^set_clock_uncertainty -{side} {number} -from \[get_clocks {source}\] "
                                 rf"-to \[get_clocks {target}\]$", text, re.M)
            if len(between) != 1:
                problems.append(f"no {side} uncertainty from {source} to {target}")
            elif abs(float(between[0]) - float(base[0]) - spread) > 0.01:
                problems.append(f"{side} uncertainty from {source} to {target} is {between[0]}, "
                                f"not {float(base[0]) + spread:g}")
    return problems


def check_window(args, table, item, path, corner):
    early, late = args.window_clocks
    try:
        window = read_window(args.window)
        if corner not in window:
            raise CheckError(f"{args.window} has no window at {corner}")
    except CheckError as error:
        table.add("constraints", item, False, str(error))
        return
    problems = window_problems(path, window[corner], args.window_clocks)
    earliest, latest = window[corner]
    table.add("constraints", item, not problems, "; ".join(problems[:3]) if problems else
              f"{late} {(earliest + latest) / 2:g} ps after {early}, "
              f"{(latest - earliest) / 2:g} ps more uncertainty between them")


def check_constraints(args, table):
    for level in [level for level in args.levels if not args.level or level == args.level]:
        folder = Path(args.views) / level
        missing = False
        files = {}
        for mode in args.modes.split():
            try:
                files[mode] = mode_files(args, folder, level, mode)
            except CheckError as error:
                table.add("constraints", f"{level} {mode}", False, str(error))
                missing = True
                continue
            if len(set(files[mode].values())) == 1:
                items = [(f"{level} {mode}", files[mode][args.corners.split()[0]], None)]
            else:
                items = [(f"{level} {mode} {corner}", path, corner) for corner, path in files[mode].items()]
            for name, path, corner in items:
                problems = sdc_text_problems(path)
                table.add("constraints", f"{name}, text", not problems,
                          "; ".join(problems[:3]) if problems else "stands alone, every exception with its reason")
                if corner and args.window and level == args.levels[0] and mode == args.window_mode:
                    check_window(args, table, f"{name}, window", path, corner)
        spefs = sorted(folder.glob(f"{level}_rc*.spef"))
        netlist = folder / f"{level}.v"
        if missing or not spefs or not netlist.exists():
            table.add("constraints", f"{level} on the netlist", False, "netlist, SPEF or constraints missing")
            continue

        # every corner on the netlist with each extraction's parasitics
        for spef in spefs:
            for corner in args.corners.split():
                item = f"{level} on the netlist, {spef.stem.rsplit('_', 1)[1]}, {corner}"
                name = f"constraints_{level}_{spef.stem.rsplit('_', 1)[1]}_{corner}"
                report = Path(args.work) / f"{name}.txt"
                try:
                    run_tool(args, "check_constraints.tcl", name, {
                        "LIB_FILES": corner_libraries(args, level, corner), "NETLIST": str(netlist),
                        "DESIGN_TOP": level, "SPEF": str(spef), "MODES": args.modes,
                        "SDC_FILES": " ".join(str(files[mode][corner]) for mode in args.modes.split()),
                        "PHY_PORTS": phy_patterns(args) if level == args.levels[1] else "", "REPORT": str(report)})
                    modes = report_lines(report, "sdc")
                    if [words[1] for words in modes] != args.modes.split():
                        raise CheckError(f"{report} times {len(modes)} of the modes")
                    spef_line = report_line(report, "spef")
                    phy = report_lines(report, "phy")
                except CheckError as error:
                    table.add("constraints", item, False, str(error))
                    continue
                slacks = ", ".join(f"{words[1]} {float(words[3]):.1f}/{float(words[5]):.1f}" for words in modes)
                table.add("constraints", item, True,
                          f"every name found, drivers with loads unannotated {spef_line[3]}; "
                          f"setup/hold ps {slacks}")
                for words in phy:
                    if words[3] != "none" and words[5] != "none":
                        args.own_phy[(corner, words[1])] = (float(words[3]), float(words[5]))


def check_abstract(args, table):
    top = args.levels[1]
    report = Path(args.work) / "abstract.txt"
    try:
        run_tool(args, "check_abstract.tcl", "abstract", {
            "TECH_LEF": args.tech_lef, "ABSTRACT": str(Path(args.views) / top / f"{top}.lef"), "FACTS": args.facts,
            "DESIGN_TOP": top, "RESERVED_LAYER": args.reserved_layer, "REPORT": str(report)})
        pins = report_line(report, "pins")
        obstructions = report_lines(report, "obstructions")
        stripes = report_line(report, "stripes")
    except CheckError as error:
        problems = [line[8:] for line in report.read_text().splitlines() if line.startswith("problem ")] \
            if report.exists() else []
        table.add("abstract", f"{top}.lef", False, "; ".join(problems[:3]) or str(error))
        return
    table.add("abstract", f"{top}.lef", True,
              f"{pins[2]} signal and {pins[4]} supply pins, {len(obstructions)} layers obstructed, "
              f"{stripes[1]} stripes of {args.reserved_layer} free ({stripes[2]} um2)")


def phy_pairs(args):
    return [pair.split("=") for pair in args.phy_ports.split()]


def write_wrapper(args, folder):
    """A netlist with the PHY quads driving the top's model, and its clocks in each mode that runs the PHY clocks."""
    top = args.levels[1]
    widths = port_widths(str(Path(args.views) / top / f"{top}.v"), top)
    links = {}
    for quad in range(args.quads):
        for port, pin in phy_pairs(args):
            links[port.format(q=quad)] = (quad, pin)
    missing = [port for port in links if port not in widths]
    if missing:
        raise CheckError(f"the top has no port {', '.join(missing[:3])}")
    outer = [port for port in widths if port not in links]

    def declare(kind, port):
        width = widths[port][1]
        return f"  {kind} {'[' + str(width - 1) + ':0] ' if width else ''}{port};"

    lines = [f"module handoff_wrapper ({', '.join(outer)});"]
    lines += [declare(widths[port][0], port) for port in outer]
    lines += [declare("wire", port) for port in links]
    for quad in range(args.quads):
        connections = ", ".join(f".{pin}({port})" for port, (owner, pin) in links.items() if owner == quad)
        lines.append(f"  {args.phy} u_phy{quad} ({connections});")
    lines.append(f"  {top} u_top ({', '.join(f'.{port}({port})' for port in widths)});")
    lines.append("endmodule")
    netlist = folder / "handoff_wrapper.v"
    netlist.write_text("\n".join(lines) + "\n")

    # the clocks of the top's constraints that enter at PHY clock ports, moved to the PHY pins
    sdcs = {}
    for mode in args.modes.split():
        text = (Path(args.views) / top / f"{top}_{mode}.sdc").read_text()
        commands = []
        for match in re.finditer(r"^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$", text, re.M):
            name, period, port = match.groups()
            if port in links:
                quad, pin = links[port]
                commands.append(f"create_clock -name {name} -period {period} [get_pins u_phy{quad}/{pin}]")
                commands += [line for line in text.splitlines()
                             if re.fullmatch(rf"set_clock_uncertainty -setup \S+ \[get_clocks {re.escape(name)}\]", line)]
        if commands:
            commands += [line for line in text.splitlines()
                         if re.fullmatch(r"set_clock_uncertainty -hold \S+ \[all_clocks\]", line)
                         or line == "set_propagated_clock [all_clocks]"]
            sdcs[mode] = folder / f"{mode}.sdc"
            sdcs[mode].write_text("\n".join(commands) + "\n")
    if not sdcs:
        raise CheckError("no mode runs a clock from the PHY quads")
    return netlist, sdcs


def check_models(args, table):
    top = args.levels[1]
    folder = Path(args.work) / "wrapper"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlist, sdcs = write_wrapper(args, folder)
    except (CheckError, OSError) as error:
        table.add("models", f"{top} with the PHY quads", False, str(error))
        return
    phy_lib = Path(args.views) / args.phy / f"{args.phy}.lib"
    for corner in args.corners.split():
        for mode in args.modes.split() + ["all"]:
            stem = f"{top}_{corner}" if mode == "all" else f"{top}_{mode}_{corner}"
            model = Path(args.views) / top / f"{stem}.lib"
            if not model.exists():
                table.add("models", stem, False, "missing")
                continue

            # each mode that runs the PHY clocks in a session of its own, since a pin's slack is its worst
            # over every scene of the session
            wrapped = sorted(sdcs) if mode == "all" else [mode] if mode in sdcs else [None]
            details = []
            problems = []
            for wrapper_mode in wrapped:
                name = f"model_{stem}" + (f"_{wrapper_mode}" if mode == "all" else "")
                report = Path(args.work) / f"{name}.txt"
                try:
                    run_tool(args, "check_model.tcl", name, {
                        "MODEL": str(model), "DESIGN_TOP": top, "PORTS": args.facts, "PHY_LIB": str(phy_lib),
                        "WRAPPER": str(netlist) if wrapper_mode else "",
                        "WRAPPER_SDC": str(sdcs[wrapper_mode]) if wrapper_mode else "", "REPORT": str(report)})
                    pins = report_line(report, "pins")
                    timed = report_lines(report, "phy")
                except CheckError as error:
                    problems = [line[8:] for line in report.read_text().splitlines() if line.startswith("problem ")] \
                        if report.exists() else []
                    details = None
                    table.add("models", stem, False, "; ".join(problems[:3]) or str(error))
                    break
                if not details:
                    details.append(f"{pins[1]} pins, as the layout's ports")
                for words in timed:
                    setup, hold = float(words[5]), float(words[7])
                    detail = f"{words[1]}: {words[3]} PHY inputs, setup {setup:.1f} ps, hold {hold:.1f} ps"
                    own = args.own_phy.get((corner, words[1]))
                    if own:
                        detail += f" (the top's own {own[0]:.1f}, {own[1]:.1f})"
                        if abs(setup - own[0]) > args.tolerance or abs(hold - own[1]) > args.tolerance:
                            problems.append(detail)
                    details.append(detail)
            if details is not None and problems:
                table.add("models", stem, False, f"the model's PHY slack differs by more than {args.tolerance:g} ps "
                          f"from the top's own: {'; '.join(problems)}")
            elif details is not None:
                table.add("models", stem, True, "; ".join(details))


def check_phy(args, table):
    folder = Path(args.views) / args.phy
    pins = [pin for _, pin in phy_pairs(args)]
    try:
        text = (folder / f"{args.phy}.v").read_text()
        library = (folder / f"{args.phy}.lib").read_text()
    except OSError as error:
        table.add("phy", args.phy, False, str(error))
        return
    header = re.search(rf"module {re.escape(args.phy)}\s*\((.*?)\);", text, re.S)
    ports = re.findall(r"(\w+)\s*(?:,|$)", header.group(1).strip()) if header else []
    problems = []
    if ports != pins:
        problems.append(f"Verilog ports {', '.join(ports)} are not in the order {', '.join(pins)}")
    if re.search(r"\b(assign|always|reg)\b", text):
        problems.append("the Verilog module holds logic")
    liberty_pins = re.findall(r"^\s*(?:pin|bus)\s*\((\w+)\)", library, re.M)
    if sorted(liberty_pins) != sorted(pins):
        problems.append(f"Liberty pins {', '.join(liberty_pins)} differ from the view's")
    table.add("phy", args.phy, not problems, "; ".join(problems) if problems else f"ports in order: {', '.join(ports)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs=2, required=True, help="partition and top")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--layout-command", required=True)
    parser.add_argument("--unmatched-command", required=True, help="command that finds unmatched names in {log}")
    parser.add_argument("--kit-libs", action="append", default=[], help="CORNER=files of the kit's cells")
    parser.add_argument("--quad-macro-libs", default="")
    parser.add_argument("--top-macro-libs", default="")
    parser.add_argument("--tolerance", type=float, default=25.0,
                        help="ps between the PHY slack through the top's models and the top's own")
    parser.add_argument("--tech-lef", default="")
    parser.add_argument("--facts", default="", help="the top layout's ports and reserved stripes")
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--phy", default="phy_quad")
    parser.add_argument("--phy-ports", default="")
    parser.add_argument("--quads", type=int, default=4)
    parser.add_argument("--window", default="", help="the partition's shift window by corner")
    parser.add_argument("--window-mode", default="")
    parser.add_argument("--window-clocks", nargs=2, default=[], help="early and late clock")
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--level", default="", help="check the constraints of this level alone")
    args = parser.parse_args()

    selected = args.only.split(",")
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        sys.exit(f"unknown checks: {', '.join(unknown)}")
    if args.window and not (args.window_mode and args.window_clocks):
        sys.exit("a window needs its mode and clocks")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    args.own_phy = {}
    table = Table()
    for name in CHECKS:
        if name in selected:
            globals()[f"check_{name}"](args, table)
    if not table.rows:
        sys.exit("no check ran")

    failed = sum(row[2] == "FAIL" for row in table.rows)
    summary = f"hand-off check: {len(table.rows) - failed} passed, {failed} failed"
    text = f"views {args.views}\n\n{table.text()}\n\n{summary}\n"
    (Path(args.work) / "handoff_check.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
