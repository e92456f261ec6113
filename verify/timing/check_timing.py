import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("SS", "FF")
LEVELS = ("quad", "top")
ERRORS_SHOWN = 20
SLACK_KINDS = ("all", "between_clocks", "crossing", "partition", "top")
INPUTS = (("quad database", "quad_odb"), ("top database", "top_odb"), ("quad netlist", "quad_netlist"),
          ("top netlist", "top_netlist"), ("top constraints", "sdc"), ("extraction rules", "extraction_rules"),
          ("shift window", "shift_window"))
WINDOW_PORTS = ("core_clk", "scan_clk")

# a warning of the parasitics reader means that a SPEF and the netlist disagree
SPEF_WARNING = re.compile(r"WARNING STA-\d+\].*\.spef")


class ReportError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="flat timing and clock trees of the routed top and its partitions")
    parser.add_argument("--backend", required=True, help="command line that runs a Tcl script in the router")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--quad-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--extraction-rules", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--macros", required=True, help="memory cells, whose clock pins are tree sinks")
    parser.add_argument("--modes", default="full reduced shift")
    parser.add_argument("--design-top", default="salalah_lrm")
    parser.add_argument("--partition", default="lrm_quad")
    parser.add_argument("--clock-muxes", default="u_core_mux u_reg_mux u_link_mux")
    parser.add_argument("--output-ports", default="out_valid out_data[*] out_slot[*]")
    parser.add_argument("--partition-clock-pins", default="core_clk lnk_full_clk lnk_red_clk scan_clk")
    parser.add_argument("--shift-window", required=True,
                        help="Tcl file that sets shift_core_window, the partition's window of core_clk after scan_clk")
    parser.add_argument("--signoff-report", default="", help="report.json of the top's own sign-off run")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# sessions

def run_session(backend, script, environment, log):
    started = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(backend) + [str(script)], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.monotonic() - started


def run_all(backend, jobs, sessions):
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = {name: pool.submit(run_session, backend, script, environment, log)
                   for name, (script, environment, log) in sessions.items()}
        return {name: future.result() for name, future in futures.items()}


def spef_problem(path, design):
    if not path.is_file() or path.stat().st_size == 0:
        return f"{path} was not written"
    header = ""
    with open(path) as text:
        for line in text:
            header += line
            if line.startswith("*D_NET"):
                break
    if f'*DESIGN "{design}"' not in header:
        return f"{path} is not the parasitics of {design}"
    if "*D_NET" not in header:
        return f"{path} holds no net"
    return None


def log_problems(log):
    with open(log, errors="replace") as text:
        warnings = [line.strip() for line in text if SPEF_WARNING.search(line)]
    if warnings:
        return [f"{log}: {len(warnings)} parasitics warnings, so the SPEF does not match the netlist, "
                f"such as: {warnings[0]}"]
    return []


# reports

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


# the shift window, from a file that holds comments and one dict of corners

WINDOW_SET = re.compile(r"set\s+shift_core_window\s+\[dict\s+create((?:\s+\w+\s+\{[^{}]*\})*)\s*\]")
WINDOW_ENTRY = re.compile(r"\s+(\w+)\s+\{([^{}]*)\}")


def read_window(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"shift window {path} cannot be read: {error}")
    statements = []
    for line in text.replace("\\\n", " ").splitlines():
        if line.strip() and not line.strip().startswith("#"):
            statements.append(line.strip())
    if len(statements) != 1:
        raise ReportError(f"shift window {path} holds {len(statements)} statements, not one set of shift_core_window")
    match = WINDOW_SET.fullmatch(statements[0])
    if not match:
        raise ReportError(f"shift window {path} cannot be parsed: {statements[0]}")
    window = {}
    for corner, values in WINDOW_ENTRY.findall(match.group(1)):
        words = values.split()
        if len(words) != 2 or not all(re.fullmatch(r"-?\d+(\.\d+)?", word) for word in words):
            raise ReportError(f"shift window {path}: corner {corner} holds '{values}', not two numbers")
        earliest, latest = (float(word) for word in words)
        if corner in window:
            raise ReportError(f"shift window {path} gives corner {corner} twice")
        if earliest > latest:
            raise ReportError(f"shift window {path}: corner {corner} ends at {latest} before it starts at {earliest}")
        window[corner] = (earliest, latest)
    missing = [corner for corner in CORNERS if corner not in window]
    if missing:
        raise ReportError(f"shift window {path} has no window for {' '.join(missing)}")
    return window


