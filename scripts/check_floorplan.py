#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    values = [float(word) for word in words[1:5]]
                    pins[macro][pin] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = text.split(" ")[0]
                statement = []
            elif text.startswith("END ") and section and text.split()[1] == section:
                section = None
            elif section:
                statement.append(text)
                if text.endswith(";"):
                    parse_statement(design, section, " ".join(statement))
                    statement = []
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS" and text.startswith("-"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        design["components"][unescape(name)] = (master, location)
    elif section == "PINS" and text.startswith("-"):
        name = unescape(text.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            (int(place.group(2)), int(place.group(3))) if place else None,
        )
    elif section == "NETS" and text.startswith("-"):
        name = unescape(text.split()[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)", text):
            design["special_layers"].add(layer)
    elif section == "BLOCKAGES" and text.startswith("- LAYER"):
        layer = text.split()[2]
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        for rect in rects:
            design["blockages"].append((layer, [int(value) for value in rect]))


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, name, passed, detail):
        status = "pass" if passed else "FAIL"
        self.lines.append(f"{status:4} {name}: {detail}")
        if not passed:
            self.failures.append(name)


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def layer_index(layer):
    return LAYER_ORDER.index(layer)


def trace_chains(design, sizes):
    drivers = {}
    sinks = {}
    repeaters = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[(inst, pin)] = net
            if pin == "SI":
                sinks.setdefault(net, []).append(inst)
            if pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][inst][0]):
                repeaters.setdefault(net, []).append(inst)

    # placement's repair may put a buffer between two flops of a chain
    def next_net(net):
        for _ in range(8):
            if net in sinks:
                return net
            found = [drivers.get((inst, "Y")) for inst in repeaters.get(net, [])]
            found = [item for item in found if item]
            ahead = [item for item in found if item in sinks or item in repeaters]
            if not ahead:
                return net
            net = ahead[0]
        return net
    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets.setdefault(pin, []).append(net)
    chains = {}
    for port, nets in port_nets.items():
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        chain = int(match.group(1))
        order = []
        net = next_net(nets[0])
        seen = set()
        while net in sinks and len(sinks[net]) == 1:
            inst = sinks[net][0]
            if inst in seen:
                break
            seen.add(inst)
            order.append(inst)
            net = drivers.get((inst, "QN")) or drivers.get((inst, "Q"))
            if net is None:
                break
            net = next_net(net)
        ends = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
        chains[chain] = (order, f"scan_out[{chain}]" in ends)
    return chains


