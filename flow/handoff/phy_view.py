import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from merge_views import Group, parse


def port_widths(netlist, module):
    """Width of each port of the module, from its declarations."""
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        high, low = match.group(2), match.group(3)
        widths[match.group(4)] = (match.group(1), abs(int(high) - int(low)) + 1 if high else 0)
    return widths


def budgets(sdc_files, quad, ports, clocks):
    """The input delays that the constraints give the quad's PHY data ports: {view clock pin: (early, late)}."""
    found = {}
    for path in sdc_files:
        for line in open(path):
            match = re.match(r"set_input_delay (.*?) \[get_ports \{?([^}\]]*)\}?\]\s*$", line)
            if not match:
                continue
            patterns = match.group(2).split()
            covered = {port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)}
            if not covered:
                continue
            words = match.group(1).split()
            clock = words[words.index("-clock") + 1] if "-clock" in words else None
            if clock not in clocks:
                continue
            if covered != set(ports):
                sys.exit(f"{path}: the PHY ports of quad {quad} do not share one input delay: {line.strip()}")
            values = [word for word in words if re.fullmatch(r"-?[0-9.]+", word)]
            sides = [side for side, flag in (("early", "-min"), ("late", "-max")) if flag in words] or ["early", "late"]
            for side in sides:
                if found.setdefault(clocks[clock], {}).setdefault(side, float(values[0])) != float(values[0]):
                    sys.exit(f"{path}: two {side} delays for {clock}")
    for pin, sides in found.items():
        if set(sides) != {"early", "late"}:
            sys.exit(f"the constraints give quad {quad} only {' and '.join(sides)} delays on {pin}")
    return {pin: (sides["early"], sides["late"]) for pin, sides in found.items()}


def driver_transitions(libraries, cell, pin):
    """Rise and fall transition of the driving cell's output over its load index, at the least input transition."""
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        if not re.search(rf"cell\s*\(\s*{re.escape(cell)}\s*\)", text):
            continue
        items, _ = parse(text)
        library = next(item for item in items if isinstance(item, Group) and item.head.startswith("library"))
        owner = next(item for item in library.items if isinstance(item, Group) and re.fullmatch(rf"cell\s*\(\s*{re.escape(cell)}\s*\)", item.head))
        output = next(item for item in owner.items if isinstance(item, Group) and re.fullmatch(rf"pin\s*\(\s*{re.escape(pin)}\s*\)", item.head))
        timing = next(item for item in output.items if isinstance(item, Group) and item.head.startswith("timing"))
        tables = {}
        for table in timing.items:
            if not isinstance(table, Group) or not table.head.split("(")[0].strip() in ("rise_transition", "fall_transition"):
                continue
            text_of = " ".join(entry for entry in table.items if isinstance(entry, str))
            loads = re.search(r'index_2\s*\(\s*"([^"]*)"', text_of).group(1)
            rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*)\)", text_of, re.S).group(1))
            tables[table.head.split("(")[0].strip()] = (loads.replace(" ", ""), rows[0].replace(" ", ""))
        if set(tables) != {"rise_transition", "fall_transition"}:
            sys.exit(f"{path}: {cell}/{pin} has no transition tables")
        nominal = [item for item in library.items if isinstance(item, str) and item.startswith("nom_")]
        return path, tables, nominal
    sys.exit(f"no library holds {cell}")


def liberty(name, pins, widths, arcs, transitions, nominal, driver):
    loads = transitions["rise_transition"][0]
    lines = [
        f"library ({name}) {{",
        f'  comment : "outputs of one PHY quad with the input delays of the block\'s constraints, driven like {driver}";',
        "  /* Early times stand in the groups with an sdf_cond. */",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  capacitive_load_unit (1,fF);",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        *[f"  {item}" for item in nominal],
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  lu_table_template (load) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{loads}");',
        "  }",
    ]
    for pin in pins:
        if widths[pin] > 1:
            lines += [
                f"  type ({pin}) {{",
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {widths[pin]};",
                f"    bit_from : {widths[pin] - 1};",
                "    bit_to : 0;",
                "  }",
            ]
    lines += [f"  cell ({name}) {{", "    area : 0;", "    dont_use : true;", "    dont_touch : true;"]
    for pin in pins:
        head = f"bus ({pin})" if widths[pin] > 1 else f"pin ({pin})"
        lines.append(f"    {head} {{")
        if widths[pin] > 1:
            lines.append(f"      bus_type : {pin};")
        lines.append("      direction : output;")
        for clock, (early, late) in arcs.get(pin, {}).items():
            for delay, condition in ((late, None), (early, "1'b1")):
                lines += ["      timing () {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
                if condition:
                    lines.append(f'        sdf_cond : "{condition}";')
                for edge in ("rise", "fall"):
                    lines += [f"        cell_{edge} (scalar) {{", f'          values ("{delay:g}");', "        }"]
                    table_loads, row = transitions[f"{edge}_transition"]
                    lines += [f"        {edge}_transition (load) {{", f'          values ("{row}");', "        }"]
                lines.append("      }")
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def verilog(name, pins, widths):
    lines = [f"module {name} ("]
    for index, pin in enumerate(pins):
        width = f"[{widths[pin] - 1}:0] " if widths[pin] > 1 else ""
        lines.append(f"  output {width}{pin}{',' if index < len(pins) - 1 else ''}")
    lines += [");", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--ports", required=True, help="block port=view pin pairs, {q} for the quad, in view order")
    parser.add_argument("--quads", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    pairs = [pair.split("=") for pair in args.ports.split()]
    pins = [pin for _, pin in pairs]
    widths_of = port_widths(args.netlist, args.design)

    # every quad must see the same ports and budgets, which the view then gives
    views = []
    for quad in range(args.quads):
        ports = {port.format(q=quad): pin for port, pin in pairs}
        missing = [port for port in ports if port not in widths_of]
        if missing:
            sys.exit(f"{args.netlist}: {args.design} has no port {', '.join(missing)}")
        widths = {pin: widths_of[port][1] for port, pin in ports.items()}
        clocks = {port: pin for port, pin in ports.items() if widths_of[port][1] == 0 and port.startswith("lnk_")}
        data = [port for port in ports if port not in clocks]
        windows = budgets(args.sdc, quad, data, clocks)
        if set(windows) != set(clocks.values()):
            sys.exit(f"the constraints time quad {quad}'s PHY ports on {sorted(windows)}, not on {sorted(clocks.values())}")
        views.append((widths, windows))
    if any(view != views[0] for view in views):
        sys.exit("the quads differ in their PHY ports or budgets")
    widths, windows = views[0]

    # the driver that the constraints put on every input
    drivers = set()
    for path in args.sdc:
        for line in open(path):
            match = re.match(r"set_driving_cell -lib_cell (\S+) -pin (\S+) ", line)
            if match:
                drivers.add(match.groups())
    if len(drivers) != 1:
        sys.exit(f"the constraints name {len(drivers)} driving cells, not one")
    cell, pin = drivers.pop()
    source, transitions, nominal = driver_transitions(args.libraries.split(), cell, pin)

    data_pins = [pin for pin in pins if pin not in windows]
    arcs = {pin: windows for pin in data_pins}
    Path(args.liberty).write_text(liberty(args.name, pins, widths, arcs, transitions, nominal, cell))
    Path(args.verilog).write_text(verilog(args.name, pins, widths))
    for clock, (early, late) in windows.items():
        print(f"{args.name}: {', '.join(data_pins)} valid {early:g} to {late:g} ps after {clock}")
    print(f"{args.name}: outputs driven like {cell}/{pin} of {Path(source).name}")


if __name__ == "__main__":
    main()
