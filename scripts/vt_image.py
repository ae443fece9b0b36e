import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Die, Picture, arguments, nice_length, unescape  # noqa: E402

# Flavors in the order they are drawn, the rarest on top
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_COLOURS = {
    "RVT": (0, 114, 178),
    "LVT": (230, 159, 0),
    "SLVT": (204, 0, 120),
}
NEUTRAL_COLOUR = (228, 228, 228)
MACRO_EDGE = (30, 50, 90)
KEEPOUT_COLOUR = (90, 90, 90)
CHANNEL_COLOUR = (80, 80, 80)


# LEF AND DEF
def read_lefs(paths):
    """Class words and size in um of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name, definitions = None, False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1:]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise ValueError(f"LEF macro {name} has no CLASS or SIZE")
    return masters


def read_def(path):
    """Die, units, components and blockages of a DEF; its nets are not read."""
    design = {"die": None, "units": None, "components": [], "blockages": []}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = numbers
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                design["components"].append(parse_component(path, statement))
            else:
                design["blockages"].append(parse_blockage(path, statement))
            statement = []
    if design["die"] is None or design["units"] is None:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    if not design["components"]:
        raise ValueError(f"{path}: no COMPONENTS")
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    for component in design["components"]:
        component["x"] /= units
        component["y"] /= units
    for blockage in design["blockages"]:
        blockage["box"] = [value / units for value in blockage["box"]]
    return design


def parse_component(path, words):
    component = {"name": words[1], "master": words[2]}
    index = 3
    while index < len(words):
        if words[index] in ("PLACED", "FIXED", "COVER"):
            component["x"] = float(words[index + 2])
            component["y"] = float(words[index + 3])
            component["orient"] = words[index + 5]
        elif words[index] == "UNPLACED":
            raise ValueError(f"{path}: {unescape(words[1])} is not placed")
        index += 1
    if "x" not in component:
        raise ValueError(f"{path}: no location for {unescape(words[1])}")
    return component


def parse_blockage(path, words):
    text = " ".join(words)
    if words[1] == "LAYER":
        layer = words[2]
    elif words[1] == "PLACEMENT":
        layer = None
    else:
        raise ValueError(f"{path}: unread blockage '{text}'")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    numbers = [float(value) for point in points for value in point]
    if "RECT" not in words or len(numbers) != 4:
        raise ValueError(f"{path}: blockage '{text}' is not one rectangle")
    x0, y0, x1, y1 = numbers
    return {"layer": layer, "box": [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]}


def cell_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def keepout_and_channels(blockages):
    """Boxes that also block routing layers are the keep-out; the others only placement."""
    layers = {}
    for blockage in blockages:
        if blockage["layer"] is not None:
            layers.setdefault(tuple(blockage["box"]), []).append(blockage["layer"])
    channels = [tuple(blockage["box"]) for blockage in blockages
                if blockage["layer"] is None and tuple(blockage["box"]) not in layers]
    return layers, channels


# GROUPS
def vt_of(component):
    """The flavor named by the master's suffix; any other suffix stops the picture."""
    match = VT_SUFFIX.search(component["master"])
    if match is None:
        raise ValueError(f"{unescape(component['name'])}: master {component['master']} "
                         "has no known threshold-voltage suffix (_R, _L or _SL)")
    return VT_NAMES[match.group(1)]


def group_cells(design, masters):
    """Boxes of each flavor, of taps and fill, and of the macros."""
    runs = {vt: [] for vt in VT_COLOURS}
    neutral, macros = [], []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is not None and master["class"][0] == "BLOCK":
            macros.append((unescape(component["name"]), cell_box(component, master["size"])))
            continue
        vt = vt_of(component)
        if master is None:
            raise ValueError(f"no LEF macro {component['master']} for {unescape(component['name'])}")
        box = cell_box(component, master["size"])
        if master["class"][1:2] in (["SPACER"], ["WELLTAP"], ["ENDCAP"]) or master["class"][0] == "ENDCAP":
            neutral.append(box)
        else:
            runs[vt].append(box)
    return runs, neutral, macros


# DRAWING
def fill_runs(picture, die, boxes, colour):
    """Neighbours in a row merged into one box; every run at least a pixel wide."""
    start = None
    for box in sorted(boxes, key=lambda box: (box[1], box[0])):
        if start is not None and box[1] == start[1] and box[3] == start[3] and abs(box[0] - start[2]) < 1e-6:
            start = (start[0], start[1], box[2], start[3])
            continue
        if start is not None:
            fill_box(picture, die, start, colour)
        start = box
    if start is not None:
        fill_box(picture, die, start, colour)


