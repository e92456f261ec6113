#!/usr/bin/env python3
"""Outline abstract and budget timing model of lrm_quad, for the top ahead of the partition's layout."""

import argparse
import json

SOUTH_SHARED = ("lnk_full_clk", "lnk_red_clk", "scan_clk", "rst_lnk_n", "rst_por_n")
LANE_PREFIXES = ("phy_", "lane_", "sts_")
CLOCKS = ("lnk_full_clk", "lnk_red_clk", "scan_clk", "core_clk")

# asap7 tracks and strap sizes
PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192
STRAP_LAYER = "M6"
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 4.32
STRAP_OFFSET = 1.504
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6")

# the partition's port budgets in ps: its constraints give the top 50% of each link period for the phy pins
# and 60% of the core period for the core side, and the partition the rest
LINK_PERIODS = {"lnk_full_clk": 1000, "lnk_red_clk": 1600, "scan_clk": 10000}
CORE_PERIOD = 1000
PHY_SHARE = 0.5
CORE_SHARE = 0.6
UNTIMED = ("lnk_full_clk", "lnk_red_clk", "scan_clk", "core_clk", "rst_lnk_n", "rst_por_n", "scan_en", "cfg_rate")


def read_ports(json_path, module):
    design = json.load(open(json_path))
    ports = design["modules"][module]["ports"]
    bits = []
    for name, port in ports.items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        for index in range(width):
            label = name if width == 1 else f"{name}[{offset + index}]"
            bits.append({"name": name, "label": label, "index": index, "width": width,
                         "direction": port["direction"]})
    return bits


def lane_of(bit, lanes):
    if not bit["name"].startswith(LANE_PREFIXES) or bit["width"] % lanes or bit["width"] < lanes:
        return None
    return bit["index"] * lanes // bit["width"]


