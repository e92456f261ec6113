#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ID_VALUE = 0x4C524D01
CAPTURE_PULSES = 2
MUXES = ["u_quad0.u_link_mux", "u_quad1.u_link_mux", "u_quad2.u_link_mux", "u_quad3.u_link_mux",
         "u_core_mux", "u_reg_mux"]
FAILURES = {
    "LOCK": "functional clock not back after leaving shift",
    "ACCESS": "register access not acknowledged",
}
COUNTS = {
    "short": ("SHORT", "phases under half the faster selected period"),
    "glitches": ("GLITCH", "glitches"),
    "unknowns": ("UNKNOWN", "unknown values after rst_por_n rose"),
    "stalls": ("STALL", "steady windows with the output stopped"),
    "periods": ("PERIOD", "periods unlike the selected input's"),
    "wrong_captures": ("PULSES", f"capture windows with other than {CAPTURE_PULSES} pulses"),
    "shifting": ("SHIFTING", "capture pulses with the domain scan enable not low"),
}


def fields(line):
    return dict(re.findall(r"(\w+)=(\S+)", line))


def read_run(corner, log, exit_file, annotation_file):
    run = {"corner": corner, "lines": {}, "problems": [], "annotation": "missing"}
    path = Path(log)
    if not path.exists():
        run["problems"].append(f"{corner}: no simulation log {log}")
        return run
    for line in path.read_text(errors="replace").splitlines():
        word = line.split(" ", 1)[0]
        if word.isupper() and "=" in line:
            run["lines"].setdefault(word, []).append(line)
    status = Path(exit_file).read_text().strip() if Path(exit_file).exists() else "missing"
    if status != "0":
        run["problems"].append(f"{corner}: the simulation ended with status {status}")
    if "DONE" not in run["lines"]:
        run["problems"].append(f"{corner}: the testbench did not finish")
    annotation = Path(annotation_file).read_text().strip() if Path(annotation_file).exists() else "missing"
    run["annotation"] = annotation
    if annotation not in ("applied", "none"):
        run["problems"].append(f"{corner}: SDF annotation {annotation}")
    return run


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def picoseconds(value):
    number = float(value)
    return "none" if number >= 1.0e11 else f"{number:.1f}"


def margin(value):
    if value is None:
        return "-"
    number = float(value)
    return "none" if number >= 1.0e11 else f"{number:+.1f}"


def worst(low, high):
    low = float(low)
    high = float(high)
    if low > high:
        return "none"
    return f"{low:+.1f}" if abs(low) >= abs(high) else f"{high:+.1f}"


def pulse_range(fewest, most):
    return fewest if fewest == most else f"{fewest}-{most}"