def parse_report(path, corner):
    report = {"corner": None, "parasitics": {}, "slack": {}, "paths": {}, "sinks": [], "window_pins": [],
              "errors": [], "end": False}
    if not path.is_file():
        raise ReportError(f"{path} was not written")
    for index, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path} line {index}"
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if report["end"]:
            raise ReportError(f"{where}: text after the end")
        if kind == "corner" and len(words) == 2:
            report["corner"] = words[1]
        elif kind == "parasitics" and len(words) == 3:
            report["parasitics"][words[1]] = words[2]
        elif kind == "missing" and len(words) == 3:
            report["errors"].append(f"{words[1]} {words[2]} cannot be read")
        elif kind == "unannotated" and len(words) == 3:
            report["errors"].append(f"no parasitics reach {words[2]} in {words[1]}, which drives loads")
        elif kind == "unclocked" and len(words) == 3:
            report["errors"].append(f"no clock reaches {words[2]} in {words[1]}")
        elif kind == "slack" and len(words) == 12 and words[4:11:2] == ["endpoints", "wns_ps", "tns_ps", "violations"]:
            wns = None if words[7] == "none" else number(words[7], where)
            report["slack"][tuple(words[1:4])] = {
                "endpoints": int(number(words[5], where)), "wns": wns,
                "tns": number(words[9], where), "violations": int(number(words[11], where))}
        elif kind == "path" and len(words) == 5 and words[4] == "none":
            report["paths"][tuple(words[1:4])] = None
        elif kind == "path" and len(words) == 14 and words[4:14:2] == ["slack_ps", "launch", "capture", "from", "to"]:
            report["paths"][tuple(words[1:4])] = {
                "slack": number(words[5], where), "launch": words[7], "capture": words[9],
                "from": words[11], "to": words[13]}
        elif kind == "sink" and len(words) == 7:
            mode, clock, group, scope, pin = words[1:6]
            report["sinks"].append((mode, clock, group, scope, pin, number(words[6], where)))
        elif kind == "window_pin" and len(words) == 5 and words[4] == "none":
            report["errors"].append(f"no cell input lies behind {words[2]}/{words[3]} in {words[1]}")
        elif kind == "window_pin" and len(words) == 6 and words[5] == "unclocked":
            report["errors"].append(f"scan_clk does not reach {words[4]} in {words[1]}")
        elif kind == "window_pin" and len(words) == 9 and words[5:9:2] == ["early_ps", "late_ps"]:
            report["window_pins"].append((words[1], words[2], words[3], words[4], number(words[6], where),
                                          number(words[8], where)))
        elif kind == "end" and len(words) == 1:
            report["end"] = True
        else:
            raise ReportError(f"{where} cannot be parsed: {line.rstrip()}")
    if report["corner"] != corner:
        raise ReportError(f"{path} is for corner {report['corner']}, not {corner}")
    if not report["end"]:
        report["errors"].append(f"{path} ends early, so its session stopped")
    return report


# clock groups

GROUP_KINDS = {"core_registers", "core_memories", "out_registers", "core_pin", "reg_registers", "reg_memories",
               "link_registers", "link_memories", "link_pin"}


def spread(values):
    return {"sinks": len(values), "least": min(values), "most": max(values),
            "mean": sum(values) / len(values), "skew": max(values) - min(values)}


