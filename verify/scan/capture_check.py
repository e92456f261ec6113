import argparse
import json
import sys
from collections import Counter
from pathlib import Path

CAPTURE_PULSES = 2
RECORDED = 8
REPORTED = 5


class Missing(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.exists():
        raise Missing(f"{path.name} is missing")
    return [line.strip() for line in path.read_text().splitlines()
            if line.strip() and not line.strip().startswith(("//", "@"))]


def read_bits(path, count):
    bits = read_lines(path)
    if len(bits) != count or any(bit not in ("0", "1", "x", "z") for bit in bits):
        raise Missing(f"{Path(path).name} holds {len(bits)} values, expected {count} bits")
    return bits


def read_pulses(path, domains):
    pulses = {}
    for line in read_lines(path):
        fields = line.split()
        domain, count = int(fields[0]), int(fields[1])
        edges = [float(value) for value in fields[2:]]
        if len(edges) != 2 * min(count, RECORDED):
            raise Missing(f"{Path(path).name}: domain {domain} lists {len(edges) // 2} pulses of {count}")
        pulses[domain] = (count, edges[0::2])
    if sorted(pulses) != list(range(len(domains))):
        raise Missing(f"{Path(path).name} does not list every domain")
    return pulses


class Round:
    """The files of one capture: the run's own state before and after it, the
    two reference orders and the unloaded bits."""

    def __init__(self, folder, number, model, chains):
        prefix = Path(folder) / f"round_{number}"
        elements = model["elements"]
        self.flops = sum(1 for element in elements if element["kind"] in ("scan", "flop"))
        self.pulses = read_pulses(f"{prefix}.pulses", model["domains"])
        self.loaded = read_bits(f"{prefix}.loaded.states", self.flops)
        self.captured = read_bits(f"{prefix}.captured.states", self.flops)
        self.orders = {}
        for order in ("seen", "serial"):
            states = read_bits(f"{prefix}.{order}.states", self.flops)
            changed = read_bits(f"{prefix}.{order}.changed", len(elements))
            self.orders[order] = (states, [bit == "1" for bit in changed])
        self.macro_changed = self.macros(prefix, elements)
        self.unload = {}
        for line in read_lines(f"{prefix}.unload"):
            chain, _, bits = line.partition(" ")
            self.unload[int(chain)] = bits.strip()
        for chain in chains:
            if len(self.unload.get(chain["chain"], "")) != chain["length"]:
                raise Missing(f"round_{number}.unload: chain {chain['chain']} does not hold {chain['length']} bits")

    def macros(self, prefix, elements):
        changed = {}
        registers = {stage: read_lines(f"{prefix}.{stage}.registers") for stage in ("loaded", "captured")}
        row = 0
        for index, element in enumerate(elements):
            if element["kind"] == "memory":
                before = read_lines(f"{prefix}.loaded.{index}.memory")
                after = read_lines(f"{prefix}.captured.{index}.memory")
                changed[index] = before != after
            elif element["kind"] == "register":
                if row >= len(registers["loaded"]) or row >= len(registers["captured"]):
                    raise Missing(f"round registers list fewer than {row + 1} values")
                changed[index] = registers["loaded"][row] != registers["captured"][row]
                row += 1
        return changed


def ambiguous(elements, may_change, constant=()):
    """Elements whose value after the first and after the second pulse can
    depend on the order of the domains.

    A source of another domain that may change makes the element take either
    value at both pulses, and so does such a source behind an asynchronous set
    or clear, which can change the element at any time and so also counts as
    a changing source of another domain for its own readers. A source of the
    element's own domain that took either value at the first pulse passes that
    on at the second. What may change grows with what is ambiguous, until
    nothing is added. A held flop is constant and never added."""
    may_change = [may and index not in constant for index, may in enumerate(may_change)]
    unsettled = [False] * len(elements)
    while True:
        before = unsettled
        unsettled = [any(may_change[source] and (elements[source]["clock"] != element["clock"] or unsettled[source])
                         for source in element["async_sources"]) for element in elements]
        crossing = [unsettled[index] or any((elements[source]["clock"] != element["clock"] and may_change[source])
                                            or unsettled[source] for source in element["sources"])
                    for index, element in enumerate(elements)]
        second = [crossing[index] or any(crossing[source] and elements[source]["clock"] == element["clock"]
                                         for source in element["sources"] + element["async_sources"])
                  for index, element in enumerate(elements)]
        grown = [(may or late) and index not in constant for index, (may, late) in enumerate(zip(may_change, second))]
        if grown == may_change and unsettled == before:
            return crossing, second, may_change, unsettled
        may_change = grown


def reason(elements, state, may_change, unsettled):
    """Why a masked flop is masked, and the domains that reach it."""
    element = elements[state]
    direct = {elements[source]["clock"] for source in element["sources"] + element["async_sources"]
              if elements[source]["clock"] != element["clock"] and may_change[source]}
    if direct:
        return "crossing", direct
    cleared = {elements[first]["clock"] for source in element["sources"] if unsettled[source]
               for first in elements[source]["async_sources"]
               if may_change[first] and elements[first]["clock"] != elements[source]["clock"]}
    if any(unsettled[source] for source in element["sources"]):
        return "set/clear", cleared
    return "behind", set()


def check_round(label, number, capture, model, chains, index, lines):
    elements = model["elements"]
    domains = model["domains"]
    capture_roots = {domain["root"] for domain in domains}
    failures = 0

    # pulses at the mux outputs
    text = []
    for number_domain, domain in enumerate(domains):
        count, rises = capture.pulses[number_domain]
        first = f" ({rises[0] / 1000:.3f} ns" if rises else ""
        first += f", {(rises[1] - rises[0]) / 1000:.3f} ns apart)" if len(rises) > 1 else ")" if rises else ""
        text.append(f"{domain['name']} {count}{first}")
        if count != CAPTURE_PULSES:
            failures += 1
    lines.append(f"{label} round {number}: pulses at the mux outputs, first rise after the load: {', '.join(text)}")
    for number_domain, domain in enumerate(domains):
        if capture.pulses[number_domain][0] != CAPTURE_PULSES:
            lines.append(f"error: {domain['name']} gave {capture.pulses[number_domain][0]} pulses, "
                         f"expected {CAPTURE_PULSES}")

    # what may change in the capture: anything the run or either reference
    # order changed, and every element on a clock outside the capture domains
    may_change = []
    for position, element in enumerate(elements):
        if element["clock"] not in capture_roots:
            may_change.append(True)
        elif position < capture.flops:
            may_change.append(capture.loaded[position] != capture.captured[position]
                              or any(order[1][position] for order in capture.orders.values()))
        else:
            may_change.append(capture.macro_changed[position]
                              or any(order[1][position] for order in capture.orders.values()))
    # held flops: loaded with the model's values and kept through the capture
    held = model["held"]
    constant = {}
    for entry in held["flops"]:
        position = entry["element"]
        values = {"loaded": capture.loaded[position], "captured": capture.captured[position],
                  **{order: states[position] for order, (states, _) in capture.orders.items()}}
        found = [f"{stage} {value}" for stage, value in values.items() if value != str(entry["value"])]
        found += [f"changed in the {order} order" for order, (_, flags) in capture.orders.items() if flags[position]]
        if found:
            lines.append(f"error: held flop {entry['name']} should stay {entry['value']}, found {', '.join(found)}")
            failures += 1
        constant[position] = entry["value"]
    lines.append(f"held: {len(constant)} flops at the model's values, so the sets and clears of "
                 f"{len(held['cleared'])} flops from other domains stay inactive")
    _, second, may_change, unsettled = ambiguous(elements, may_change, constant)

    seen = capture.orders["seen"][0]
    serial = capture.orders["serial"][0]
    columns = ("compared", "masked", "crossing", "set/clear", "behind", "mismatches", "unknown")
    lines.append(f"{'chain':>5} {'length':>6} " + " ".join(f"{column:>{len(column)}}" for column in columns)
                 + f" {'share':>6}")
    totals = Counter()
    sources = Counter()
    reported = []
    per_chain = {}
    for chain in chains:
        bits = capture.unload[chain["chain"]]
        length = chain["length"]
        counts = Counter()
        for position, flop in enumerate(chain["flops"]):
            state = index[flop["name"]]
            bit = length - 1 - position
            unloaded = bits[bit]
            if unloaded not in "01":
                counts["unknown"] += 1
            if second[state]:
                why, reaching = reason(elements, state, may_change, unsettled)
                counts["masked"] += 1
                counts[why] += 1
                counts["differ_masked"] += seen[state] != serial[state]
                for domain in reaching:
                    sources[(elements[state]["clock"], why, domain)] += 1
                continue
            counts["compared"] += 1
            if seen[state] not in "01":
                counts["reference_unknown"] += 1
                continue
            if seen[state] != serial[state]:
                counts["differ"] += 1
            expected = str(int(seen[state]) ^ flop["out_parity"])
            if unloaded in "01" and unloaded != expected:
                counts["mismatches"] += 1
                if len(reported) < REPORTED:
                    reported.append(f"chain {chain['chain']} bit {bit} ({flop['name']}): unloaded {unloaded}, "
                                    f"expected {expected}")
        lines.append(f"{chain['chain']:>5} {length:>6} " + " ".join(f"{counts[column]:>{len(column)}}" for column in columns)
                     + f" {share(counts['compared'], length):>6}")
        totals.update(counts)
        totals["length"] += length
        per_chain[chain["chain"]] = {"length": length, **{column: counts[column] for column in columns}}

    lines.append(f"{'all':>5} {totals['length']:>6} " + " ".join(f"{totals[column]:>{len(column)}}" for column in columns)
                 + f" {share(totals['compared'], totals['length']):>6}")
    names = {domain["root"]: domain["name"] for domain in domains}
    if sources:
        pairs = ", ".join(f"{names.get(flop, flop)} {why} from {names.get(source, source)} {count}"
                          for (flop, why, source), count in sorted(sources.items()))
        lines.append(f"masked flops by the changing domain that reaches them: {pairs}")
    lines.append(f"the two reference orders differ on {totals['differ_masked']} masked and {totals['differ']} "
                 f"compared flops")
    lines += [f"mismatch: {text}" for text in reported]
    for key, message in (("mismatches", "unloaded bits differ from the reference"),
                         ("unknown", "unloaded bits are unknown"),
                         ("reference_unknown", "compared bits are unknown in the reference"),
                         ("differ", "compared bits differ between the two reference orders")):
        if totals[key]:
            lines.append(f"error: {totals[key]} {message}")
            failures += 1
    return failures, per_chain


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="compare the unloaded capture with the two-pulse reference")
    parser.add_argument("--chains", required=True, help="chains.json of the trace")
    parser.add_argument("--state", required=True, help="state.json of the capture model")
    parser.add_argument("--run", required=True, help="folder of one run's capture files")
    parser.add_argument("--label", required=True, help="name of the run in the report")
    parser.add_argument("--json", help="file of the counts per round and chain, for the summary")
    arguments = parser.parse_args()

    chains = json.loads(Path(arguments.chains).read_text())["chains"]
    model = json.loads(Path(arguments.state).read_text())
    index = {element["name"]: position for position, element in enumerate(model["elements"])}
    missing = [flop["name"] for chain in chains for flop in chain["flops"] if flop["name"] not in index]
    lines = []
    failures = 0
    counts = []
    if "held" not in model:
        lines.append("error: state.json lists no held flops")
        failures += 1
    if missing:
        lines.append(f"error: {len(missing)} chain flops are not in the capture model, first {missing[0]}")
        failures += 1
    rounds = 0
    try:
        rounds = int(read_lines(Path(arguments.run) / "rounds")[0])
        if rounds < 1:
            raise Missing("the run has no capture round")
        for number in range(rounds if not missing and "held" in model else 0):
            capture = Round(arguments.run, number, model, chains)
            found, per_chain = check_round(arguments.label, number, capture, model, chains, index, lines)
            failures += found
            counts.append(per_chain)
    except (Missing, ValueError, IndexError) as error:
        lines.append(f"error: {error}")
        failures += 1
    lines.append(f"capture check {arguments.label}: {'PASS' if failures == 0 else 'FAIL'} ({rounds} rounds)")
    print("\n".join(lines))
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"label": arguments.label, "result": "FAIL" if failures else "PASS",
                                                    "rounds": counts}, indent=1))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
