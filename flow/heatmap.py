"""Heat maps of the block as PNG: global-route guide density, or a supply net's voltage."""

import argparse
import csv
import re
import struct
import zlib


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (40, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def render(grid, columns, rows, low, high, path, scale):
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            rgb = (255, 255, 255) if value is None else colour((value - low) / (high - low) if high > low else 0.0)
            for dy in range(scale):
                # Image rows run from the top, layout rows from the bottom
                y = (rows - 1 - row) * scale + dy
                start = (y * width + column * scale) * 3
                pixels[start:start + scale * 3] = bytes(rgb) * scale
    write_png(path, pixels, width, height)


def guide_density(guides, die_width, die_height, bin_um, pitch_um, free_share):
    """Nets that the global-route guides bring into each bin, over the free
    tracks on M2 to M7. A net counts once a bin and layer it touches."""
    columns, rows = int(die_width / bin_um) + 1, int(die_height / bin_um) + 1
    demand = [[0.0] * columns for _ in range(rows)]
    touched = set()
    nets = 0

    def flush():
        for row, column in ((row, column) for row, column, _ in touched):
            demand[row][column] += 1.0
        touched.clear()

    with open(guides) as lines:
        for line in lines:
            match = re.match(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d+)", line)
            if not match:
                if line.startswith(")"):
                    flush()
                    nets += 1
                continue
            layer = match.group(5)
            if layer not in pitch_um:
                continue
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in match.groups()[:4])
            for row in range(int(y1 / bin_um), min(int(y2 / bin_um), rows - 1) + 1):
                for column in range(int(x1 / bin_um), min(int(x2 / bin_um), columns - 1) + 1):
                    touched.add((row, column, layer))
    if nets == 0:
        raise SystemExit(f"no guides read from {guides}")
    capacity = sum(bin_um / pitch for pitch in pitch_um.values()) * free_share
    return [[value / capacity for value in row] for row in demand], columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["guides", "voltage"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V, for the voltage map")
    arguments = parser.parse_args()
    width, height = arguments.die

    if arguments.kind == "guides":
        # Routing pitches of the kit's M2 to M7 in um
        pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
        grid, columns, rows = guide_density(arguments.input, width, height, arguments.bin, pitch, 0.75)
        values = [value for row in grid for value in row]
        # Guides are whole gcells, wider than the tracks a net takes, so the map
        # is drawn against its own maximum; the router's overflow is the figure.
        render(grid, columns, rows, 0.0, max(values), arguments.output, 3)
        print(f"guide density: mean {sum(values) / len(values):.2f}, max {max(values):.2f} (nets per bin and layer over free tracks)")
        return

    columns, rows = int(width / arguments.bin) + 1, int(height / arguments.bin) + 1
    grid = [[None] * columns for _ in range(rows)]
    with open(arguments.input) as lines:
        for record in csv.DictReader(lines):
            x, y, volts = float(record["X location"]), float(record["Y location"]), float(record["Voltage"])
            column, row = int(x / arguments.bin), int(y / arguments.bin)
            if 0 <= column < columns and 0 <= row < rows:
                drop = abs(arguments.supply - volts)
                grid[row][column] = drop if grid[row][column] is None else max(grid[row][column], drop)
    values = [value for row in grid for value in row if value is not None]
    if not values:
        raise SystemExit(f"no voltages read from {arguments.input}")
    render(grid, columns, rows, 0.0, max(values), arguments.output, 3)
    print(f"drop: max {1000 * max(values):.2f} mV, {100 * max(values) / arguments.supply:.3f}% of {arguments.supply} V")


if __name__ == "__main__":
    main()