def clock_groups(report, mode, partitions):
    by_group = {}
    for sink_mode, clock, group, scope, pin, latency in report["sinks"]:
        if sink_mode != mode:
            continue
        if group not in GROUP_KINDS:
            raise ReportError(f"sink {pin} in {mode} is in the unknown group {group}")
        by_group.setdefault((group, scope), []).append((clock, pin, latency))

    def take(group, scopes):
        found = []
        for scope in scopes:
            found += by_group.get((group, scope), [])
        return found

    groups = []
    problems = []

    def add(title, members, reference=None, one_clock=True):
        clocks = sorted({clock for clock, pin, latency in members})
        if not members:
            problems.append(f"{mode}: group '{title}' has no sinks")
            return
        if one_clock and len(clocks) > 1:
            problems.append(f"{mode}: group '{title}' has sinks of several clocks: {' '.join(clocks)}")
            return
        label = clocks[0] if len(clocks) == 1 else os.path.commonprefix(clocks) + "*"
        values = [latency - (reference or 0.0) for clock, pin, latency in members]
        groups.append({"title": title, "clock": label, **spread(values)})

    add("core tree, top registers", take("core_registers", ["top"]))
    add("core tree, out_* registers", take("out_registers", ["top"]))
    add("core tree, top memories", take("core_memories", ["top"]))
    add("core tree, partition core_clk pins", take("core_pin", partitions))
    for partition in partitions:
        add(f"core tree, {partition} sinks", take("core_registers", [partition]) + take("core_memories", [partition]))
    add("core tree, partition flops", take("core_registers", partitions))
    add("core tree, partition memories", take("core_memories", partitions))
    add("core tree, every sink", take("core_registers", ["top"] + partitions) +
        take("core_memories", ["top"] + partitions))
    add("link tree, partition clock pins", take("link_pin", partitions), one_clock=False)
    for partition in partitions:
        pins = take("link_pin", [partition])
        if len(pins) != 1:
            problems.append(f"{mode}: {len(pins)} link clock pins of {partition} carry a clock")
            continue
        add(f"link tree, {partition} from its pin", take("link_registers", [partition]) +
            take("link_memories", [partition]), reference=pins[0][2])
    add("reg tree, registers", take("reg_registers", ["top"]))
    return groups, problems


def window_figures(report, partitions):
    figures = {}
    problems = []
    for partition in partitions:
        arrivals = {}
        for port in WINDOW_PORTS:
            loads = [(early, late) for mode, scope, pin, load, early, late in report["window_pins"]
                     if mode == "shift" and scope == partition and pin == port]
            if not loads:
                problems.append(f"no arrival of scan_clk behind {partition}/{port} in shift")
                continue
            arrivals[port] = (min(early for early, late in loads), max(late for early, late in loads))
        if len(arrivals) < len(WINDOW_PORTS):
            continue
        (core_early, core_late), (scan_early, scan_late) = arrivals["core_clk"], arrivals["scan_clk"]
        figures[partition] = {
            "core_clk": [core_early, core_late], "scan_clk": [scan_early, scan_late],
            "early": core_early - scan_early, "late": core_late - scan_late,
            "earliest": core_early - scan_late, "latest": core_late - scan_early}
    return figures, problems


def group_of(groups, title):
    for group in groups:
        if group["title"] == title:
            return group
    return None


# targets of the plan, at SS for insertion and at both corners for skew

def targets(modes, partitions):
    functional = [mode for mode in modes if mode != "shift"]
    rules = [
        ("core_clk insertion at the top's sinks", functional, ("SS",),
         ["core tree, top registers", "core tree, top memories"], "most", 350),
        ("core_clk insertion at partition flops", functional, ("SS",), ["core tree, partition flops"], "most", 600),
        ("core_clk sinks from 280 ps", functional, ("SS",), ["core tree, every sink"], "least", 280),
        ("core_clk sinks to 380 ps", functional, ("SS",), ["core tree, every sink"], "most", 380),
        ("out_* registers insertion", functional, ("SS",), ["core tree, out_* registers"], "most", 350),
        ("core_clk skew across the hierarchy", functional, CORNERS, ["core tree, every sink"], "skew", 100),
    ]
    for partition in partitions:
        rules.append((f"core_clk skew inside {partition}", functional, CORNERS,
                      [f"core tree, {partition} sinks"], "skew", 80))
    for partition in partitions:
        title = f"link tree, {partition} from its pin"
        rules.append((f"link insertion from the pin, {partition}", modes, ("SS",), [title], "most", 420))
        rules.append((f"link skew, {partition}", modes, CORNERS, [title], "skew", 80))
    return rules


