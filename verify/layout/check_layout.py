#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "scripts"))
from check_floorplan import edge_of

MEASURE = HERE / "measure.tcl"
RESERVED_LAYER = "M7"

SLVT_LIMIT = 0.25
ASPECT = (1.95, 2.05)
UTILIZATION = (54.0, 5.0)
CENTRE_WINDOW = 0.02
MAX_CHANNEL = 12.0
EDGE_MARGIN = (5.0, 0.5)
SOUTH_MARGIN = (5.0, 1.0)
RESERVED_SHARE = 1 / 3
UNDER_PIN = 0.048

# cells that carry no logic: fillers, taps and antenna diodes
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

QUAD_PINS = [
    ("PHY pins on the south edge", "south", None, ["phy_rx_data[*", "phy_rx_valid[*"]),
    ("link clocks and resets at the south centre", "south", "centre",
     ["lnk_full_clk", "lnk_red_clk", "scan_clk", "rst_lnk_n", "rst_por_n"]),
    ("core_clk at the north centre", "north", "centre", ["core_clk"]),
    ("core-side pins on the north edge", "north", None,
     ["core_rst_sync_n", "seq_*", "cfg_*", "lane_*", "sts_*", "scan_en*", "scan_in*", "scan_out*",
      "test_mode"]),
]
TOP_PINS = [
    ("PHY and link pins over their partition", "south", "partition", ["phy*", "lnk_*", "rst_lnk_n_*"]),
    ("output pins on the north edge", "north", None, ["out_*"]),
    ("core_clk at the north centre", "north", "centre", ["core_clk"]),
    ("register, reset and test pins on the west edge", "west", None,
     ["reg_*", "rst_core_n", "sched_sync", "scan_*", "test_mode", "rst_reg_n", "rst_por_n"]),
]


class ReportError(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, level, item, value, target, met):
        self.rows.append((level, item, value, target, "met" if met else "MISSED"))

    def unmeasured(self, level, item, target, reason):
        self.rows.append((level, item, f"not measured: {reason}", target, "NOT MEASURED"))

    def count(self, result):
        return sum(1 for row in self.rows if row[4] == result)

    def text(self):
        header = ("level", "measurement", "value", "target", "result")
        widths = [max(len(str(row[k])) for row in self.rows + [header]) for k in range(5)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(f"{header[k]:{widths[k]}}" for k in range(5)).rstrip(), rule]
        for row in self.rows:
            lines.append("  ".join(f"{str(row[k]):{widths[k]}}" for k in range(5)).rstrip())
        lines.append(rule)
        return "\n".join(lines)


def measured(table, level, item, target):
    def wrap(function):
        def run(*arguments):
            try:
                function(*arguments)
            except (KeyError, ValueError, IndexError, ZeroDivisionError, ReportError) as error:
                table.unmeasured(level, item, target, f"{type(error).__name__} {error}")
        return run
    return wrap


def read_report(path):
    design = {"cells": [], "macros": {}, "pins": {}, "tracks": [], "obstructions": [], "shapes": []}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                kind = words[0]
                if kind in ("die", "core"):
                    design[kind] = tuple(int(word) for word in words[1:5])
                elif kind == "units":
                    design["dbu"], design["grid"] = int(words[1]), int(words[2])
                elif kind == "cells":
                    design["cells"].append((words[1], words[2], int(words[3]), float(words[4])))
                elif kind == "macro":
                    design["macros"][words[1]] = {
                        "master": words[2],
                        "orient": words[3],
                        "status": words[4],
                        "box": tuple(int(word) for word in words[5:9]),
                        "origin": (int(words[9]), int(words[10])),
                        "buses": {},
                    }
                elif kind == "macro_bus":
                    design["macros"][words[1]]["buses"][words[2]] = {
                        "layer": words[3],
                        "count": int(words[4]),
                        "x": float(words[5]),
                        "y": float(words[6]),
                        "off_track": int(words[7]),
                    }
                elif kind == "pin":
                    box = None if words[2] == "-" else tuple(int(word) for word in words[3:7])
                    feeds = [(feed.rsplit(":", 1)[0], int(feed.rsplit(":", 1)[1])) for feed in words[7:]]
                    design["pins"][words[1]] = {"layer": words[2], "box": box, "feeds": feeds}
                elif kind == "tracks":
                    design["tracks"].append((words[1], words[3], int(words[4]), int(words[5]), int(words[6])))
                elif kind == "obstruction":
                    design["obstructions"].append((words[1], words[2], tuple(int(word) for word in words[3:7])))
                elif kind == "shape":
                    design["shapes"].append((words[1], words[2], tuple(int(word) for word in words[3:7])))
                elif kind == "end":
                    complete = True
                else:
                    raise ReportError(f"unknown record {kind}")
            except (IndexError, ValueError, KeyError) as error:
                raise ReportError(f"{path} line {number}: {type(error).__name__} {error}") from error
    if not complete:
        raise ReportError(f"{path} ends early")
    for key in ("dbu", "die", "core"):
        if key not in design:
            raise ReportError(f"{path} has no {key}")
    return design


