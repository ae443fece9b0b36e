#!/usr/bin/env python3
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

BUMP_PITCH = 50.0
BUMP_ORIGIN = 25.0
PAD_SIZE = 16.0
SUPPLY_NETS = ("VDD", "VSS")


# DEF READING
def read_def(path):
    """Die box, M9 supply straps, macro boxes and layer blockages of a DEF, in um."""
    die, units, straps, macros, blockages = None, 1000.0, {net: [] for net in SUPPLY_NETS}, [], []
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("SPECIALNETS", "COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match and net in straps:
                    width = float(match.group(1)) / units
                    x0, y0, x1, y1 = match.group(2, 3, 4, 5)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
                    straps[net].append((width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2].startswith("fakeram"):
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    macros.append((words[1], words[2], float(match.group(1)) / units,
                                   float(match.group(2)) / units, match.group(3)))
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", "M1"]:
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                blockages.append(tuple(numbers[-4:]))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    for net in straps:
        straps[net].sort(key=lambda strap: (strap[1], strap[2]))
    return die, straps, macros, blockages


# BUMPS AND FEED POINTS
def bumps(die):
    """Bumps whose pad lies wholly over the die, as (net, x, y). The bump at the origin is VDD."""
    half = PAD_SIZE / 2
    result = []
    row = 0
    y = BUMP_ORIGIN
    while y + half <= die[3]:
        column = 0
        x = BUMP_ORIGIN
        while x + half <= die[2]:
            if x - half >= die[0] and y - half >= die[1]:
                result.append((SUPPLY_NETS[(row + column) % 2], x, y))
            column += 1
            x = BUMP_ORIGIN + column * BUMP_PITCH
        row += 1
        y = BUMP_ORIGIN + row * BUMP_PITCH
    return result


def feed_points(die, straps, offsets):
    """Points on each M9 strap of a pad's net that lies wholly under the pad."""
    half = PAD_SIZE / 2
    points = {net: [] for net in SUPPLY_NETS}
    for net, bump_x, bump_y in bumps(die):
        found = 0
        for width, x0, y0, x1, y1 in straps[net]:
            if x0 != x1:
                continue
            if abs(x0 - bump_x) + width / 2 > half + 1e-9:
                continue
            for offset in offsets:
                y = bump_y + offset
                if y0 <= y <= y1:
                    points[net].append((round(x0, 3), round(y, 3)))
                    found += 1
        if not found:
            raise ValueError(f"{net} pad at ({bump_x:g}, {bump_y:g}) covers no M9 strap of its net")
    return points


def write_sources(points):
    lines = []
    for net in SUPPLY_NETS:
        lines.append(f"sources.{net} = [")
        entries = [f'["M9", {x:g}, {y:g}]' for x, y in points[net]]
        for start in range(0, len(entries), 5):
            lines.append("  " + ", ".join(entries[start:start + 5]) + ",")
        lines.append("]")
    return "\n".join(lines)


def command_sources(args):
    die, straps, _, _ = read_def(args.def_file)
    if not straps["VDD"] or not straps["VSS"]:
        raise ValueError(f"{args.def_file}: no M9 supply straps")
    offsets = [float(value) for value in args.offsets.split(",")]
    print(write_sources(feed_points(die, straps, offsets)))
    return 0


# PICTURE
# A 5 x 7 font, one byte a column with the top row in bit 0.
FONT = {
    " ": "0000000000", ".": "0060600000", ",": "0050300000", ":": "0036360000", "-": "0808080808",
    "%": "2313086462", "(": "001c224100", ")": "0041221c00", "/": "2010080402", "=": "1414141414",
    "+": "08083e0808", "_": "4040404040", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946",
    "3": "2141454b31", "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503",
    "8": "3649494936", "9": "064949291e", "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122",
    "D": "7f4141221c", "E": "7f49494941", "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f",
    "I": "00417f4100", "J": "2040413f01", "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f",
    "N": "7f0408107f", "O": "3e4141413e", "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946",
    "S": "4649494931", "T": "01017f0101", "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f",
    "X": "6314081463", "Y": "0708700807", "Z": "6151494543", "m": "7c04180478", "u": "3c4040207c",
    "x": "4428102844",
}

# Viridis anchors, low to high
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def text(self, x, y, string, scale=2, colour=(0, 0, 0)):
        for character in string:
            glyph = FONT.get(character, FONT.get(character.upper(), FONT[" "]))
            for column in range(5):
                bits = int(glyph[2 * column:2 * column + 2], 16)
                for row in range(7):
                    if bits >> row & 1:
                        top, left = y + row * scale, x + column * scale
                        self.pixels[top:top + scale, left:left + scale] = colour
            x += 6 * scale

    def box(self, x0, y0, x1, y1, colour, thickness=1, dash=0):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        height, width, _ = self.pixels.shape
        for x in range(x0, x1 + 1):
            if dash and (x - x0) // dash % 2:
                continue
            for y in (y0, y1):
                self.pixels[max(y, 0):min(y + thickness, height), min(max(x, 0), width - 1)] = colour
        for y in range(y0, y1 + 1):
            if dash and (y - y0) // dash % 2:
                continue
            for x in (x0, x1):
                self.pixels[min(max(y, 0), height - 1), max(x, 0):min(x + thickness, width)] = colour

    def write_png(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour_of(values):
    """Viridis colour for values from 0 to 1."""
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction).astype(numpy.uint8)


# DROP MAP
def read_voltages(path):
    """Node positions in um and voltages from a sign-off voltage file."""
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader)]

        def column(word):
            for index, name in enumerate(header):
                if name.startswith(word):
                    return index
            raise ValueError(f"{path}: no column for {word} in {header}")

        instance_column, x_column, y_column = column("instance"), column("x"), column("y")
        volt_column = column("volt")
        xs, ys, volts, instances = [], [], [], []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                xs.append(float(row[x_column]))
                ys.append(float(row[y_column]))
                volts.append(float(row[volt_column]))
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: unreadable row {row}")
            instances.append(row[instance_column].strip().replace("\\", ""))
    if not volts:
        raise ValueError(f"{path}: no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), instances


def drop_grid(die, xs, ys, drops, cell):
    """Worst drop in each square of the die, gaps filled from their neighbours."""
    columns = int(numpy.ceil((die[2] - die[0]) / cell))
    rows = int(numpy.ceil((die[3] - die[1]) / cell))
    grid = numpy.full((rows, columns), -numpy.inf)
    column = numpy.clip(((xs - die[0]) / cell).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) / cell).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)
    grid[numpy.isinf(grid)] = numpy.nan
    for _ in range(3):
        missing = numpy.isnan(grid)
        if not missing.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with numpy.errstate(all="ignore"):
            filled = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
        filled[numpy.isinf(filled)] = numpy.nan
        grid = numpy.where(missing, filled, grid)
    return grid