def judge_targets(figures, modes, partitions):
    results = []
    for name, rule_modes, corners, titles, statistic, limit in targets(modes, partitions):
        for corner in corners:
            for mode in rule_modes:
                groups = [group_of(figures[corner][mode]["groups"], title) for title in titles]
                if None in groups:
                    continue
                if statistic == "least":
                    value = min(group["least"] for group in groups)
                    met = value >= limit
                else:
                    value = max(group[statistic] for group in groups)
                    met = value <= limit
                bound = f"at least {limit}" if statistic == "least" else f"at most {limit}"
                results.append({"target": name, "corner": corner, "mode": mode, "value": round(value, 1),
                                "bound": bound, "met": met})
    return results


# the partition times its own shift paths with core_clk inside the window and scan_clk at zero, so the window
# must hold every pairing that flat timing makes of an early arrival at one pin and a late one at the other

def judge_window(windows, window, partitions):
    results = []
    for corner in CORNERS:
        earliest, latest = window[corner]
        for partition in partitions:
            offsets = windows[corner].get(partition)
            if offsets is None:
                continue
            results.append({"target": f"core_clk after scan_clk, earliest, {partition}", "corner": corner,
                            "mode": "shift", "value": round(offsets["earliest"], 1),
                            "bound": f"at least {earliest:g}", "met": offsets["earliest"] >= earliest})
            results.append({"target": f"core_clk after scan_clk, latest, {partition}", "corner": corner,
                            "mode": "shift", "value": round(offsets["latest"], 1),
                            "bound": f"at most {latest:g}", "met": offsets["latest"] <= latest})
    return results


def judge_slack(figures, modes):
    results = []
    for corner in CORNERS:
        for mode in modes:
            for check in ("setup", "hold"):
                slack = figures[corner][mode]["slack"].get((check, "all"))
                if slack is None or slack["wns"] is None:
                    continue
                results.append({"target": f"flat {check} slack", "corner": corner, "mode": mode,
                                "value": slack["wns"], "bound": "at least 0", "met": slack["wns"] >= 0})
    return results


# the top's own sign-off, for comparison only

def signoff_figures(path, databases):
    if not path:
        return None, "no sign-off report was named"
    path = Path(path)
    if not path.is_file():
        return None, f"{path} does not exist, so the comparison is left out"
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error}), so the comparison is left out"
    note = f"sign-off figures from {path}"
    if any(Path(database).is_file() and path.stat().st_mtime < Path(database).stat().st_mtime
           for database in databases):
        note += ", written before a database that was timed here"
    return figures, note


def signoff_slack(figures, check, mode, corner):
    if figures is None:
        return None
    value = figures.get(f"{check}_slack_{mode}_{corner}_ns")
    return None if value is None else value * 1000.0


# output

def text_value(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def describe(path, copy=None):
    if not os.access(copy or path, os.R_OK):
        return f"{path}, missing"
    digest = hashlib.sha256()
    with open(copy or path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            digest.update(block)
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.stat(copy or path).st_mtime))
    return f"{path}, written {written} UTC, sha256 {digest.hexdigest()[:12]}"