def run_measurement(command, layout, lefs, folder, name):
    report = folder / f"{name}.txt"
    log = folder / f"{name}.log"
    report.unlink(missing_ok=True)
    if not Path(layout).is_file():
        raise ReportError(f"no layout at {layout}")
    environment = dict(os.environ, LAYOUT=str(layout), LEF_FILES=lefs, REPORT=str(report), RESERVED_LAYER=RESERVED_LAYER)
    result = subprocess.run(shlex.split(command) + ["-log", str(log), str(MEASURE)], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / f"{name}.out").write_text(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "ERROR" in line or "Error" in line] or ["no message"]
        raise ReportError(f"measurement of {layout} ended with {result.returncode}: {errors[0].strip()}")
    return read_report(report)


def um(value, design):
    return value / design["dbu"]


def logic_cells(design):
    counted = [cell for cell in design["cells"] if cell[0].startswith("CORE") and cell[0] not in PHYSICAL_ONLY]
    total = sum(cell[2] for cell in counted)
    slvt = sum(cell[2] for cell in counted if cell[1] == "SL")
    if total == 0:
        raise ReportError("no logic cells")
    return slvt, total


def pin_side(pin, die):
    box = pin["box"]
    if box is None:
        return "unplaced"
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    side = edge_of(centre, die)
    touches = {"west": box[0] <= die[0], "east": box[2] >= die[2], "south": box[1] <= die[1], "north": box[3] >= die[3]}
    return side if touches[side] else "inside"


def pin_x(pin):
    return (pin["box"][0] + pin["box"][2]) / 2