def macro_boxes(macros, lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text,
                                             re.DOTALL | re.MULTILINE):
            sizes[name] = (float(width), float(height))
    boxes = {}
    for name, master, x, y, orient in macros:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name.replace("\\", "")] = (x, y, x + width, y + height)
    return boxes


def command_draw(args):
    unknown = sorted({character for character in args.name.upper() if character not in FONT})
    if unknown:
        raise ValueError(f"the run's name has characters that the picture cannot print: {''.join(unknown)}")
    die, straps, macros, blockages = read_def(args.def_file)
    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    supply = args.supply
    nets = {}
    for net in SUPPLY_NETS:
        xs, ys, volts, instances = read_voltages(run / "ir" / f"{net}.voltage.csv")
        drops = (supply - volts) if net == "VDD" else volts
        nets[net] = (xs, ys, drops * args.scale / supply * 100.0, instances)
    figures = {net: report_figure(report, net) for net in SUPPLY_NETS}
    for net in SUPPLY_NETS:
        peak = float(numpy.max(nets[net][2])) / args.scale
        if abs(peak - figures[net]) > 0.005:
            raise ValueError(f"{net}: the drop file peaks at {peak:.4f}%, the run's report says {figures[net]:.4f}%")
    boxes = macro_boxes(macros, args.lef)

    scale = args.pixels_per_um
    panel_width = int(numpy.ceil((die[2] - die[0]) * scale))
    panel_height = int(numpy.ceil((die[3] - die[1]) * scale))
    margin, title_height, bar_height = 20, 110, 80
    width = panel_width + 2 * margin
    height = title_height + len(SUPPLY_NETS) * (panel_height + 50) + bar_height + margin
    canvas = Canvas(width, height)
    peak_all = max(float(numpy.max(values[2])) for values in nets.values())
    full_scale = max(args.limit, peak_all)
    canvas.text(margin, 10, f"STATIC IR DROP AT {args.scale:g}x FULL-LOAD POWER, IN % OF {supply:g} V")
    canvas.text(margin, 32, f"SIGN-OFF DROP x {args.scale:g}: STATIC DROP SCALES WITH CURRENT. LIMIT {args.limit:g}%")
    canvas.text(margin, 54, args.name.upper())

    pad_half = PAD_SIZE / 2
    top = title_height
    for net in SUPPLY_NETS:
        xs, ys, drops, instances = nets[net]
        in_macro = numpy.array([name in boxes for name in instances])
        grid = drop_grid(die, xs[~in_macro], ys[~in_macro], drops[~in_macro], 1.0)
        macro_drop = {}
        for name, drop in zip(numpy.array(instances)[in_macro], drops[in_macro]):
            macro_drop[name] = max(drop, macro_drop.get(name, drop))
        for name, drop in macro_drop.items():
            x0, y0, x1, y1 = boxes[name]
            grid[int(y0 - die[1]):int(numpy.ceil(y1 - die[1])), int(x0 - die[0]):int(numpy.ceil(x1 - die[0]))] = drop
        rows, columns = grid.shape
        image = numpy.full((rows, columns, 3), 200, dtype=numpy.uint8)
        known = ~numpy.isnan(grid)
        image[known] = colour_of(grid[known] / full_scale)
        repeat = int(round(scale))
        image = numpy.repeat(numpy.repeat(image, repeat, axis=0), repeat, axis=1)
        image = image[::-1][-panel_height:, :panel_width]
        canvas.pixels[top:top + image.shape[0], margin:margin + image.shape[1]] = image
        peak = int(numpy.argmax(drops))
        canvas.text(margin, top - 18, f"{net}: PEAK {drops[peak]:.2f}% AT ({xs[peak]:.0f}, {ys[peak]:.0f}) um, "
                    f"SIGN-OFF {figures[net]:.2f}% AT 1x")

        def to_pixel(x, y):
            return margin + (x - die[0]) * scale, top + (die[3] - y) * scale

        for x0, y0, x1, y1 in boxes.values():
            canvas.box(*to_pixel(x0, y0), *to_pixel(x1, y1), (255, 255, 255), 2)
        for x0, y0, x1, y1 in blockages:
            canvas.box(*to_pixel(x0, y0), *to_pixel(x1, y1), (255, 60, 60), 2, dash=6)
        for bump_net, bump_x, bump_y in bumps(die):
            if bump_net == net:
                canvas.box(*to_pixel(bump_x - pad_half, bump_y - pad_half),
                           *to_pixel(bump_x + pad_half, bump_y + pad_half), (0, 0, 0), 2)
        px, py = to_pixel(xs[peak], ys[peak])
        canvas.box(px - 6, py - 6, px + 6, py + 6, (255, 0, 255), 2)
        top += panel_height + 50

    bar_top = top - 20
    bar = colour_of(numpy.linspace(0.0, 1.0, panel_width))
    canvas.pixels[bar_top:bar_top + 20, margin:margin + panel_width] = bar[None, :, :]
    for value in numpy.arange(0.0, full_scale + 1e-9, 0.5):
        x = margin + int(value / full_scale * (panel_width - 1))
        canvas.pixels[bar_top + 20:bar_top + 26, x] = (0, 0, 0)
        label = f"{value:.1f}%"
        canvas.text(min(max(x - 12, 0), width - 12 * len(label)), bar_top + 30, label, scale=2)
    limit_x = margin + int(args.limit / full_scale * (panel_width - 1))
    canvas.pixels[bar_top - 6:bar_top + 26, limit_x:limit_x + 2] = (255, 0, 0)
    canvas.text(margin, bar_top + 52, "WHITE: MACROS   RED DASHED: KEEP-OUT   BLACK: PADS OF THE NET   MAGENTA: PEAK",
                scale=2)
    canvas.write_png(args.out)
    for net in SUPPLY_NETS:
        print(f"{net}: peak {float(numpy.max(nets[net][2])):.3f}% at {args.scale:g}x load")
    print(f"wrote {args.out}")
    return 0