def write_reports(out, inputs, sessions, notes, figures, modes, window, signoff, signoff_note, results, errors):
    head = ["Inputs"] + [f"  {line}" for line in inputs] + [""]
    head.append("Sessions run")
    head += [f"  {name}: exit {code}, {seconds:.0f} s" for name, (code, seconds) in sessions.items()]
    if not sessions:
        head.append("  none")
    head += [f"  {note}" for note in notes] + [""]

    slack_table = ["Slack in ps, flat against the top's own sign-off", f"  {signoff_note}",
                   "  mode     corner check       wns        tns  violations  between clocks: wns  violations"
                   "  sign-off wns"]
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slack = figures.get(corner, {}).get(mode, {}).get("slack", {})
                flat = slack.get((check, "all"))
                if flat is None:
                    continue
                between = slack.get((check, "between_clocks")) or {"wns": None, "violations": 0}
                slack_table.append(
                    f"  {mode:8} {corner:6} {check:6} {text_value(flat['wns']):>8} {flat['tns']:10.1f} "
                    f"{flat['violations']:11d} {text_value(between['wns']):>19} {between['violations']:11d} "
                    f"{text_value(signoff_slack(signoff, check, mode, corner)):>13}")
    slack_table.append("")

    scope_table = ["Slack in ps by scope: worst slack and violating endpoints",
                   "  mode     corner check     crossing      partition            top"]
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slack = figures.get(corner, {}).get(mode, {}).get("slack", {})
                if (check, "all") not in slack:
                    continue
                cells = []
                for scope in ("crossing", "partition", "top"):
                    scope_slack = slack.get((check, scope)) or {"wns": None, "violations": 0}
                    cells.append(f"{text_value(scope_slack['wns']):>8} {scope_slack['violations']:5d}")
                scope_table.append(f"  {mode:8} {corner:6} {check:6} " + " ".join(cells))
    scope_table.append("")

    path_table = ["Worst path of each scope"]
    for mode in modes:
        for corner in CORNERS:
            for (check, scope), path in figures.get(corner, {}).get(mode, {}).get("paths", {}).items():
                if path is None:
                    path_table.append(f"  {mode} {corner} {check} {scope}: no path")
                    continue
                path_table.append(f"  {mode} {corner} {check} {scope}: {path['slack']:.1f} ps, {path['launch']} to "
                                  f"{path['capture']}, {path['from']} to {path['to']}")
    path_table.append("")

    clock_table = ["Clock latency in ps, midway between early and late",
                   "  mode     corner clock           sinks   least    most    mean    skew  group"]
    for mode in modes:
        for corner in CORNERS:
            for group in figures.get(corner, {}).get(mode, {}).get("groups", []):
                clock_table.append(
                    f"  {mode:8} {corner:6} {group['clock']:14} {group['sinks']:6d} {group['least']:7.1f} "
                    f"{group['most']:7.1f} {group['mean']:7.1f} {group['skew']:7.1f}  {group['title']}")
    clock_table.append("")

    window_table = []
    if "shift" in modes:
        window_table = ["Shift window in ps: scan_clk at the first cells behind each copy's clock pins",
                        "  corner copy      core_clk: early    late  scan_clk: early    late  difference: early    late"
                        "  earliest  latest  window"]
        for corner in CORNERS:
            for partition, offsets in figures.get(corner, {}).get("shift", {}).get("window", {}).items():
                bounds = f"{window[corner][0]:g} to {window[corner][1]:g}" if window else "-"
                window_table.append(
                    f"  {corner:6} {partition:8} {offsets['core_clk'][0]:16.1f} {offsets['core_clk'][1]:7.1f} "
                    f"{offsets['scan_clk'][0]:16.1f} {offsets['scan_clk'][1]:7.1f} {offsets['early']:18.1f} "
                    f"{offsets['late']:7.1f} {offsets['earliest']:9.1f} {offsets['latest']:7.1f}  {bounds}")
        window_table.append("")

    missed = [result for result in results if not result["met"]]
    target_lines = {}
    for state in ("all", "missed"):
        shown = results if state == "all" else missed
        target_lines[state] = [f"Targets: {len(results) - len(missed)} met, {len(missed)} missed"] + [
            f"  {'met' if result['met'] else 'MISSED':6} {result['target']}, {result['mode']} {result['corner']}: "
            f"{result['value']} ps ({result['bound']})" for result in shown] + [""]

    verdict = "FAIL" if errors or missed else "PASS"
    result = [f"Result: {verdict}" + (f", {len(missed)} targets missed" if missed else "")]
    failed = [f"Failed: measurements could not be made ({len(errors)} faults)"] if errors else []
    shown = [f"  {error}" for error in errors[:ERRORS_SHOWN]]
    if len(errors) > ERRORS_SHOWN:
        shown.append(f"  and {len(errors) - ERRORS_SHOWN} more, listed in report.txt")

    title = ["Flat timing and clock trees of the routed top with its partition copies", ""]
    (out / "report.txt").write_text("\n".join(title + head + slack_table + scope_table + path_table + clock_table +
                                              window_table + target_lines["all"] + failed +
                                              [f"  {error}" for error in errors] + result) + "\n")
    (out / "summary.txt").write_text("\n".join(title + head + slack_table + scope_table + window_table +
                                               target_lines["missed"] + failed + shown + result) + "\n")
    return verdict


