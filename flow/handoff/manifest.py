import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

COLUMNS = ["file", "level", "view", "mode", "corner", "layout", "commit", "sha256"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(name, level, modes, corners):
    """View, mode and corner of a file of the level, from its name; None if the name follows no rule."""
    stem = re.escape(level)
    mode = "|".join(map(re.escape, modes))
    corner = "|".join(map(re.escape, corners))
    rules = [
        (rf"{stem}\.gds", "GDS", "-", "-"),
        (rf"{stem}\.lef", "abstract", "-", "-"),
        (rf"{stem}\.v", "netlist", "-", "-"),
        (rf"{stem}_physical\.v", "netlist with physical-only cells", "-", "-"),
        (rf"{stem}_(?P<corner>rc\d+)\.spef", "parasitics", "-", None),
        (rf"{stem}_(?P<mode>{mode})\.sdc", "constraints", None, "-"),
        (rf"{stem}_(?P<mode>{mode})_(?P<corner>{corner})\.sdc", "constraints", None, None),
        (rf"{stem}_(?P<mode>{mode})_(?P<corner>{corner})\.lib", "timing model", None, None),
        (rf"{stem}_(?P<corner>{corner})\.lib", "timing model", "all", None),
    ]
    for pattern, view, fixed_mode, fixed_corner in rules:
        match = re.fullmatch(pattern, name)
        if match:
            return view, fixed_mode or match.group("mode"), fixed_corner or match.group("corner")
    return None


def signoff_runs(signoff_dir, layout):
    """Sign-off runs whose inputs hold this layout, passing runs first."""
    digest = sha256(layout)
    runs = []
    for report in sorted(Path(signoff_dir).glob("*/report.json")):
        try:
            data = json.loads(report.read_text())
        except (OSError, ValueError):
            continue
        if digest in data.get("inputs", {}).values():
            runs.append((report.parent.name, data.get("verdict", "unknown")))
    return sorted(runs, key=lambda run: run[1] != "PASS")


def layout_name(given, signoff_dir, layout):
    if given:
        return given, None
    runs = signoff_runs(signoff_dir, layout)
    if not runs:
        return f"unsigned {sha256(layout)[:12]}", None
    return runs[0][0], runs[0][1]


def commit():
    described = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True)
    if described.returncode != 0:
        sys.exit(f"git describe failed: {described.stderr.strip()}")
    return described.stdout.strip()


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78, break_on_hyphens=False)


def readme(block, commit, layout_table, view_table, partition, driver, macros, parasitics, corners, by_corner):
    title = f"{block} hand-off views"
    parts = [
        "=" * len(title), title, "=" * len(title), "",
        paragraph(f"""This folder holds the views of {block} that the chip needs, built by ``make handoff`` at
                  commit {commit} from the layouts below. ``manifest.csv`` names each file with its level, view,
                  mode and corner, its layout, the commit and its sha256."""), "",
        layout_table, "",
        "Views", "=====", "",
        view_table, "",
        paragraph(f"""The GDS, the partition's abstract and the partition's timing models are the flow's own
                  files of the layout, copied unchanged. The top's abstract blocks M1 to M7 over the whole block
                  but for the reserved M7 stripes, which are left free for chip routes. Its signal pins are as
                  placed and its supply pins are the M7 straps. The top's netlists hold the partitions as
                  instances of ``{partition}``, and the netlists without ``_physical`` in their name leave out
                  fillers, taps and antenna cells."""), "",
        paragraph("""The constraints of each mode stand alone. They were expanded from the project's constraints
                  with every variable and branch resolved and the comments above each command kept. Where those
                  ask the sign-off helper for a port budget against the mean clock arrival, the register that the
                  helper chose on the extracted final layout, at SS and FF together, is written as the
                  ``-reference_pin``. Times are in ps and loads in fF, the units of the kit's libraries."""), "",
        *([paragraph(by_corner), ""] if by_corner else []),
        paragraph("""The top's timing models were written one corner a session, from these constraints without
                  their ``set_driving_cell`` lines and with the partition's merged view of the same corner. They
                  hold the port checks, the arcs to the outputs and the clock tree latencies of every clock port,
                  and they must be timed with propagated clocks, as the constraints do. With ideal clocks the
                  timing tool takes the clock tree latency off every check. Exceptions that end on a partition
                  pin are not in the models."""), "",
        paragraph(parasitics), "",
        paragraph(f"""The PHY view is one PHY quad as the block sees it, with its ports in the order of
                  {block} integration notes. Its outputs change no earlier than the early input delay and settle
                  no later than the late input delay that the top's constraints give after the selected link
                  clock, at both rates, and they are driven like ``{driver}``, the constraints' driving cell at
                  SS."""), "",
        "Estimates", "=========", "",
        paragraph(f"""The macros ({macros}) have typical timing views only, which serve all corners with the derate
                  of the constraints. Every arc to or from a macro pin, the clock latencies at macro clock
                  pins and the hold margins on macro inputs in the timing models of both levels rest on those
                  views, so they are estimates at {corners}."""), "",
    ]
    return "\n".join(parts)


