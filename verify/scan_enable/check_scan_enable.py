import argparse
import gzip
import hashlib
import json
import math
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
EXTRACT = HERE.parent / "timing" / "extract.tcl"
LEVELS = ("quad", "top")
MODES = ("full", "reduced")
ERRORS_SHOWN = 20
INPUTS = (("quad database", "quad_odb"), ("top database", "top_odb"), ("quad netlist", "quad_netlist"),
          ("top netlist", "top_netlist"), ("top constraints", "sdc"), ("extraction rules", "extraction_rules"))
END_FIELDS = ["arrival_ps", "clock_ps", "edge_ps", "latency_ps", "margin_ps", "crpr_ps", "required_ps", "slack_ps"]
SPEF_WARNING = re.compile(r"WARNING STA-\d+\].*\.spef")
INSTANCE = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
CLOCKED_ON = re.compile(r'^\s*clocked_on\s*:\s*"?([^";]+?)"?\s*;')


class ReportError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="timing of scan_en and the domain scan enables on the final layouts")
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
    parser.add_argument("--design-top", default="salalah_lrm")
    parser.add_argument("--partition", default="lrm_quad")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--scan-en-margin", type=float, default=2000.0,
                        help="ps between a change of scan_en and either scan_clk edge at the pins")
    parser.add_argument("--capture-periods", type=float, default=2.0,
                        help="functional periods from the fall of the scan state to the first capture pulse")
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
    if not log.is_file():
        return [f"{log} was not written"]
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


def fields(words, names, where):
    if words[0::2] != names or len(words) != 2 * len(names):
        raise ReportError(f"{where}: expected the fields {' '.join(names)}")
    return {name: number(value, where) for name, value in zip(words[0::2], words[1::2])}


def parse_report(path, corner):
    report = {"corner": None, "parasitics": {}, "budget": None, "scan_cells": [], "muxes": {}, "sync": {},
              "enable": {}, "through": {}, "request": {}, "request_path": {}, "flops": {}, "errors": [],
              "end": False}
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
        try:
            if kind == "corner" and len(words) == 2:
                report["corner"] = words[1]
            elif kind == "parasitics" and len(words) == 3:
                report["parasitics"][words[1]] = words[2]
            elif kind == "missing" and len(words) == 3:
                report["errors"].append(f"{words[1]} {words[2]} cannot be read")
            elif kind == "unannotated" and len(words) == 3:
                report["errors"].append(f"no parasitics reach {words[2]}, which drives loads")
            elif kind == "budget" and len(words) == 12 and words[1] == "scan_en":
                report["budget"] = fields(words[2:], ["period_ps", "fall_ps", "margin_ps", "max_ps", "min_ps"], where)
            elif kind == "scan_cell" and len(words) == 2:
                report["scan_cells"].append(words[1])
            elif kind == "mux" and len(words) == 4 and words[2] == "state":
                report["muxes"][words[1]] = words[3]
            elif kind == "sync" and len(words) == 4 and words[3] == "none":
                report["sync"][(words[1], words[2])] = None
            elif kind == "sync" and len(words) == 19 and words[2] in ("setup", "hold"):
                report["sync"][(words[1], words[2])] = fields(words[3:], END_FIELDS, where)
            elif kind == "enable" and len(words) == 23 and words[2] in ("max", "min") and words[3] in ("rise", "fall"):
                if words[5:7] != ["state_ps", words[6]] or words[6] == "none":
                    raise ReportError(f"{where}: the path to {words[4]} does not pass the scan state output")
                values = fields(words[7:], END_FIELDS, where)
                values["state_ps"] = number(words[6], where)
                report["enable"].setdefault(tuple(words[1:4]), {})[words[4]] = values
            elif kind == "through" and len(words) == 3:
                report["through"].setdefault(words[1], set()).add(words[2])
            elif kind == "request" and len(words) == 5 and words[4] == "none":
                report["request"][tuple(words[1:4])] = None
            elif kind == "request" and len(words) == 13:
                values = fields(words[5:], ["early_ps", "late_ps", "period_ps", "uncertainty_ps"], where)
                values["pin"] = words[4]
                report["request"][tuple(words[1:4])] = values
            elif kind == "request_path" and len(words) == 7:
                report["request_path"].setdefault(words[1], {})[words[2]] = fields(
                    words[3:], ["state_ps", "early_ps"], where)
            elif kind == "flop" and len(words) == 4 and words[3] == "none":
                report["flops"].setdefault((words[1], words[2]), [])
            elif kind == "flop" and len(words) == 8:
                values = fields(words[4:], ["early_ps", "late_ps"], where)
                report["flops"].setdefault((words[1], words[2]), []).append((words[3], values))
            elif kind == "end" and len(words) == 1:
                report["end"] = True
            else:
                raise ReportError(f"{where} cannot be parsed: {line.rstrip()}")
        except IndexError:
            raise ReportError(f"{where} cannot be parsed: {line.rstrip()}")
    if report["corner"] != corner:
        raise ReportError(f"{path} is for corner {report['corner']}, not {corner}")
    if not report["end"]:
        report["errors"].append(f"{path} ends early, so its session stopped")
    return report