def extract(options, copied, out):
    spefs = {(level, corner): out / f"{level}_{corner}.spef" for level in LEVELS for corner in CORNERS}
    sessions = {}
    for (level, corner), spef in spefs.items():
        spef.unlink(missing_ok=True)
        sessions[f"extract {level} {corner}"] = (HERE / "extract.tcl", {
            "ODB": str(copied[f"{level}_odb"]), "CORNER": corner, "SPEF": str(spef),
            "EXTRACTION_RULES": options.extraction_rules, "PLATFORM_DIR": options.platform_dir},
            out / f"extract_{level}_{corner}.log")
    ran = run_all(options.backend, options.jobs, sessions)
    errors = []
    for (level, corner), spef in spefs.items():
        code = ran[f"extract {level} {corner}"][0]
        if code:
            errors.append(f"extraction of {level} at {corner} exited {code}, see {out}/extract_{level}_{corner}.log")
        problem = spef_problem(spef, options.design_top if level == "top" else options.partition)
        if problem:
            errors.append(problem)
    return spefs, ran, errors


def time_flat(options, copied, spefs, libraries, modes, out):
    sessions = {}
    for corner in CORNERS:
        for name in (f"flat_{corner}.txt", f"paths_{corner}.txt"):
            (out / name).unlink(missing_ok=True)
        sessions[f"flat {corner}"] = (HERE / "flat.tcl", {
            "CORNER": corner, "LIB_FILES": " ".join(libraries[corner]),
            "QUAD_NETLIST": str(copied["quad_netlist"]), "TOP_NETLIST": str(copied["top_netlist"]),
            "TOP_SPEF": str(spefs[("top", corner)]), "QUAD_SPEF": str(spefs[("quad", corner)]),
            "SDC_FILE": options.sdc, "DESIGN_TOP": options.design_top, "PARTITION": options.partition,
            "MODES": " ".join(modes), "SETUP": "1" if corner == "SS" else "0",
            "MACROS": options.macros, "CLOCK_MUXES": options.clock_muxes,
            "OUTPUT_PORTS": options.output_ports, "PARTITION_CLOCK_PINS": options.partition_clock_pins,
            "REPORT": str(out / f"flat_{corner}.txt"), "PATHS": str(out / f"paths_{corner}.txt")},
            out / f"flat_{corner}.log")
    return run_all(options.backend, options.jobs, sessions)