def report_figure(report, net):
    """The sign-off drop of a net in percent, from the run's ir items."""
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
            if match:
                return float(match.group(1))
    raise ValueError(f"the run's report has no drop/{net} figure")


def main():
    parser = argparse.ArgumentParser(description="Bump feed points and IR drop map.")
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="print the [power] sources for the bumps")
    sources.add_argument("--def", dest="def_file", required=True)
    sources.add_argument("--offsets", default="-7,-3.5,0,3.5,7", help="points along a strap from the bump, um")
    draw = commands.add_parser("draw", help="draw the drop map of a sign-off run")
    draw.add_argument("--run", required=True, help="sign-off output folder with ir/ and report.json")
    draw.add_argument("--name", required=True, help="the run as the title names it, such as 'run 006'")
    draw.add_argument("--def", dest="def_file", required=True)
    draw.add_argument("--lef", action="append", required=True, help="macro LEF, for the outlines")
    draw.add_argument("--out", required=True)
    draw.add_argument("--supply", type=float, default=0.63, help="supply at the corner, V")
    draw.add_argument("--scale", type=float, default=1.25, help="load over the workload's")
    draw.add_argument("--limit", type=float, default=3.0, help="limit at that load, percent")
    draw.add_argument("--pixels-per-um", type=int, default=4)
    args = parser.parse_args()
    try:
        if args.command == "sources":
            return command_sources(args)
        return command_draw(args)
    except (OSError, ValueError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