def netlist_flops(path, cells):
    flops = {}
    with open(path, errors="replace") as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in cells:
                flops[match.group(2)] = match.group(1)
    return flops


# the active edge of each scan cell from the clocked_on of its flop group
def clock_edges(paths, cells):
    edges = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt", errors="replace") as text:
            for line in text:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = CLOCKED_ON.match(line)
                if match and cell in cells and cell not in edges:
                    clock = match.group(1).replace(" ", "")
                    if re.fullmatch(r"\w+", clock):
                        edges[cell] = "rise"
                    elif re.fullmatch(r"!\w+|\w+'", clock):
                        edges[cell] = "fall"
                    else:
                        edges[cell] = None
    return edges


# domains

def scope_of(name, partitions):
    for partition in partitions:
        if name.startswith(partition + "/"):
            return partition
    return "top"


def domain_of(clock, scope):
    if clock == "core_clk":
        return "core" if scope == "top" else f"{scope} core"
    if clock == "reg_clk" and scope == "top":
        return "reg"
    index = re.search(r"\d+$", scope)
    if clock.startswith("lnk_") and index and clock.endswith("_" + index.group()):
        return f"{scope} link"
    return None


def domain_mux(domain):
    if domain in ("core", "reg"):
        return f"u_{domain}_mux"
    scope, kind = domain.split()
    return "u_core_mux" if kind == "core" else f"{scope}/u_link_mux"


def domain_order(partitions):
    order = ["core", "reg"]
    for partition in partitions:
        order += [f"{partition} link", f"{partition} core"]
    return order


