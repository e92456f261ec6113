#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["buffer", "endpoint", "class", "mode", "corner", "slack_ps", "bought_ps", "detail", "startpoint",
           "launch_clock", "capture_clock", "launch_tree", "capture_tree", "path_buffers", "fanout_endpoints"]
CLASSES = {
    "phy": "PHY words",
    "macro_address": "macro address",
    "macro_data": "macro data and mask",
    "macro_enable": "macro enable",
    "domain": "within one tree",
    "crossing": "between trees",
    "synchronizer": "into a synchronizer",
    "scan": "scan path",
    "core_pins": "partition core-side pins",
    "input_port": "other input ports",
    "output_port": "output ports",
    "unclassed": "unclassed",
}
MODES = {"full", "reduced", "shift"}
CORNERS = {"SS", "FF"}
LEVELS = [("quad", "Partition"), ("top", "Top")]


class CheckError(Exception):
    pass


def read_rows(path):
    if not path.exists():
        raise CheckError(f"{path}: missing")
    rows = []
    with path.open(newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path}:1: header {header} is not {COLUMNS}")
        seen = set()
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} fields for {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if not re.fullmatch(r"hold[0-9]+", row["buffer"]) or row["buffer"] in seen:
                raise CheckError(f"{path}:{number}: buffer '{row['buffer']}' is no new hold buffer")
            seen.add(row["buffer"])
            if row["class"] not in CLASSES:
                raise CheckError(f"{path}:{number}: unknown class '{row['class']}'")
            if row["mode"] == "none":
                if row["class"] != "unclassed" or row["corner"] != "none":
                    raise CheckError(f"{path}:{number}: a row without a scene must be unclassed")
                row["slack"] = row["bought"] = None
            else:
                if not set(row["mode"].split("+")) <= MODES or not set(row["corner"].split("+")) <= CORNERS:
                    raise CheckError(f"{path}:{number}: scene '{row['mode']} {row['corner']}' is unknown")
                try:
                    row["slack"] = float(row["slack_ps"])
                    row["bought"] = float(row["bought_ps"])
                except ValueError:
                    raise CheckError(f"{path}:{number}: slack '{row['slack_ps']}' or bought '{row['bought_ps']}' "
                                     "is no number") from None
            if not row["path_buffers"].isdigit() or not row["fanout_endpoints"].isdigit():
                raise CheckError(f"{path}:{number}: buffer or endpoint count is no number")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def group_of(row):
    if row["class"].startswith("macro_"):
        return f"{CLASSES[row['class']]}, {row['detail'].split()[0]}"
    return CLASSES[row["class"]]


def scene_of(row):
    modes = "all modes" if set(row["mode"].split("+")) == MODES else row["mode"].replace("+", " and ")
    return f"{modes} {row['corner']}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def class_table(rows):
    groups = defaultdict(list)
    for row in rows:
        groups[group_of(row)].append(row)
    lines = []
    for name, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        timed = [row for row in members if row["slack"] is not None]
        scenes = Counter(scene_of(row) for row in timed)
        slacks = [row["slack"] for row in timed]
        boughts = [row["bought"] for row in timed]
        unneeded = sum(1 for row in timed if row["slack"] - row["bought"] >= 0)
        lines.append([name, len(members), ", ".join(f"{scene} {count}" for scene, count in scenes.most_common()) or "none",
                      f"{statistics.median(slacks):.1f}" if slacks else "none",
                      f"{min(slacks):.1f}" if slacks else "none",
                      f"{statistics.median(boughts):.1f}" if boughts else "none", unneeded])
    lines.append(["total", len(rows), "", "", "", "", sum(line[6] for line in lines)])
    return table(["Class", "Buffers", "Worst scene and buffers", "Median slack (ps)", "Least slack (ps)",
                  "Median bought (ps)", "Met unbuffered"], lines)


def tree_table(rows):
    counts = Counter((group_of(row), row["launch_tree"], row["capture_tree"])
                     for row in rows if row["slack"] is not None and "shift" in row["mode"].split("+"))
    lines = [[name, launch, capture, count] for (name, launch, capture), count
             in sorted(counts.items(), key=lambda item: (item[0][0], -item[1]))]
    return table(["Class", "Launch tree", "Capture tree", "Buffers"], lines)


def main():
    parser = argparse.ArgumentParser(description="hold buffers by the class of the endpoint that each repairs")
    parser.add_argument("--dir", type=Path, required=True, help="folder with quad.csv and top.csv")
    parser.add_argument("--wires", required=True, help="where the wires came from, for the heading")
    parser.add_argument("--baseline", type=Path, help="folder of an earlier layout's run, for the change by class")
    args = parser.parse_args()
    try:
        levels = {level: read_rows(args.dir / f"{level}.csv") for level, _ in LEVELS}
        baseline = ({level: read_rows(args.baseline / f"{level}.csv") for level, _ in LEVELS}
                    if args.baseline else None)
    except CheckError as error:
        print(f"hold causes: {error}", file=sys.stderr)
        return 1

    out = []
    for level, title in LEVELS:
        rows = levels[level]
        heading = f"{title}, {len(rows)} hold buffers, {args.wires} wires"
        out += [heading, "-" * len(heading), "", class_table(rows), ""]
        heading = f"{title}, trees of the paths worst in shift"
        out += [heading, "~" * len(heading), "", tree_table(rows), ""]
    if baseline:
        heading = f"Change by class against {args.baseline}"
        out += [heading, "-" * len(heading), ""]
        lines = []
        for level, title in LEVELS:
            before = Counter(group_of(row) for row in baseline[level])
            after = Counter(group_of(row) for row in levels[level])
            for name in sorted(set(before) | set(after), key=lambda name: -abs(after[name] - before[name])):
                lines.append([title, name, before[name], after[name], f"{after[name] - before[name]:+d}"])
            lines.append([title, "total", len(baseline[level]), len(levels[level]),
                          f"{len(levels[level]) - len(baseline[level]):+d}"])
        out += [table(["Level", "Class", "Baseline", "This layout", "Change"], lines), ""]
    unclassed = sum(1 for rows in levels.values() for row in rows if row["class"] == "unclassed")
    out.append(f"unclassed buffers: {unclassed}")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