def track(x):
    return PIN_OFFSET + round((x - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH


def spread(labels, left, right):
    """Centres on tracks, spread evenly over [left, right)."""
    if not labels:
        return {}
    step = (right - left) / len(labels)
    return {label: track(left + (i + 0.5) * step) for i, label in enumerate(labels)}


def place(bits, width, lanes, centre_share):
    slice_width = width / lanes
    centre = width / 2
    gap = centre_share * width / 2
    south, north = {}, {}

    # lane slices on both edges
    for edge, wanted in ((south, lambda b: b["name"].startswith("phy_")),
                         (north, lambda b: not b["name"].startswith("phy_"))):
        for lane in range(lanes):
            left = lane * slice_width
            right = (lane + 1) * slice_width
            # the slices next to the centre give way to the shared pins
            if lane == lanes // 2 - 1:
                right = centre - gap
            if lane == lanes // 2:
                left = centre + gap
            labels = [b["label"] for b in bits if wanted(b) and lane_of(b, lanes) == lane]
            edge.update(spread(labels, left, right))

    # shared pins around the centre, with core_clk and the link clocks in the middle
    south_shared = [b["label"] for b in bits if b["name"] in SOUTH_SHARED]
    south.update(spread(south_shared, centre - gap, centre + gap))
    north_shared = [b["label"] for b in bits
                    if lane_of(b, lanes) is None and b["name"] not in SOUTH_SHARED and b["name"] != "core_clk"]
    half = len(north_shared) // 2
    north.update(spread(north_shared[:half], centre - gap, centre - PIN_PITCH * 4))
    north.update(spread(north_shared[half:], centre + PIN_PITCH * 4, centre + gap))
    north["core_clk"] = track(centre)

    placed = set(south) | set(north)
    missing = [b["label"] for b in bits if b["label"] not in placed]
    if missing:
        raise SystemExit(f"quad_abstract: no place for {missing}")
    return south, north


def pin_text(bit, layer, rect):
    use = "CLOCK" if bit["name"] in CLOCKS else "SIGNAL"
    return (f"  PIN {bit['label']}\n"
            f"    DIRECTION {bit['direction'].upper()} ;\n"
            f"    USE {use} ;\n"
            f"    PORT\n"
            f"      LAYER {layer} ;\n"
            f"        RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;\n"
            f"    END\n"
            f"  END {bit['label']}\n")


def supply_text(net, use, rects):
    lines = [f"  PIN {net}\n", "    DIRECTION INOUT ;\n", f"    USE {use} ;\n", "    PORT\n",
             f"      LAYER {STRAP_LAYER} ;\n"]
    lines += [f"        RECT {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;\n" for r in rects]
    lines += ["    END\n", f"  END {net}\n"]
    return "".join(lines)


def constraint_text(related, kind, value):
    return (f"      timing() {{\n        related_pin : \"{related}\";\n        timing_type : {kind};\n"
            f"        rise_constraint(scalar) {{ values(\"{value:g}\"); }}\n"
            f"        fall_constraint(scalar) {{ values(\"{value:g}\"); }}\n      }}\n")


def output_text(related, value):
    return (f"      timing() {{\n        related_pin : \"{related}\";\n        timing_type : rising_edge;\n"
            f"        cell_rise(scalar) {{ values(\"{value:g}\"); }}\n"
            f"        cell_fall(scalar) {{ values(\"{value:g}\"); }}\n"
            f"        rise_transition(scalar) {{ values(\"20\"); }}\n"
            f"        fall_transition(scalar) {{ values(\"20\"); }}\n      }}\n")


def arcs(name, index, direction):
    """Timing groups of one port bit under the partition's budgets; scan chain 0 runs on the link tree."""
    if name in UNTIMED:
        return ""
    if name.startswith("phy_"):
        clocks = {clock: (1 - PHY_SHARE) * period for clock, period in LINK_PERIODS.items()}
    elif name.startswith("scan_") and index == 0:
        clocks = {clock: (1 - CORE_SHARE) * period for clock, period in LINK_PERIODS.items()}
    else:
        clocks = {"core_clk": (1 - CORE_SHARE) * CORE_PERIOD}
    if direction == "output":
        return "".join(output_text(clock, budget) for clock, budget in clocks.items())
    return "".join(constraint_text(clock, "setup_rising", budget) + constraint_text(clock, "hold_rising", 0)
                   for clock, budget in clocks.items())


def liberty_text(module, bits, area):
    ports = {}
    for bit in bits:
        ports.setdefault(bit["name"], []).append(bit)
    widths = sorted({port[0]["width"] for port in ports.values() if port[0]["width"] > 1})
    text = [f"library({module}_budget) {{\n", "  delay_model : table_lookup;\n", '  time_unit : "1ps";\n',
            '  voltage_unit : "1V";\n', '  current_unit : "1mA";\n', '  leakage_power_unit : "1nW";\n',
            '  pulling_resistance_unit : "1kohm";\n', "  capacitive_load_unit (1, ff);\n",
            "  nom_process : 1;\n", "  nom_voltage : 0.63;\n", "  nom_temperature : 100;\n",
            "  input_threshold_pct_rise : 50;\n", "  input_threshold_pct_fall : 50;\n",
            "  output_threshold_pct_rise : 50;\n", "  output_threshold_pct_fall : 50;\n",
            "  slew_lower_threshold_pct_rise : 10;\n", "  slew_lower_threshold_pct_fall : 10;\n",
            "  slew_upper_threshold_pct_rise : 90;\n", "  slew_upper_threshold_pct_fall : 90;\n"]
    for width in widths:
        text.append(f"  type(bus{width}) {{\n    base_type : array;\n    data_type : bit;\n    bit_width : {width};\n"
                    f"    bit_from : {width - 1};\n    bit_to : 0;\n    downto : true;\n  }}\n")
    text.append(f"  cell({module}) {{\n    area : {area:.3f};\n")
    for name, port in ports.items():
        first = port[0]
        direction = first["direction"]
        text.append(f"    {'bus' if first['width'] > 1 else 'pin'}({name}) {{\n")
        if first["width"] > 1:
            text.append(f"      bus_type : bus{first['width']};\n")
        text.append(f"      direction : {direction};\n")
        if direction == "input":
            text.append("      capacitance : 1;\n")
        if name in CLOCKS:
            text.append("      clock : true;\n")
        if len({arcs(name, bit["index"], direction) for bit in port}) == 1:
            text.append(arcs(name, 0, direction))
        else:
            for bit in port:
                text.append(f"      pin({bit['label']}) {{\n{arcs(name, bit['index'], direction)}      }}\n")
        text.append("    }\n")
    text.append("  }\n}\n")
    return "".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ports", required=True, help="design JSON that holds the partition's ports")
    parser.add_argument("--module", default="lrm_quad")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--centre-share", type=float, default=0.08,
                        help="share of the width around the centre that the shared pins take")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", help="also write a timing model from the partition's port budgets")
    args = parser.parse_args()

    bits = read_ports(args.ports, args.module)
    lanes = next(b["width"] for b in bits if b["name"] == "phy_rx_valid")
    south, north = place(bits, args.width, lanes, args.centre_share)

    text = ["VERSION 5.8 ;\n", 'BUSBITCHARS "[]" ;\n', 'DIVIDERCHAR "/" ;\n',
            f"MACRO {args.module}\n", "  CLASS BLOCK ;\n", f"  FOREIGN {args.module} 0 0 ;\n",
            "  ORIGIN 0 0 ;\n", f"  SIZE {args.width:.3f} BY {args.height:.3f} ;\n", "  SYMMETRY X Y ;\n"]

    for bit in bits:
        if bit["label"] in south:
            x = south[bit["label"]]
            rect = (x - PIN_WIDTH / 2, 0.0, x + PIN_WIDTH / 2, PIN_DEPTH)
        else:
            x = north[bit["label"]]
            rect = (x - PIN_WIDTH / 2, args.height - PIN_DEPTH, x + PIN_WIDTH / 2, args.height)
        text.append(pin_text(bit, PIN_LAYER, rect))

    # supply straps across the whole width, as the partition grid leaves them
    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    while y + 2 * STRAP_WIDTH + STRAP_SPACING < args.height - STRAP_OFFSET:
        straps["VDD"].append((0.0, y, args.width, y + STRAP_WIDTH))
        low = y + STRAP_WIDTH + STRAP_SPACING
        straps["VSS"].append((0.0, low, args.width, low + STRAP_WIDTH))
        y += STRAP_PITCH
    text.append(supply_text("VDD", "POWER", straps["VDD"]))
    text.append(supply_text("VSS", "GROUND", straps["VSS"]))

    text.append("  OBS\n")
    for layer in OBSTRUCTED:
        text.append(f"    LAYER {layer} ;\n      RECT 0.000 0.000 {args.width:.3f} {args.height:.3f} ;\n")
    text.append("  END\n")
    text.append(f"END {args.module}\n\nEND LIBRARY\n")

    with open(args.out, "w") as out:
        out.write("".join(text))
    if args.liberty:
        with open(args.liberty, "w") as out:
            out.write(liberty_text(args.module, bits, args.width * args.height))


if __name__ == "__main__":
    main()