def read_corner(out, corner, code, modes):
    errors = log_problems(out / f"flat_{corner}.log")
    if code:
        errors.append(f"flat timing at {corner} exited {code}, see {out}/flat_{corner}.log")
    try:
        report = parse_report(out / f"flat_{corner}.txt", corner)
    except ReportError as error:
        return None, [], errors + [str(error)]
    errors += report["errors"]
    if not report["end"]:
        return None, [], errors
    partitions = sorted(scope for scope in report["parasitics"] if scope != "top")
    if "top" not in report["parasitics"] or not partitions:
        errors.append(f"flat timing at {corner} read no parasitics for the top or for a partition")
    checks = ("setup", "hold") if corner == "SS" else ("hold",)
    figures = {}
    for mode in modes:
        slack = {key[1:]: value for key, value in report["slack"].items() if key[0] == mode}
        paths = {key[1:]: value for key, value in report["paths"].items() if key[0] == mode}
        for check in checks:
            for kind in SLACK_KINDS:
                if (check, kind) not in slack:
                    errors.append(f"flat timing at {corner} gave no {check} slack ({kind}) in {mode}")
            for scope in ("crossing", "partition", "top"):
                if (check, scope) not in paths:
                    errors.append(f"flat timing at {corner} gave no {check} path ({scope}) in {mode}")
        try:
            groups, problems = clock_groups(report, mode, partitions)
        except ReportError as error:
            groups, problems = [], [str(error)]
        errors += [f"{corner} {problem}" for problem in problems]
        figures[mode] = {"slack": slack, "paths": paths, "groups": groups}
        if mode == "shift":
            offsets, problems = window_figures(report, partitions)
            errors += [f"flat timing at {corner}: {problem}" for problem in problems]
            figures[mode]["window"] = offsets
    return figures, partitions, errors


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = options.modes.split()
    paths = {key: getattr(options, key) for name, key in INPUTS}
    libraries = {"SS": options.slow_libs.split() + options.macro_libs.split(),
                 "FF": options.fast_libs.split() + options.macro_libs.split()}
    errors = [f"{name} {paths[key]} cannot be read" for name, key in INPUTS if not os.access(paths[key], os.R_OK)]
    errors += [f"library {path} cannot be read" for path in sorted(set(sum(libraries.values(), [])))
               if not os.access(path, os.R_OK)]
    window = None
    if not errors:
        try:
            window = read_window(options.shift_window)
        except ReportError as error:
            errors.append(str(error))
    copied = {}
    sessions = {}
    notes = []
    figures = {}
    results = []

    if errors:
        notes.append("nothing was run, because an input is missing or cannot be read")
    else:
        # the flows may rewrite their layouts while this runs, so every session reads the same copies
        copies = out / "inputs"
        copies.mkdir(exist_ok=True)
        copied = {"quad_odb": copies / "quad.odb", "top_odb": copies / "top.odb",
                  "quad_netlist": copies / "quad.v", "top_netlist": copies / "top.v"}
        for key, copy in copied.items():
            shutil.copy2(paths[key], copy)

        spefs, ran, errors = extract(options, copied, out)
        sessions.update(ran)
        if errors:
            notes.append("flat timing was not run, because the extraction failed")
        else:
            ran = time_flat(options, copied, spefs, libraries, modes, out)
            sessions.update(ran)
            for corner in CORNERS:
                corner_figures, partitions, corner_errors = read_corner(out, corner, ran[f"flat {corner}"][0], modes)
                errors += corner_errors
                if corner_figures is not None:
                    figures[corner] = corner_figures
            if len(figures) == len(CORNERS):
                results = judge_slack(figures, modes) + judge_targets(figures, modes, partitions)
                if "shift" in modes:
                    results += judge_window({corner: figures[corner]["shift"]["window"] for corner in CORNERS},
                                            window, partitions)

    inputs = [f"{name}: {describe(paths[key], copied.get(key))}" for name, key in INPUTS]
    if copied:
        shutil.rmtree(out / "inputs")
    signoff, signoff_note = signoff_figures(options.signoff_report, [options.quad_odb, options.top_odb])
    verdict = write_reports(out, inputs, sessions, notes, figures, modes, window, signoff, signoff_note,
                            results, errors)
    (out / "figures.json").write_text(json.dumps({
        "verdict": verdict, "errors": errors, "targets": results, "shift_window": window,
        "figures": {corner: {mode: {"slack": {" ".join(key): value for key, value in data["slack"].items()},
                                    "paths": {" ".join(key): value for key, value in data["paths"].items()},
                                    "groups": data["groups"], "window": data.get("window")}
                             for mode, data in by_mode.items()} for corner, by_mode in figures.items()}},
        indent=1) + "\n")
    print((out / "summary.txt").read_text(), end="")
    if errors:
        return 2
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
