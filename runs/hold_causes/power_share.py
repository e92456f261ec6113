#!/usr/bin/env python3
"""Power of the hold buffers in a sign-off power run.

Reads the per-instance power table of sign-off's power check
(power/instances.tsv of a run folder: instance, cell, internal_w,
switching_w, leakage_w, total_w) and sums the instances that hold repair
named hold* against the sum of all instances of that level. Each argument is
LABEL=RUN_FOLDER. Prints one table row per argument; exits 1 on a missing
file or column or a line that it cannot parse."""
import csv
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class Unreadable(Exception):
    pass


def share(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    total = hold = 0.0
    count = buffers = 0
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise Unreadable(f"{path}: header {header} is not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(row)} fields")
            try:
                power = float(row[5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: total_w '{row[5]}' is not a number") from None
            count += 1
            total += power
            if row[0].rsplit("/", 1)[-1].startswith("hold"):
                buffers += 1
                hold += power
    if count == 0 or total <= 0:
        raise Unreadable(f"{path}: no instance with power")
    return count, buffers, total * 1e3, hold * 1e3


def main(arguments):
    if not arguments:
        print("usage: power_share.py LABEL=RUN_FOLDER ...", file=sys.stderr)
        return 1
    lines = [f"{'run':<32}  {'instances':>9}  {'hold buffers':>12}  {'instances mW':>12}  {'hold mW':>8}  {'share':>6}"]
    for argument in arguments:
        label, separator, folder = argument.partition("=")
        if not separator:
            print(f"error: {argument} is not LABEL=RUN_FOLDER", file=sys.stderr)
            return 1
        try:
            count, buffers, total, hold = share(folder)
        except Unreadable as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        lines.append(f"{label:<32}  {count:>9,}  {buffers:>12,}  {total:>12.3f}  {hold:>8.3f}  {100 * hold / total:>5.2f}%")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