def fill_box(picture, die, box, colour):
    left, top, width, height = die.rect(*box)
    picture.fill(left, top, max(width, 1), max(height, 1), colour)


def draw(design, masters, def_path, out_path, width):
    runs, neutral, macros = group_cells(design, masters)
    keepouts, channels = keepout_and_channels(design["blockages"])
    counts = {vt: len(boxes) for vt, boxes in runs.items()}
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError(f"{def_path}: no standard cells besides taps and fill")

    die_box = design["die"]
    margin, legend_width, title_height = 24, 400, 88
    die_width_um = die_box[2] - die_box[0]
    scale = (width - 3 * margin - legend_width) / die_width_um
    die = Die(die_box, margin, title_height, scale)
    picture = Picture(width, title_height + die.height + 80)

    # Taps and fill, then each flavor
    fill_runs(picture, die, neutral, NEUTRAL_COLOUR)
    for vt, colour in VT_COLOURS.items():
        fill_runs(picture, die, runs[vt], colour)

    # Blockages and macros
    for box in channels:
        picture.outline(*die.rect(*box), CHANNEL_COLOUR, 1, dashed=True)
    for box in keepouts:
        left, top, box_width, box_height = die.rect(*box)
        picture.hatch(left, top, box_width, box_height, KEEPOUT_COLOUR, 10)
        picture.outline(left, top, box_width, box_height, KEEPOUT_COLOUR, 2)
    for name, box in macros:
        picture.outline(*die.rect(*box), MACRO_EDGE, 2)
    picture.outline(die.left, die.top, die.width, die.height, (0, 0, 0), 1)

    # Title and scale
    stage = os.path.basename(def_path).rsplit(".", 1)[0]
    picture.text(margin, 36, f"kazoo_dbl threshold-voltage map, stage {stage}", 26, bold=True)
    picture.text(margin, 64, f"{def_path}: {cells:,} standard cells without taps and fill, {len(macros)} macros, "
                 f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um. "
                 "Cells are coloured by the Vt flavor of their master.", 15, (60, 60, 60))
    picture.scale_bar(die.left, die.top + die.height + 36, scale, nice_length(die_width_um / 6))

    # Legend
    x = die.left + die.width + margin
    y = title_height + 14
    picture.text(x, y, "Standard cells by Vt", 17, bold=True)
    y += 12
    for vt, colour in VT_COLOURS.items():
        y += 26
        picture.fill(x, y - 15, 20, 18, colour)
        picture.outline(x, y - 15, 20, 18, (90, 90, 90), 1)
        picture.text(x + 30, y, vt, 15)
        share = 100.0 * counts[vt] / cells
        picture.text(x + legend_width - 80, y, f"{counts[vt]:,}", 15, align="right")
        picture.text(x + legend_width - 12, y, f"{share:.1f} %", 15, align="right")
    y += 26
    picture.text(x + 30, y, "total", 15, bold=True)
    picture.text(x + legend_width - 80, y, f"{cells:,}", 15, bold=True, align="right")
    y += 26
    picture.fill(x, y - 15, 20, 18, NEUTRAL_COLOUR)
    picture.outline(x, y - 15, 20, 18, (90, 90, 90), 1)
    picture.text(x + 30, y, "taps and fill, any Vt", 15)
    picture.text(x + legend_width - 80, y, f"{len(neutral):,}", 15, align="right")
    y += 44
    picture.text(x, y, "Outlines", 17, bold=True)
    y += 38
    picture.outline(x, y - 15, 20, 18, MACRO_EDGE, 2)
    picture.text(x + 30, y, f"SRAM macros: {len(macros)}", 15)
    if keepouts:
        y += 30
        picture.hatch(x, y - 15, 20, 18, KEEPOUT_COLOUR, 6)
        picture.outline(x, y - 15, 20, 18, KEEPOUT_COLOUR, 2)
        picture.text(x + 30, y, "keep-out (placement and routing)", 15)
    if channels:
        y += 30
        picture.outline(x, y - 15, 20, 18, CHANNEL_COLOUR, 1, dashed=True)
        picture.text(x + 30, y, "placement blockage (pin channel)", 15)
    picture.save(out_path)


def main(namespace):
    def_path, lef_list, out_path = arguments(["def_file", "lef_files", "out_file"], namespace)
    width = int(namespace.get("width", "1800"))
    draw(read_def(def_path), read_lefs(lef_list.split()), def_path, out_path, width)


main(globals())
