import argparse
import csv
import struct
import zlib


def colour(value):
    """Blue through green and yellow to red, 0 to 100 percent."""
    stops = [(0, (20, 30, 120)), (50, (40, 170, 80)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return bytes(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    cells = {}
    with open(args.map) as file:
        for row in csv.DictReader(file):
            x0, y0 = float(row["x0"]), float(row["y0"])
            cells[(x0, y0)] = float(row["value (%)"])
    xs = sorted({x for x, _ in cells})
    ys = sorted({y for _, y in cells})
    column = {x: index for index, x in enumerate(xs)}
    line = {y: index for index, y in enumerate(ys)}
    width, height = len(xs) * args.scale, len(ys) * args.scale
    pixels = [bytearray(b"\x00\x00\x00" * width) for _ in range(height)]
    for (x, y), value in cells.items():
        rgb = colour(value)
        for dy in range(args.scale):
            row = pixels[height - 1 - (line[y] * args.scale + dy)]
            for dx in range(args.scale):
                start = 3 * (column[x] * args.scale + dx)
                row[start:start + 3] = rgb

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(args.output, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        file.write(chunk(b"IEND", b""))
    over = sum(1 for value in cells.values() if value > 100.0)
    print(f"{len(cells)} gcells, {over} over 100%, worst {max(cells.values()):.1f}%")


if __name__ == "__main__":
    main()