def switch_report(runs):
    problems = []
    seeds = set()
    tolerances = set()
    watches = {}
    duties = {}
    captures = {}
    shifts = {}
    for run in runs:
        problems += run["problems"]
        corner = run["corner"]
        lines = run["lines"]
        for line in lines.get("SEED", []):
            seeds.add(fields(line)["seed"])
            tolerances.add(fields(line).get("tolerance", "unknown"))
        for line in lines.get("WATCH", []):
            values = fields(line)
            watches[(values["name"], corner)] = values
        for line in lines.get("DUTY", []):
            values = fields(line)
            duties.setdefault((values["name"], values["input"]), {})[corner] = values
        for line in lines.get("CAPTURE", []):
            values = fields(line)
            captures.setdefault((values["name"], values["input"]), {})[corner] = values
        for line in lines.get("SHIFT", []):
            values = fields(line)
            shifts[(values["name"], corner)] = values
        for word, meaning in FAILURES.items():
            if lines.get(word):
                problems.append(f"{corner}: {meaning} {len(lines[word])} times, first: {lines[word][0]}")

        # every watch must have seen each capture window of the testbench
        windows = None
        if "DONE" in lines:
            windows = fields(lines["DONE"][0]).get("captures")
            if windows is None:
                problems.append(f"{corner}: the testbench gave no count of capture windows")
            elif int(windows) == 0:
                problems.append(f"{corner}: no capture window in the run")
        for name in MUXES:
            values = watches.get((name, corner))
            if values is None:
                if "DONE" in lines:
                    problems.append(f"{corner}: no result for {name}")
                continue
            if "floor_margin" not in values:
                problems.append(f"{corner}: the result of {name} has no margin to the floor")
            if windows is not None and values.get("captures") != windows:
                problems.append(f"{corner}: {name} saw {values.get('captures', 'no')} capture windows of {windows}")
            for key, (word, meaning) in COUNTS.items():
                if key not in values:
                    problems.append(f"{corner}: the result of {name} has no {key} count")
                elif int(values[key]) > 0:
                    first = next((line for line in lines.get(word, []) if f"name={name} " in line + " "), "not listed")
                    problems.append(f"{corner}: {name} {meaning}: {values[key]}, first: {first}")

    corners = [run["corner"] for run in runs]
    tolerance = " or ".join(sorted(value.rstrip("0").rstrip(".") for value in tolerances)) or "unknown"
    print(f"clock switch simulation, seed {' '.join(sorted(seeds)) or 'unknown'}, corners {' '.join(corners)}")
    for run in runs:
        done = run["lines"].get("DONE")
        if done:
            values = fields(done[0])
            print(f"{run['corner']}: {values['events']} switch events ({values['rate_changes']} rate changes, "
                  f"{values['shifts']} shifts in and out, {values.get('capture_tests', 'no')} scan tests with "
                  f"{values.get('captures', 'no')} captures), {values['por_pulses']} rst_por_n pulses, "
                  f"{values['domain_resets']} domain resets, {float(values['time']) / 1.0e6:.1f} us, "
                  f"SDF {run['annotation']}")
    print()

    header = ["mux output", "switches"]
    for corner in corners:
        header += [f"high {corner}", f"low {corner}", f"margin {corner}", f"short {corner}", f"glitches {corner}",
                   f"unknown {corner}", f"cut {corner}"]
    rows = []
    for name in MUXES:
        row = [name, "/".join(watches[(name, corner)]["switches"] for corner in corners if (name, corner) in watches)]
        for corner in corners:
            values = watches.get((name, corner))
            if values is None:
                row += ["-"] * 7
            else:
                row += [picoseconds(values["high"]), picoseconds(values["low"]), margin(values.get("floor_margin")),
                        values.get("short", "-"), values["glitches"], values["unknowns"], values["cut"]]
        rows.append(row)
    print("Shortest phases in ps over the whole run, the shortest phase less its floor (half the faster selected")
    print(f"period), the phases under the floor, and the glitches, which are more than {tolerance} ps under it")
    print(table(header, rows))
    print()

    header = ["mux output", "input"] + [f"duty error {corner}" for corner in corners]
    rows = []
    for name in MUXES:
        for (mux, source), per_corner in duties.items():
            if mux != name:
                continue
            row = [name, source]
            for corner in corners:
                values = per_corner.get(corner)
                row.append("-" if values is None else f"{worst(values['low'], values['high'])} ({values['count']})")
            rows.append(row)
    print("Steady high phase minus half the input period in ps, worst sample (phases measured)")
    print(table(header, rows))
    print()

    header = ["mux output", "input"]
    for corner in corners:
        header += [f"windows {corner}", f"pulses {corner}", f"high {corner}", f"low {corner}", f"duty error {corner}"]
    rows = []
    for name in MUXES:
        for (mux, source), per_corner in captures.items():
            if mux != name:
                continue
            row = [name, source]
            for corner in corners:
                values = per_corner.get(corner)
                if values is None:
                    row += ["-"] * 5
                else:
                    row += [values["windows"], pulse_range(values["fewest"], values["most"]),
                            picoseconds(values["high"]), picoseconds(values["low"]),
                            worst(values["duty_low"], values["duty_high"])]
            rows.append(row)
    print(f"Capture windows with test_mode high: pulses per window (expected {CAPTURE_PULSES}), shortest high and")
    print("low phase in ps, and the high phase minus half the input period in ps, worst sample")
    print(table(header, rows))
    print()

    words = ("in", "out", "locked", "extra")
    header = ["mux output"] + [f"{word} {corner}" for corner in corners for word in words]
    rows = []
    for name in MUXES:
        row = [name]
        for corner in corners:
            values = shifts.get((name, corner), {})
            row += [values.get(key, "-") for key in ("absorbed", "kept", "locked", "extra")]
        rows.append(row)
    print("Shift: pulses absorbed after scan_en rose (most), pulses passed of the two after it fell (fewest),")
    print("exits after which the functional clock did not return, and the most further pulses it needed")
    print(table(header, rows))
    print()

    return problems