def judge_corner(report, corner, options, expected_flops, flop_cells, edges):
    errors = []
    partitions = sorted(scope for scope in report["parasitics"] if scope != "top")
    if "top" not in report["parasitics"] or not partitions:
        errors.append(f"{corner}: no parasitics were read for the top or for a partition")
    budget = report["budget"]
    if budget is None:
        errors.append(f"{corner}: the report gives no scan_en budget")
    if not report["scan_cells"]:
        errors.append(f"{corner}: the report names no scan cell")
    muxes = ["u_core_mux", "u_reg_mux"] + [f"{partition}/u_link_mux" for partition in partitions]
    for mux in muxes:
        if mux not in report["muxes"]:
            errors.append(f"{corner}: no scan state flop was found in {mux}")
    for mux in report["muxes"]:
        if mux not in muxes:
            errors.append(f"{corner}: scan state flop in the unknown mux {mux}")

    # scan_en to the synchronizers
    sync_rows = []
    for mux in muxes:
        row = {"mux": mux, "corner": corner}
        for check in ("setup", "hold"):
            path = report["sync"].get((mux, check))
            if path is None:
                errors.append(f"{corner}: no {check} path from scan_en to the scan synchronizer of {mux}")
                row[check] = None
                continue
            delay = budget["max_ps" if check == "setup" else "min_ps"] if budget else 0.0
            row[check] = {"route": path["arrival_ps"] - delay, "latency": path["latency_ps"],
                          "slack": path["slack_ps"]}
        sync_rows.append(row)

    # the request path from the scan state, which the capture bound leaves out, must outlast the hold time of
    # the synchronizer cell, taken from the scan inputs' own first stages
    holds = [path["margin_ps"] for (mux, check), path in report["sync"].items() if check == "hold" and path]
    request_rows = []
    for mux in muxes:
        paths = report["request_path"].get(mux, {})
        if not paths:
            errors.append(f"{corner}: no request path from the scan state of {mux} to its functional synchronizers")
        for pin, path in sorted(paths.items()):
            request_rows.append({"mux": mux, "pin": pin, "delay": path["early_ps"] - path["state_ps"],
                                 "hold": max(holds, default=0.0)})

    # each scan flop with its domain, from the functional clock that reaches it
    flops = {}
    for (mode, flop), clocks in report["flops"].items():
        scope = scope_of(flop, partitions)
        if len(clocks) != 1:
            state = "no clock reaches" if not clocks else f"{len(clocks)} clocks reach"
            errors.append(f"{corner} {mode}: {state} the scan flop {flop}")
            continue
        clock, latency = clocks[0]
        domain = domain_of(clock, scope)
        if domain is None:
            errors.append(f"{corner} {mode}: the scan flop {flop} in {scope} is clocked by {clock}")
            continue
        entry = flops.setdefault(flop, {"scope": scope, "domain": domain, "modes": {}})
        if entry["domain"] != domain:
            errors.append(f"{corner}: the scan flop {flop} is in {entry['domain']} in one mode and {domain} in {mode}")
        entry["modes"][mode] = (clock, latency)
    for flop, entry in flops.items():
        cell = flop_cells.get(flop)
        entry["edge"] = edges.get(cell)
        if cell is None:
            errors.append(f"{corner}: the scan flop {flop} is not in the netlists")
        elif entry["edge"] is None:
            errors.append(f"{corner}: the libraries give no clock edge for the scan cell {cell} of {flop}")
    for mode in MODES:
        count = sum(1 for entry in flops.values() if mode in entry["modes"])
        if count != expected_flops:
            errors.append(f"{corner} {mode}: {count} scan flops have a functional clock, "
                          f"but the netlists hold {expected_flops}")

    # ends from each mux's scan state; an SE pin reached from two states is miswired
    owner = {}
    for (mux, side, transition), ends in report["enable"].items():
        for pin in ends:
            if owner.setdefault((pin, side, transition), mux) != mux:
                errors.append(f"{corner}: {pin} is reached from the scan states of {owner[(pin, side, transition)]} "
                              f"and {mux}")

    order = domain_order(partitions)
    capture = {}
    early = {}
    entry_rows = {}
    for domain in order:
        mux = domain_mux(domain)
        members = sorted(flop for flop, entry in flops.items() if entry["domain"] == domain)
        late_ends = report["enable"].get((mux, "max", "fall"), {})
        early_ends = report["enable"].get((mux, "min", "fall"), {})
        rise_ends = report["enable"].get((mux, "max", "rise"), {})
        scope = domain.split()[0] if " " in domain else "top"
        through = report["through"].get(f"{scope}/scan_en_core", set())
        missing = []
        outside = []
        for flop in members:
            pin = f"{flop}/SE"
            if domain.endswith(" core") and pin not in through:
                outside.append(pin)
            if pin not in late_ends or pin not in early_ends or pin not in rise_ends:
                missing.append(pin)
        if outside:
            errors.append(f"{corner}: {len(outside)} SE pins of {domain} are not behind {scope}/scan_en_core, "
                          f"such as {outside[0]}")
        if not members:
            errors.append(f"{corner}: the domain {domain} has no scan flop")
        if missing:
            errors.append(f"{corner}: {domain}: {len(missing)} of its {len(members)} scan flops have no SE pin "
                          f"reached from the scan state of {mux}, such as {missing[0]}")

        for mode in MODES:
            rows = []
            clocks = {flops[flop]["modes"][mode][0] for flop in members if mode in flops[flop]["modes"]}
            for clock in sorted(clocks):
                request = report["request"].get((mode, mux, clock))
                if request is None:
                    errors.append(f"{corner} {mode}: no latency at the synchronizer of {mux} for {clock}")
                    continue
                # the first capture edge can reach the mux input two periods after the first synchronizer edge
                # that sees the state fall, and that edge can come as the state falls
                reference = (options.capture_periods * request["period_ps"] - request["late_ps"] -
                             request["uncertainty_ps"])
                for flop in members:
                    clock_of, latency = flops[flop]["modes"].get(mode, (None, None))
                    path = late_ends.get(f"{flop}/SE")
                    if clock_of != clock or path is None:
                        continue
                    delay = path["arrival_ps"] - path["state_ps"]
                    bound = reference + latency["early_ps"] - path["margin_ps"]
                    rows.append({"pin": f"{flop}/SE", "arrival": path["arrival_ps"], "delay": delay,
                                 "bound": bound, "margin": bound - delay, "clock": clock,
                                 "window": options.capture_periods * request["period_ps"]})
            capture[(domain, mode)] = {"mux": mux, "flops": len(members), "pins": len(rows), "rows": rows,
                                       "clocks": sorted(clocks)}
        for mode in MODES:
            count = capture[(domain, mode)]["pins"]
            if members and count != len(members):
                errors.append(f"{corner} {mode}: {domain}: {count} of its {len(members)} SE pins were judged "
                              "against the first capture pulse")

        # the mux holds back the pulse that launches the state, so the last shift pulse is the one before it and
        # the first the one after; each margin moves from the timer's edge to the flop's own edge of that pulse
        early[domain] = []
        entry_rows[domain] = []
        if not budget:
            continue
        period = budget["period_ps"]
        for flop in members:
            pin = f"{flop}/SE"
            edge = flops[flop]["edge"]
            if edge is None:
                continue
            phase = budget["fall_ps"] if edge == "fall" else 0.0
            for rows, ends, step in ((early[domain], early_ends, -1), (entry_rows[domain], rise_ends, 1)):
                path = ends.get(pin)
                if path is None:
                    continue
                # the timer moves the launch a period on for a falling-edge hold check, which the arrival at SE
                # shows but the arrival at the state output does not, and no route from it takes a period
                launch = period * (math.floor(path["state_ps"] / period) +
                                   math.floor((path["arrival_ps"] - path["state_ps"]) / period))
                offset = (path["edge_ps"] - launch - phase) % period
                if min(offset, period - offset) > 0.5:
                    errors.append(f"{corner}: the timer checks {pin} at {path['edge_ps']:.1f} ps for a launch at "
                                  f"{launch:.0f} ps, which is not a {edge} of scan_clk")
                    continue
                shift_edge = launch + step * period + phase
                rows.append({"pin": pin, "edge": edge, "arrival": path["arrival_ps"] - launch,
                             "margin": path["slack_ps"] + step * (shift_edge - path["edge_ps"])})
    return {"sync": sync_rows, "requests": request_rows, "capture": capture, "early": early, "entry": entry_rows,
            "order": order}, errors