def matching(design, patterns):
    return sorted(name for name in design["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))


def names_text(names, limit=3):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def pin_edge(macro):
    buses = list(macro["buses"].values())
    count = sum(bus["count"] for bus in buses)
    x = sum(bus["x"] * bus["count"] for bus in buses) / count
    y = sum(bus["y"] * bus["count"] for bus in buses) / count
    left, bottom, right, top = macro["box"]
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


# both levels
def check_cells(table, level, design):
    target = f"<= {SLVT_LIMIT:.0%} of logic cells"

    @measured(table, level, "SLVT share", target)
    def run():
        slvt, total = logic_cells(design)
        share = slvt / total
        table.add(level, "SLVT share", f"{100 * share:.1f}% ({slvt:,} of {total:,})", target, share <= SLVT_LIMIT)
    run()


def check_side_rules(table, level, design, rules, centre_window):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    window = centre_window * (die[2] - die[0])
    for item, edge, place, patterns in rules:
        target = f"{edge} edge"
        if place == "centre":
            target += f", within {um(window, design):.2f} um of the centre"
        elif place == "partition":
            target += ", inside the partition's span"

        @measured(table, level, item, target)
        def run():
            names = matching(design, patterns)
            if not names:
                raise ReportError(f"no port matches {' '.join(patterns)}")
            wrong = [name for name in names if pin_side(design["pins"][name], die) != edge]
            if place == "centre":
                wrong += [name for name in names if name not in wrong and abs(pin_x(design["pins"][name]) - centre) > window]
            elif place == "partition":
                wrong += [name for name in names if name not in wrong and not over_partition(design, name)]
            detail = f", off: {names_text(wrong)}" if wrong else ""
            if place == "centre":
                offset = max((abs(pin_x(design["pins"][name]) - centre) for name in names if design["pins"][name]["box"]), default=0)
                detail = f", at most {um(offset, design):.2f} um from the centre" + detail
            table.add(level, item, f"{len(names) - len(wrong)} of {len(names)}{detail}", target, not wrong)
        run()

    @measured(table, level, "ports without a planned side", "none")
    def uncovered():
        every = [pattern for _, _, _, patterns in rules for pattern in patterns]
        left = [name for name in design["pins"] if not any(fnmatch.fnmatchcase(name, pattern) for pattern in every)]
        table.add(level, "ports without a planned side", f"{len(left)}" + (f": {names_text(left)}" if left else ""),
                  "none", not left)
    uncovered()


def check_macro_grid(table, level, design):
    target = "origin and corners on the manufacturing grid"

    @measured(table, level, "macros on the manufacturing grid", target)
    def grid():
        macros = design["macros"]
        if not macros:
            raise ReportError("no macro")
        step = design["grid"]
        wrong = [name for name, macro in macros.items() if any(value % step for value in macro["box"] + macro["origin"])]
        value = f"{len(macros) - len(wrong)} of {len(macros)}, grid {um(step, design):.3f} um"
        table.add(level, "macros on the manufacturing grid", value + (f", off: {names_text(wrong)}" if wrong else ""),
                  target, not wrong)
    grid()

    target = "every signal pin centred on a track of its layer"

    @measured(table, level, "macro pins on their layer's tracks", target)
    def tracks():
        total = 0
        off = []
        layers = set()
        for name, macro in design["macros"].items():
            for bus in macro["buses"].values():
                total += bus["count"]
                layers.add(bus["layer"])
                if bus["off_track"]:
                    off.append((name, bus["off_track"]))
        if total == 0:
            raise ReportError("no macro pins")
        missed = sum(count for _, count in off)
        value = f"{total - missed:,} of {total:,} on {'/'.join(sorted(layers))}"
        if off:
            value += f", off in {names_text([name for name, _ in off])}"
        table.add(level, "macro pins on their layer's tracks", value, target, missed == 0)
    tracks()


# partition
def check_quad(table, design):
    level = "partition"
    check_cells(table, level, design)
    die = design["die"]
    width, height = um(die[2] - die[0], design), um(die[3] - die[1], design)

    target = f"2:1, long side east-west, ratio {ASPECT[0]} to {ASPECT[1]}"

    @measured(table, level, "outline", target)
    def outline():
        ratio = width / height
        table.add(level, "outline", f"{width:.2f} x {height:.2f} um, ratio {ratio:.3f}", target, ASPECT[0] <= ratio <= ASPECT[1])
    outline()

    planned, tolerance = UTILIZATION
    target = f"{planned:.0f}% +/- {tolerance:.0f} points"

    @measured(table, level, "utilization", target)
    def utilization():
        core = design["core"]
        core_area = um(core[2] - core[0], design) * um(core[3] - core[1], design)
        used = sum(cell[3] for cell in design["cells"] if cell[0] != "CORE_SPACER")
        value = 100 * used / core_area
        table.add(level, "utilization", f"{value:.1f}% ({used:,.0f} of {core_area:,.0f} um2)", target,
                  abs(value - planned) <= tolerance)
    utilization()

    check_side_rules(table, level, design, QUAD_PINS, CENTRE_WINDOW)

    target = "west to east by lane, each lane's data bits then its valid"

    @measured(table, level, "PHY pin lane order", target)
    def lane_order():
        data = {int(re.search(r"\[(\d+)\]", name).group(1)): name for name in matching(design, ["phy_rx_data[*"])}
        valid = {int(re.search(r"\[(\d+)\]", name).group(1)): name for name in matching(design, ["phy_rx_valid[*"])}
        if not valid or len(data) % len(valid):
            raise ReportError("phy_rx_data does not split into lanes")
        per_lane = len(data) // len(valid)
        order = []
        for lane in sorted(valid):
            order += [data[bit] for bit in range(lane * per_lane, (lane + 1) * per_lane)] + [valid[lane]]
        positions = [pin_x(design["pins"][name]) for name in order]
        wrong = [order[k + 1] for k in range(len(order) - 1) if positions[k + 1] <= positions[k]]
        value = f"{len(valid)} lanes of {per_lane} + 1 pins" + (f", out of order: {names_text(wrong)}" if wrong else ", in order")
        table.add(level, "PHY pin lane order", value, target, not wrong)
    lane_order()

    target = "R0, pin edge west, inside its own lane slice"

    @measured(table, level, "fakeregfile_32x46 placement", target)
    def lane_macros():
        core = design["core"]
        macros = {name: macro for name, macro in design["macros"].items() if macro["master"] == "fakeregfile_32x46"}
        if not macros:
            raise ReportError("no fakeregfile_32x46")
        slice_width = (core[2] - core[0]) / len(macros)
        wrong = []
        for name, macro in sorted(macros.items()):
            lane = int(re.search(r"g_lane\\?\[(\d+)\\?\]", name).group(1))
            west = core[0] + lane * slice_width
            inside = west <= macro["box"][0] and macro["box"][2] <= west + slice_width
            if macro["orient"] != "R0" or pin_edge(macro) != "west" or not inside:
                wrong.append(f"{name} {macro['orient']} pins {pin_edge(macro)}")
        value = f"{len(macros) - len(wrong)} of {len(macros)}" + (f", off: {names_text(wrong)}" if wrong else "")
        table.add(level, "fakeregfile_32x46 placement", value, target, not wrong)
    lane_macros()

    check_macro_grid(table, level, design)


# top
def partition_index(name):
    match = re.match(r"phy(\d+)_", name) or re.search(r"_(\d+)$", name)
    return int(match.group(1))


def over_partition(design, name):
    pin = design["pins"][name]
    partition = design["macros"][f"u_quad{partition_index(name)}"]
    return partition["box"][0] <= pin_x(pin) <= partition["box"][2]


def check_top(table, design, partition_master, quad):
    level = "top"
    check_cells(table, level, design)
    die = design["die"]
    partitions = sorted((name for name, macro in design["macros"].items() if macro["master"] == partition_master),
                        key=lambda name: int(re.search(r"(\d+)$", name).group(1)))

    target = f"a row of four, u_quad0 at the west, south margin {SOUTH_MARGIN[0]:.0f} +/- {SOUTH_MARGIN[1]:.0f} um"

    @measured(table, level, "partitions in a row on the south edge", target)
    def row():
        if len(partitions) != 4:
            raise ReportError(f"{len(partitions)} instances of {partition_master}")
        boxes = [design["macros"][name]["box"] for name in partitions]
        bottoms = {box[1] for box in boxes}
        west_to_east = all(boxes[k][2] <= boxes[k + 1][0] for k in range(3))
        margin = um(min(bottoms) - die[1], design)
        met = len(bottoms) == 1 and west_to_east and abs(margin - SOUTH_MARGIN[0]) <= SOUTH_MARGIN[1]
        order = " ".join(partitions) if west_to_east else "out of order"
        table.add(level, "partitions in a row on the south edge", f"{order}, south margin {margin:.2f} um", target, met)
    row()

    def gaps():
        boxes = [design["macros"][name]["box"] for name in partitions]
        edges = [die[0]] + [value for box in boxes for value in (box[0], box[2])] + [die[2]]
        return [um(edges[k + 1] - edges[k], design) for k in range(0, len(edges), 2)]

    target = f"<= {MAX_CHANNEL:.0f} um each"

    @measured(table, level, "channels", target)
    def channels():
        if len(partitions) != 4:
            raise ReportError(f"{len(partitions)} instances of {partition_master}")
        inner = gaps()[1:-1]
        table.add(level, "channels", ", ".join(f"{gap:.2f}" for gap in inner) + " um", target,
                  all(0 <= gap <= MAX_CHANNEL for gap in inner))
    channels()

    target = f"{EDGE_MARGIN[0]:.0f} +/- {EDGE_MARGIN[1]} um each"

    @measured(table, level, "edge margins", target)
    def margins():
        if len(partitions) != 4:
            raise ReportError(f"{len(partitions)} instances of {partition_master}")
        ends = gaps()
        ends = [ends[0], ends[-1]]
        table.add(level, "edge margins", f"west {ends[0]:.2f}, east {ends[1]:.2f} um", target,
                  all(abs(end - EDGE_MARGIN[0]) <= EDGE_MARGIN[1] for end in ends))
    margins()

    target = f"4W + 3C + 2E, C <= {MAX_CHANNEL:.0f}, E {EDGE_MARGIN[0]:.0f} +/- {EDGE_MARGIN[1]} um, W the partition die"

    @measured(table, level, "width", target)
    def width():
        if quad is None:
            raise ReportError("the partition was not measured")
        if len(partitions) != 4:
            raise ReportError(f"{len(partitions)} instances of {partition_master}")
        quad_width = um(quad["die"][2] - quad["die"][0], quad)
        widths = {round(um(design["macros"][name]["box"][2] - design["macros"][name]["box"][0], design), 3) for name in partitions}
        parts = gaps()
        total = um(die[2] - die[0], design)
        channel_sum = sum(parts[1:-1])
        edge_sum = parts[0] + parts[-1]
        met = (widths == {round(quad_width, 3)}
               and all(0 <= gap <= MAX_CHANNEL for gap in parts[1:-1])
               and all(abs(end - EDGE_MARGIN[0]) <= EDGE_MARGIN[1] for end in (parts[0], parts[-1]))
               and abs(total - (4 * quad_width + channel_sum + edge_sum)) < 1e-6)
        value = f"{total:.2f} = 4 x {quad_width:.2f} + {channel_sum:.2f} + {edge_sum:.2f} um"
        if widths != {round(quad_width, 3)}:
            value += f", partition abstract {sorted(widths)} um"
        table.add(level, "width", value, target, met)
    width()

    check_reservation(table, level, design)
    check_side_rules(table, level, design, TOP_PINS, CENTRE_WINDOW)

    target = f"within {UNDER_PIN:.3f} um of the partition pin fed"

    @measured(table, level, "PHY and link pins under the partition pins", target)
    def under():
        names = matching(design, TOP_PINS[0][3])
        offsets = {}
        for name in names:
            pin = design["pins"][name]
            fed = [x for inst, x in pin["feeds"] if inst == f"u_quad{partition_index(name)}"]
            if pin["box"] is None or not fed:
                offsets[name] = float("inf")
            else:
                offsets[name] = min(abs(pin_x(pin) - x) for x in fed) / design["dbu"]
        far = sorted(name for name, offset in offsets.items() if offset > UNDER_PIN)
        value = f"largest {max(offsets.values()):.3f} um over {len(names)} pins" + (f", off: {names_text(far)}" if far else "")
        table.add(level, "PHY and link pins under the partition pins", value, target, not far)
    under()

    check_release_macros(table, level, design)

    target = "MY, pin edge east"

    @measured(table, level, "fakeram7_128x64 placement", target)
    def tables():
        macros = {name: macro for name, macro in design["macros"].items() if macro["master"] == "fakeram7_128x64"}
        if not macros:
            raise ReportError("no fakeram7_128x64")
        wrong = [f"{name} {macro['orient']} pins {pin_edge(macro)}" for name, macro in sorted(macros.items())
                 if macro["orient"] != "MY" or pin_edge(macro) != "east"]
        value = f"{len(macros) - len(wrong)} of {len(macros)}" + (f", off: {names_text(wrong)}" if wrong else "")
        table.add(level, "fakeram7_128x64 placement", value, target, not wrong)
    tables()

    check_macro_grid(table, level, design)


def check_release_macros(table, level, design):
    target = "bank 0 R180 west, bank 1 MX east, pins into the gap, rd_out north of wd_in"

    @measured(table, level, "fakeram_256x128 placement", target)
    def run():
        macros = {name: macro for name, macro in design["macros"].items() if macro["master"] == "fakeram_256x128"}
        if not macros:
            raise ReportError("no fakeram_256x128")
        pairs = {}
        for name in macros:
            bank, quarter = re.search(r"u_bank(\d+)\.u_macro(\d+)", name).groups()
            pairs.setdefault(int(quarter), {})[int(bank)] = name
        wrong = []
        for quarter, pair in sorted(pairs.items()):
            if set(pair) != {0, 1}:
                wrong += list(pair.values())
                continue
            west, east = macros[pair[0]], macros[pair[1]]
            for name, macro, orient, edge in ((pair[0], west, "R180", "east"), (pair[1], east, "MX", "west")):
                reads_north = macro["buses"]["rd_out"]["y"] > macro["buses"]["wd_in"]["y"]
                if macro["orient"] != orient or pin_edge(macro) != edge or not reads_north or west["box"][2] > east["box"][0]:
                    wrong.append(f"{name} {macro['orient']} pins {pin_edge(macro)}")
        value = f"{len(macros) - len(wrong)} of {len(macros)} in {len(pairs)} pairs" + (f", off: {names_text(wrong)}" if wrong else "")
        table.add(level, "fakeram_256x128 placement", value, target, not wrong)
    run()


def check_reservation(table, level, design):
    die = design["die"]
    stripes = sorted(box for layer, owner, box in design["obstructions"] if layer == RESERVED_LAYER and owner == "-")
    full = [box for box in stripes if box[1] <= die[1] and box[3] >= die[3]]
    target = f">= {100 * RESERVED_SHARE:.1f}% of the {RESERVED_LAYER} tracks, by full-height blockages"

    @measured(table, level, f"{RESERVED_LAYER} tracks reserved", target)
    def share():
        patterns = [track for track in design["tracks"] if track[0] == RESERVED_LAYER and track[1] == "x"]
        if not patterns:
            raise ReportError(f"no {RESERVED_LAYER} tracks")
        tracks = sorted({origin + k * step for _, _, origin, count, step in patterns for k in range(count)})
        lefts = [box[0] for box in full]
        reserved = 0
        for x in tracks:
            k = bisect.bisect_left(lefts, x) - 1
            if k >= 0 and full[k][0] < x < full[k][2]:
                reserved += 1
        fraction = reserved / len(tracks)
        value = f"{reserved:,} of {len(tracks):,} ({100 * fraction:.1f}%) in {len(full)} stripes"
        table.add(level, f"{RESERVED_LAYER} tracks reserved", value, target, fraction >= RESERVED_SHARE - 1e-9)
    share()

    target = "every stripe from the south to the north edge"

    @measured(table, level, f"{RESERVED_LAYER} stripes full height", target)
    def height():
        if not stripes:
            raise ReportError(f"no {RESERVED_LAYER} blockage")
        table.add(level, f"{RESERVED_LAYER} stripes full height", f"{len(full)} of {len(stripes)}", target, len(full) == len(stripes))
    height()

    for kind in ("signal", "power"):
        item = f"{kind} wires in {RESERVED_LAYER} stripes"

        @measured(table, level, item, "none")
        def intruders():
            if not stripes:
                raise ReportError(f"no {RESERVED_LAYER} blockage")
            shapes = [shape for shape in design["shapes"] if shape[0] == kind]
            inside = [net for _, net, box in shapes if overlaps_any(box, stripes)]
            value = f"{len(inside)} of {len(shapes):,} {RESERVED_LAYER} shapes"
            if inside:
                value += f", nets {names_text(sorted(set(inside)))}"
            table.add(level, item, value, "none", not inside)
        intruders()


def overlaps_any(box, stripes):
    for stripe in stripes:
        if box[0] < stripe[2] and stripe[0] < box[2] and box[1] < stripe[3] and stripe[1] < box[3]:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad", required=True, help="partition layout, .odb or .def")
    parser.add_argument("--top", required=True, help="top layout, .odb or .def")
    parser.add_argument("--quad-lefs", default="", help="LEF files for a partition DEF")
    parser.add_argument("--top-lefs", default="", help="LEF files for a top DEF")
    parser.add_argument("--partition", default="lrm_quad")
    parser.add_argument("--layout-command", required=True, help="command line of the layout tool")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    table = Table()

    quad = None
    try:
        quad = run_measurement(arguments.layout_command, arguments.quad, arguments.quad_lefs, folder, "partition")
    except (ReportError, OSError) as error:
        table.unmeasured("partition", "every measurement", "", str(error))
    if quad:
        check_quad(table, quad)

    try:
        top = run_measurement(arguments.layout_command, arguments.top, arguments.top_lefs, folder, "top")
    except (ReportError, OSError) as error:
        table.unmeasured("top", "every measurement", "", str(error))
    else:
        check_top(table, top, arguments.partition, quad)

    met, missed, unmeasured = table.count("met"), table.count("MISSED"), table.count("NOT MEASURED")
    verdict = "FAIL" if missed or unmeasured else "PASS"
    summary = f"layout check: {verdict}, {met} met, {missed} missed, {unmeasured} not measured"
    text = f"partition {arguments.quad}\ntop {arguments.top}\n\n{table.text()}\n\n{summary}\n"
    (folder / "layout_check.txt").write_text(text)
    print(text, end="")
    if unmeasured:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