def power_up_report(runs):
    problems = []
    for run in runs:
        problems += run["problems"]
        corner = run["corner"]
        lines = run["lines"]
        steps = {fields(line)["name"]: fields(line) for line in lines.get("STEP", [])}
        print(f"four-state power-up simulation, corner {corner}, SDF {run['annotation']}")
        for line in lines.get("SEED", []):
            print(f"seed {fields(line)['seed']}")

        start = lines.get("START")
        if not start:
            problems.append(f"{corner}: no start state reported")
        else:
            values = fields(start[0])
            for key, value in values.items():
                if set(value) != {"x"}:
                    problems.append(f"{corner}: the {key} state starts at {value}, not unknown")
            print("start state: " + ", ".join(f"{key} {value}" for key, value in values.items()))
        for name, values in steps.items():
            print(f"{name} at {float(values['time']) / 1000:.3f} ns, core_clk cycle {values['cycle']}")
        for line in lines.get("WRITE", []):
            values = fields(line)
            if values["done"] != "1":
                problems.append(f"{corner}: write of {values['name']} not acknowledged")
        print()

        por = float(steps["rst_por_n"]["time"]) if "rst_por_n" in steps else 0.0
        rows = []
        late = []
        for line in lines.get("KNOWN", []):
            head, name = line.split(" name=", 1)
            values = fields(head)
            rows.append([name, values["width"], "yes" if values["known"] == "1" else "no",
                         values["cycle"], f"{float(values['since']) / 1000:.3f}", values["unknowns"]])
            if values["known"] != "1" or int(values["unknowns"]) > 0:
                problems.append(f"{corner}: {name} unknown after reset ({values['unknowns']} times)")
            elif "rst_por_n" in steps and float(values["since"]) > por and "_mux" in name:
                late.append(f"{name} (cycle {values['cycle']})")
        print("Signals checked, known from the core_clk cycle given; unknown values counted after the check began")
        print(table(["signal", "bits", "known", "cycle", "since ns", "unknown after reset"], rows))
        print()
        if late:
            print(f"mux signals known only after rst_por_n rose (cycle {steps['rst_por_n']['cycle']}): " + ", ".join(late))
            print()

        for line in lines.get("READ", []):
            values = fields(line)
            print(f"read {values['name']} ({values['address']}): {values['value']} at cycle {values['cycle']}")
            if values["done"] != "1" or values["known"] != "1":
                problems.append(f"{corner}: read of {values['name']} gave no known value")
            elif values["name"] == "ID" and int(values["value"], 16) != ID_VALUE:
                problems.append(f"{corner}: ID read {values['value']}, expected 0x{ID_VALUE:08x}")
        if not lines.get("READ"):
            problems.append(f"{corner}: no register read")
        print()
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["switch", "power-up"])
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("CORNER", "LOG", "EXIT", "ANNOTATION"))
    arguments = parser.parse_args()

    runs = [read_run(*run) for run in arguments.run]
    problems = switch_report(runs) if arguments.check == "switch" else power_up_report(runs)
    for problem in problems:
        print(f"FAIL {problem}")
    label = "clock switch" if arguments.check == "switch" else "power-up"
    print(f"{label}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