def worst(rows, key="margin"):
    return min(rows, key=lambda row: row[key]) if rows else None


def misses(figures):
    found = []
    for corner, data in figures.items():
        for row in data["sync"]:
            for check in ("setup", "hold"):
                if row[check] and row[check]["slack"] < 0:
                    found.append(f"{corner}: scan_en to the scan synchronizer of {row['mux']} misses its {check} "
                                 f"budget by {-row[check]['slack']:.1f} ps")
        for row in data["requests"]:
            if row["delay"] < row["hold"]:
                found.append(f"{corner}: the request path to {row['pin']} takes {row['delay']:.1f} ps, under the "
                             f"{row['hold']:.1f} ps hold time of the synchronizer cell, so the capture bound is short")
        for (domain, mode), group in data["capture"].items():
            late = [row for row in group["rows"] if row["margin"] < 0]
            if late:
                first = worst(late)
                found.append(f"{corner} {mode}: {len(late)} SE pins of {domain} settle after the first capture "
                             f"pulse, worst {first['pin']} by {-first['margin']:.1f} ps")
        for title, table in (("the hold of the last shift pulse", data["early"]),
                             ("the first shift pulse", data["entry"])):
            for domain, rows in table.items():
                short = [row for row in rows if row["margin"] < 0]
                if short:
                    first = worst(short)
                    found.append(f"{corner}: {len(short)} SE pins of {domain} miss {title}, worst {first['pin']} "
                                 f"by {-first['margin']:.1f} ps")
    return found