def simple_table(head, rows):
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(head), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--levels", nargs=2, required=True, help="partition and top")
    parser.add_argument("--layouts", nargs=2, required=True, help="final DEF of the partition and of the top")
    parser.add_argument("--layout-names", nargs=2, default=["", ""])
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--phy", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--macros", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    modes, corners = args.modes.split(), args.corners.split()
    here = commit()
    layouts = {}
    for level, layout, given in zip(args.levels, args.layouts, args.layout_names):
        layouts[level] = layout_name(given, args.signoff_dir, layout) + (layout,)
    layouts[args.phy] = layouts[args.levels[1]]

    # every file of the folder but the manifest and this readme
    rows = []
    for path in sorted(views.rglob("*")):
        if path.is_dir() or path.parent == views:
            continue
        level = path.parent.name
        if level == args.phy:
            kinds = {".v": ("black box", "-", "-"), ".lib": ("timing model", "full reduced", "all")}
            found = kinds.get(path.suffix) if path.stem == args.phy else None
        elif level in args.levels:
            found = classify(path.name, level, modes, corners)
        else:
            found = None
        if not found:
            sys.exit(f"{path}: no rule gives its view")
        rows.append([str(path.relative_to(views)), level, *found, layouts[level][0], here, sha256(path)])
    if not rows:
        sys.exit(f"{views}: no views")
    with open(views / "manifest.csv", "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    # the readme, with the layouts and a line for each kind of view
    layout_rows = []
    for level in args.levels:
        name, verdict, layout = layouts[level]
        source = f"``{layout}``" + (f", sign-off run {name}: {verdict}" if verdict else "")
        layout_rows.append([level, name, source])
    kinds = {}
    for row in sorted(rows, key=lambda row: (row[1], row[2])):
        kinds.setdefault((row[1], row[2]), []).append(row[0])
    view_rows = []
    for (level, view), files in kinds.items():
        sample = files[0] if len(files) == 1 else f"{files[0]} and {len(files) - 1} more"
        view_rows.append([level, view, sample])
    extraction = sorted({row[4] for row in rows if row[2] == "parasitics"})
    if len(extraction) == 1:
        parasitics = (f"The extraction rules hold one model ({extraction[0]}), so each level has one SPEF, which "
                      f"serves {', '.join(corners[:-1])} and {corners[-1]}.")
    else:
        parasitics = f"Each model of the extraction rules ({', '.join(extraction)}) has a SPEF of its own."
    split = sorted({(row[1], row[3]) for row in rows if row[2] == "constraints" and row[4] != "-"})
    by_corner = " ".join(f"""The constraints of ``{level}`` in ``{mode}`` come one file a corner, because the top
                         brings the partition's ``core_clk`` later than its ``scan_clk`` by a window that differs by
                         corner. Each file gives ``core_clk`` the middle of its corner's window as source latency and
                         adds half the window's width to the uncertainty between the two clocks."""
                         for level, mode in split)
    driver = None
    for sdc in sorted(views.glob(f"{args.levels[1]}/*.sdc")):
        match = re.search(r"^set_driving_cell -lib_cell (\S+)", sdc.read_text(), re.M)
        if match:
            driver = match.group(1)
    if not driver:
        sys.exit("the top's constraints name no driving cell")
    text = readme(args.block, here, simple_table(["Level", "Layout", "Source"], layout_rows),
                  simple_table(["Level", "View", "Files"], view_rows), args.levels[0], driver,
                  ", ".join(args.macros.split()), parasitics, f"{', '.join(corners[:-1])} and {corners[-1]}",
                  by_corner)
    (views / "README.rst").write_text(text)
    print(f"{views / 'manifest.csv'}: {len(rows)} files, commit {here}")
    for level in args.levels:
        print(f"{level}: layout {layouts[level][0]}")


if __name__ == "__main__":
    main()
