import argparse
import re
import sys


def read_facts(path):
    units, stripes = None, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["units"]:
            units = int(words[1])
        elif words[:1] == ["stripe"]:
            stripes.append(tuple(int(word) for word in words[1:5]))
    if units is None:
        sys.exit(f"{path}: no units line")
    return units, stripes


def subtract(rect, hole):
    """Parts of rect outside hole, in up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    parts = []
    if hx0 > x0:
        parts.append((x0, y0, hx0, y1))
    if hx1 < x1:
        parts.append((hx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, hx0), min(x1, hx1)
    if hy0 > y0:
        parts.append((middle_x0, y0, middle_x1, hy0))
    if hy1 < y1:
        parts.append((middle_x0, hy1, middle_x1, y1))
    return parts


def microns(value, units):
    return f"{value / units:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, stripes = read_facts(args.facts)
    if not stripes:
        sys.exit(f"{args.facts}: no stripe of {args.layer} to leave free")
    text = open(args.lef).read()

    # the obstruction block of the macro, layer by layer
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        sys.exit(f"{args.lef}: no OBS block")
    layers, current = {}, None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
            layers.setdefault(current, [])
        elif words[:1] == ["RECT"]:
            layers[current].append(tuple(round(float(word) * units) for word in words[1:5]))
        elif words:
            sys.exit(f"{args.lef}: unexpected line in OBS: {line.strip()}")
    if args.layer not in layers:
        sys.exit(f"{args.lef}: {args.layer} is not obstructed")

    rects = layers[args.layer]
    for stripe in stripes:
        rects = [part for rect in rects for part in subtract(rect, stripe)]
    layers[args.layer] = sorted(rects)

    lines = ["  OBS"]
    for layer, rects in layers.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(microns(value, units) for value in rect)} ;" for rect in rects]
    lines.append("  END")
    text = text[:match.start()] + "\n" + "\n".join(lines) + "\n" + text[match.end():]
    open(args.output, "w").write(text)
    print(f"{args.output}: {len(stripes)} stripes of {args.layer} left free, {len(layers[args.layer])} "
          f"obstructions on {args.layer}")


if __name__ == "__main__":
    main()
