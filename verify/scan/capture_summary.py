import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

CAUSES = ("crossing", "set/clear", "behind")


def spread(values, suffix=""):
    low, high = min(values), max(values)
    if suffix:
        return f"{low:.1f}{suffix}" if f"{low:.1f}" == f"{high:.1f}" else f"{low:.1f}-{high:.1f}{suffix}"
    return f"{low:,}" if low == high else f"{low:,}-{high:,}"


def main():
    parser = argparse.ArgumentParser(description="the capture runs of verify-scan by rate and corner")
    parser.add_argument("--runs", nargs="+", required=True, help="run folders, <rate>/<corner>/seed_<n>")
    parser.add_argument("--out", required=True, help="summary file")
    arguments = parser.parse_args()

    errors = []
    runs = []
    for folder in map(Path, arguments.runs):
        rate, corner, seed = folder.parts[-3], folder.parts[-2], folder.parts[-1].removeprefix("seed_")
        result = (folder / "result").read_text().strip() if (folder / "result").exists() else "missing"
        report = folder / "capture.json"
        rounds = json.loads(report.read_text())["rounds"] if report.exists() else []
        if not rounds:
            errors.append(f"{rate} {corner} seed {seed}: no capture counts in {report}")
        runs.append({"rate": rate, "corner": corner, "seed": seed, "result": result, "rounds": rounds})

    lines = [f"{'run':<24} {'result':<6} {'rounds':>6} {'compared':>13} {'masked':>13} "
             + " ".join(f"{cause:>11}" for cause in CAUSES)]
    groups = defaultdict(list)
    for run in runs:
        totals = [{key: sum(chain[key] for chain in chains.values()) for key in ("length", "compared", "masked", *CAUSES)}
                  for chains in run["rounds"]]
        name = f"{run['rate']} {run['corner']} seed {run['seed']}"
        if totals:
            lines.append(f"{name:<24} {run['result']:<6} {len(totals):>6} "
                         f"{spread([total['compared'] for total in totals]):>13} "
                         f"{spread([total['masked'] for total in totals]):>13} "
                         + " ".join(f"{spread([total[cause] for total in totals]):>11}" for cause in CAUSES))
        else:
            lines.append(f"{name:<24} {run['result']:<6} {0:>6}")
        groups[(run["rate"], run["corner"])].extend(run["rounds"])

    rates = list(dict.fromkeys(run["rate"] for run in runs))
    counts = [f"{rate} {sum(run['rate'] == rate for run in runs)} "
              f"({sum(run['rate'] == rate and run['result'] == 'PASS' for run in runs)} pass)" for rate in rates]
    lines += ["", f"runs per rate: {', '.join(counts)}", ""]

    lines.append("compared bits and masked bits by cause over the rounds of each rate and corner")
    lines.append(f"{'rate':<8} {'corner':<6} {'rounds':>6} {'compared':>13} {'share':>11} {'masked':>13} "
                 + " ".join(f"{cause:>11}" for cause in CAUSES))
    for (rate, corner), rounds in groups.items():
        if not rounds:
            continue
        totals = [{key: sum(chain[key] for chain in chains.values()) for key in ("length", "compared", "masked", *CAUSES)}
                  for chains in rounds]
        lines.append(f"{rate:<8} {corner:<6} {len(rounds):>6} {spread([total['compared'] for total in totals]):>13} "
                     f"{spread([100.0 * total['compared'] / total['length'] for total in totals], '%'):>11} "
                     f"{spread([total['masked'] for total in totals]):>13} "
                     + " ".join(f"{spread([total[cause] for total in totals]):>11}" for cause in CAUSES))

    lines += ["", "compared share of each chain over the rounds of each rate and corner"]
    columns = [key for key, rounds in groups.items() if rounds]
    chains = sorted({int(chain) for rounds in groups.values() for chains in rounds for chain in chains})
    lines.append(f"{'chain':>5} {'length':>6} " + " ".join(f"{rate + ' ' + corner:>13}" for rate, corner in columns))
    for chain in chains:
        key = str(chain)
        length = next(chains[key]["length"] for rounds in groups.values() for chains in rounds if key in chains)
        cells = [spread([100.0 * chains[key]["compared"] / length for chains in groups[column]], "%")
                 for column in columns]
        lines.append(f"{chain:>5} {length:>6} " + " ".join(f"{cell:>13}" for cell in cells))

    lines += [f"error: {error}" for error in errors]
    text = "\n".join(lines)
    Path(arguments.out).write_text(text + "\n")
    print(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