def clock_net_of(design, inst):
    for net, connections in design["nets"].items():
        if (inst, "CLK") in connections:
            return net
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["quad", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--limits", help="locked limits file of the level")
    arguments = parser.parse_args()

    targets = {
        "quad": {
            "limits": "signoff/lrm_quad.limits.toml",
            "utilization": (51.0, 57.0),
            "aspect": (1.95, 2.05),
            "halo_um": 1.0,
            "south": [r"phy_rx_", r"lnk_full_clk$", r"lnk_red_clk$", r"scan_clk$", r"rst_lnk_n$", r"rst_por_n$"],
            "south_centre": [r"lnk_full_clk$", r"lnk_red_clk$", r"scan_clk$", r"rst_lnk_n$", r"rst_por_n$"],
            "north_centre": [r"core_clk$"],
            "macro_pin_edge": {"fakeregfile_32x46": "west"},
            "chains": 2,
        },
        "top": {
            "limits": "signoff/salalah_lrm.limits.toml",
            "utilization": None,
            "aspect": None,
            "halo_um": 1.0,
            "south": [r"phy\d_rx_", r"lnk_full_clk_\d$", r"lnk_red_clk_\d$", r"rst_lnk_n_\d$"],
            "north": [r"out_valid$", r"out_data", r"out_slot", r"core_clk$"],
            "west": [r"reg_", r"rst_core_n$", r"sched_sync$", r"scan_", r"test_mode$", r"rst_reg_n$", r"rst_por_n$"],
            "north_centre": [r"core_clk$"],
            "macro_pin_edge": {},
            "chains": 10,
        },
    }[arguments.level]

    report = Report()
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    lef_files = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    sizes, macro_pins = read_lef_sizes([path for path in lef_files if "tech" not in path])

    # outline and utilization
    if targets["aspect"]:
        aspect = die_width / die_height
        low, high = targets["aspect"]
        report.check("aspect", low <= aspect <= high, f"{die_width:.2f} x {die_height:.2f} um, ratio {aspect:.3f}")
    cell_area = 0.0
    macros = []
    missing = set()
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros.append((name, master, location, width, height))
        elif not master.startswith("TAPCELL") and location:
            cell_area += width * height
    report.check("masters", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    if targets["utilization"]:
        macro_area = sum(width * height for _, _, _, width, height in macros)
        core_area = (die_width - 2 * 1.08) * (die_height - 2 * 1.08)
        utilization = 100.0 * (cell_area + macro_area) / core_area
        low, high = targets["utilization"]
        report.check("utilization", low <= utilization <= high, f"{utilization:.1f}% of the core")

    # macro keep-outs and orientation
    halo = targets["halo_um"] * dbu
    intruders = 0
    for name, master, location, width, height in macros:
        x, y, orientation = location
        box = (x - halo, y - halo, x + width * dbu + halo, y + height * dbu + halo)
        for other, (other_master, other_location) in design["components"].items():
            if other_location is None or other_master.startswith("fake") or other_master.startswith("TAPCELL"):
                continue
            if other_master not in sizes:
                continue
            ox, oy, _ = other_location
            ow, oh = sizes[other_master]
            if ox < box[2] and ox + ow * dbu > box[0] and oy < box[3] and oy + oh * dbu > box[1]:
                intruders += 1
        wanted = targets["macro_pin_edge"].get(master)
        if wanted:
            pin_x = sum(point[0] for point in macro_pins[master].values()) / len(macro_pins[master])
            actual = "west" if pin_x < width / 2 else "east"
            if orientation in ("FN", "MY", "S", "R180"):
                actual = "east" if actual == "west" else "west"
            report.check(f"pin edge {name}", actual == wanted, f"{master} {orientation}, pins face {actual}")
        site = round(0.054 * dbu)
        row = round(0.270 * dbu)
        on_grid = (x - die[0]) % site == 0 and (y - die[1]) % row == 0
        report.check(f"grid {name}", on_grid, f"at ({x / dbu}, {y / dbu}) on the {site}-unit site and {row}-unit row grid")
    report.check("keep-outs", intruders == 0, f"{intruders} cells within {targets['halo_um']} um of a macro")

    # pin sides
    for rule in ("south", "north", "west"):
        patterns = targets.get(rule, [])
        wrong = []
        for name, (layer, point) in design["pins"].items():
            if any(re.match(pattern, name) for pattern in patterns):
                if point is None or edge_of(point, die) != rule:
                    wrong.append(name)
        report.check(f"{rule} pins", not wrong, f"{len(wrong)} misplaced {wrong[:4]}")
    for rule, edge in (("south_centre", "south"), ("north_centre", "north")):
        wrong = []
        for name, (layer, point) in design["pins"].items():
            if any(re.match(pattern, name) for pattern in targets.get(rule, [])):
                centre = (die[0] + die[2]) / 2
                if point is None or edge_of(point, die) != edge or abs(point[0] - centre) > 0.1 * (die[2] - die[0]):
                    wrong.append(name)
        report.check(f"{rule} pins", not wrong, f"{len(wrong)} away from the centre {wrong[:4]}")
    if arguments.level == "quad":
        order = []
        for name, (layer, point) in design["pins"].items():
            match = re.match(r"phy_rx_data\[(\d+)\]", name)
            if match and point:
                order.append((int(match.group(1)), point[0]))
        ranks = [x for _, x in sorted(order)]
        report.check("lane order", ranks == sorted(ranks) and len(ranks) > 0, f"{len(ranks)} phy data pins west to east")

    # routing layers
    limits = tomllib.load(open(arguments.limits or targets["limits"], "rb"))
    top_layer = limits["routing"]["top_layer"]
    high = [name for name, (layer, _) in design["pins"].items() if layer and layer_index(layer) > layer_index(top_layer)]
    report.check("pin layers", not high, f"{len(high)} pins above {top_layer}")
    supply_high = [layer for layer in design["special_layers"] if layer_index(layer) > layer_index(top_layer)]
    report.check("supply layers", not supply_high, f"supply wires on {sorted(design['special_layers'])}, limit {top_layer}")

    # scan chains
    chains = trace_chains(design, sizes)
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    chained = set()
    for chain in range(targets["chains"]):
        order, closed = chains.get(chain, ([], False))
        clocks = {clock_net_of(design, inst) for inst in order[:: max(1, len(order) // 20)]}
        report.check(f"chain {chain}", bool(order) and closed, f"{len(order)} flops, reaches scan_out: {closed}")
        report.check(f"chain {chain} clock", len(clocks) <= 1, f"sampled clock nets {sorted(str(c) for c in clocks)}")
        chained.update(order)
        falling = [design["components"][inst][0].startswith("SDFL") for inst in order]
        behind = sum(1 for index, edge in enumerate(falling) if edge and not all(falling[:index]))
        report.check(f"chain {chain} edges", behind == 0,
                     f"{sum(falling)} falling-edge flops, {behind} of them behind a rising-edge flop")
        synchronizers = [inst for inst in order if re.search(r"u_sync|u_reset|u_link_mux|u_rate_hold", inst)]
        report.check(f"chain {chain} synchronizers", not synchronizers, f"{len(synchronizers)} synchronizer flops in the chain")
    report.check("scan flops chained", scan_flops <= chained, f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops in no chain")

    print("\n".join(report.lines))
    if report.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(report.failures)} of {len(report.lines)} items")
        return 1
    print(f"FLOORPLAN CHECK PASS: {len(report.lines)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