# output

def describe(path, copy=None):
    if not os.access(copy or path, os.R_OK):
        return f"{path}, missing"
    digest = hashlib.sha256()
    with open(copy or path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            digest.update(block)
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.stat(copy or path).st_mtime))
    return f"{path}, written {written} UTC, sha256 {digest.hexdigest()[:12]}"


def cell(value, width=9):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def bound_text(group):
    windows = sorted({row["window"] for row in group["rows"]})
    return "/".join(f"{window:.0f}" for window in windows) if windows else "-"


def tables(figures, budgets, counts):
    lines = ["scan_en window at the pins"]
    for corner, budget in budgets.items():
        if budget:
            lines.append(f"  {corner}: scan_clk period {budget['period_ps']:.0f} ps with its fall at "
                         f"{budget['fall_ps']:.0f} ps, so scan_en changes from {budget['min_ps']:.0f} to "
                         f"{budget['max_ps']:.0f} ps after a rise ({budget['margin_ps']:.0f} ps from either edge)")
    lines += ["", "Scan flops in the netlists", f"  {counts}", ""]

    lines += ["scan_en to the scan synchronizers, ps from the scan_en pin",
              "  mux                  corner  late route  latency  setup slack  early route  latency  hold slack"]
    for corner, data in figures.items():
        for row in data["sync"]:
            setup, hold = row["setup"] or {}, row["hold"] or {}
            lines.append(f"  {row['mux']:20} {corner:6} {cell(setup.get('route'), 11)} "
                         f"{cell(setup.get('latency'), 8)} {cell(setup.get('slack'), 12)} "
                         f"{cell(hold.get('route'), 12)} {cell(hold.get('latency'), 8)} {cell(hold.get('slack'), 11)}")
    lines.append("")

    lines += ["Leaving shift: the falling scan enable against the first capture pulse, ps after the scan state falls",
              "  domain        mode     corner  flops   pins  clock               window   latest    worst  worst pin"]
    for corner, data in figures.items():
        for domain in data["order"]:
            for mode in MODES:
                group = data["capture"].get((domain, mode))
                if group is None:
                    continue
                first = worst(group["rows"])
                latest = max((row["delay"] for row in group["rows"]), default=None)
                lines.append(f"  {domain:13} {mode:8} {corner:6} {group['flops']:6d} {group['pins']:6d}  "
                             f"{' '.join(group['clocks']) or '-':14} {bound_text(group):>11} {cell(latest, 8)} "
                             f"{cell(first['margin'] if first else None, 8)}  {first['pin'] if first else '-'}")
    lines.append("")

    lines += ["Request path from the scan state to the functional synchronizers, left out of the window, ps",
              "  mux                  corner  shortest  largest synchronizer hold"]
    for corner, data in figures.items():
        by_mux = {}
        for row in data["requests"]:
            by_mux.setdefault(row["mux"], []).append(row)
        for mux, rows in by_mux.items():
            lines.append(f"  {mux:20} {corner:6} {cell(min(row['delay'] for row in rows), 9)} "
                         f"{cell(rows[0]['hold'], 26)}")
    lines.append("")

    lines += ["Shift edges: the falling enable against the hold of the last shift pulse, and the rising enable "
              "against the first shift pulse, ps from the scan_clk edge at the pin that launches the scan state",
              "  domain        corner      pins  falling  earliest  hold margin  latest  setup margin"]
    for corner, data in figures.items():
        for domain in data["order"]:
            early, entry = data["early"].get(domain, []), data["entry"].get(domain, [])
            first, last = worst(early), worst(entry)
            pins = f"{len(early)}/{len(entry)}"
            falling = sum(row["edge"] == "fall" for row in early)
            lines.append(f"  {domain:13} {corner:6} {pins:>9} {falling:8d} "
                         f"{cell(min((row['arrival'] for row in early), default=None), 9)} "
                         f"{cell(first['margin'] if first else None, 12)} "
                         f"{cell(max((row['arrival'] for row in entry), default=None), 7)} "
                         f"{cell(last['margin'] if last else None, 13)}")
    lines.append("")
    return lines


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = options.corners.split()
    paths = {key: getattr(options, key) for name, key in INPUTS}
    libraries = {"SS": options.slow_libs.split() + options.macro_libs.split(),
                 "FF": options.fast_libs.split() + options.macro_libs.split()}
    errors = [f"{name} {paths[key]} cannot be read" for name, key in INPUTS if not os.access(paths[key], os.R_OK)]
    errors += [f"library {path} cannot be read" for path in sorted(set(sum(libraries.values(), [])))
               if not os.access(path, os.R_OK)]
    errors += [f"corner {corner} is not SS or FF" for corner in corners if corner not in libraries]
    errors += ["no corner was named"] if not corners else []
    copied = {}
    sessions = {}
    notes = []
    figures = {}
    budgets = {}
    counts = "not counted"

    if errors:
        notes.append("nothing was run, because an input is missing")
    else:
        # the flows may rewrite their layouts while this runs, so every session reads the same copies
        copies = out / "inputs"
        copies.mkdir(exist_ok=True)
        copied = {"quad_odb": copies / "quad.odb", "top_odb": copies / "top.odb",
                  "quad_netlist": copies / "quad.v", "top_netlist": copies / "top.v"}
        for key, copy in copied.items():
            shutil.copy2(paths[key], copy)

        # the kit's rules hold one model, so one extraction of each level serves both corners
        spefs = {level: out / f"{level}.spef" for level in LEVELS}
        extraction = {}
        for level, spef in spefs.items():
            spef.unlink(missing_ok=True)
            extraction[f"extract {level}"] = (EXTRACT, {
                "ODB": str(copied[f"{level}_odb"]), "CORNER": "RC", "SPEF": str(spef),
                "EXTRACTION_RULES": options.extraction_rules, "PLATFORM_DIR": options.platform_dir},
                out / f"extract_{level}.log")
        ran = run_all(options.backend, options.jobs, extraction)
        sessions.update(ran)
        for level, spef in spefs.items():
            code = ran[f"extract {level}"][0]
            if code:
                errors.append(f"extraction of {level} exited {code}, see {out}/extract_{level}.log")
            problem = spef_problem(spef, options.design_top if level == "top" else options.partition)
            if problem:
                errors.append(problem)

        if errors:
            notes.append("the timing sessions were not run, because the extraction failed")
        else:
            timing = {}
            for corner in corners:
                (out / f"enable_{corner}.txt").unlink(missing_ok=True)
                timing[f"timing {corner}"] = (HERE / "scan_enable.tcl", {
                    "CORNER": corner, "LIB_FILES": " ".join(libraries[corner]),
                    "QUAD_NETLIST": str(copied["quad_netlist"]), "TOP_NETLIST": str(copied["top_netlist"]),
                    "TOP_SPEF": str(spefs["top"]), "QUAD_SPEF": str(spefs["quad"]), "SDC_FILE": options.sdc,
                    "DESIGN_TOP": options.design_top, "PARTITION": options.partition,
                    "SCAN_EN_MARGIN": f"{options.scan_en_margin:g}", "REPORT": str(out / f"enable_{corner}.txt")},
                    out / f"enable_{corner}.log")
            ran = run_all(options.backend, options.jobs, timing)
            sessions.update(ran)
            reports = {}
            for corner in corners:
                errors += log_problems(out / f"enable_{corner}.log")
                code = ran[f"timing {corner}"][0]
                if code:
                    errors.append(f"timing at {corner} exited {code}, see {out}/enable_{corner}.log")
                try:
                    reports[corner] = parse_report(out / f"enable_{corner}.txt", corner)
                except ReportError as error:
                    errors.append(str(error))
                    continue
                errors += reports[corner]["errors"]
                budgets[corner] = reports[corner]["budget"]

            if reports:
                cells = set(next(iter(reports.values()))["scan_cells"])
                partitions = sorted(scope for scope in next(iter(reports.values()))["parasitics"] if scope != "top")
                top_flops = netlist_flops(copied["top_netlist"], cells)
                quad_flops = netlist_flops(copied["quad_netlist"], cells)
                flop_cells = dict(top_flops)
                for partition in partitions:
                    flop_cells.update({f"{partition}/{name}": cell for name, cell in quad_flops.items()})
                expected = len(top_flops) + len(partitions) * len(quad_flops)
                counts = (f"{len(top_flops)} in the top and {len(quad_flops)} in {options.partition}, {expected} "
                          f"with {len(partitions)} copies")
                for corner, report in reports.items():
                    if not report["end"]:
                        continue
                    edges = clock_edges(libraries[corner], set(report["scan_cells"]))
                    figures[corner], corner_errors = judge_corner(report, corner, options, expected, flop_cells,
                                                                  edges)
                    errors += corner_errors

    inputs = [f"{name}: {describe(paths[key], copied.get(key))}" for name, key in INPUTS]
    if copied:
        shutil.rmtree(out / "inputs")
    missed = misses(figures)
    for corner in corners:
        if not errors and corner not in figures:
            errors.append(f"no figures for {corner}")

    head = ["Timing of scan_en and the domain scan enables on the routed top with its partition copies", "",
            "Inputs"] + [f"  {line}" for line in inputs] + ["", "Sessions run"]
    head += [f"  {name}: exit {code}, {seconds:.0f} s" for name, (code, seconds) in sessions.items()]
    if not sessions:
        head.append("  none")
    head += [f"  {note}" for note in notes] + [""]
    body = tables(figures, budgets, counts)
    verdict = "FAIL" if errors or missed else "PASS"
    failures = [f"FAIL {line}" for line in missed]
    failures += [f"FAIL measurement: {line}" for line in errors]
    result = [f"Result: {verdict}" + (f", {len(missed)} bounds missed" if missed else "") +
              (f", {len(errors)} faults" if errors else "")]
    shown = failures[:ERRORS_SHOWN]
    if len(failures) > ERRORS_SHOWN:
        shown.append(f"and {len(failures) - ERRORS_SHOWN} more, listed in report.txt")
    (out / "report.txt").write_text("\n".join(head + body + failures + result) + "\n")
    (out / "summary.txt").write_text("\n".join(head + body + shown + result) + "\n")
    (out / "figures.json").write_text(json.dumps({
        "verdict": verdict, "errors": errors, "missed": missed, "budgets": budgets,
        "figures": {corner: {
            "sync": data["sync"],
            "capture": {f"{domain} {mode}": {key: value for key, value in group.items() if key != "rows"} |
                        ({"worst": worst(group["rows"])} if group["rows"] else {})
                        for (domain, mode), group in data["capture"].items()},
            "early": {domain: worst(rows) for domain, rows in data["early"].items()},
            "entry": {domain: worst(rows) for domain, rows in data["entry"].items()}}
            for corner, data in figures.items()}}, indent=1) + "\n")
    print((out / "summary.txt").read_text(), end="")
    if errors:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
