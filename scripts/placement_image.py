import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Die, Picture, arguments, nice_length, unescape  # noqa: E402

# Units in the order of the data-flow table, then the groups that no unit owns
UNIT_COLOURS = {
    "u_stream_in": (152, 223, 138),
    "u_line_timing": (23, 190, 207),
    "u_line_buffer": (148, 103, 189),
    "u_window": (214, 39, 40),
    "u_grid_store": (174, 199, 232),
    "u_coef_interp": (31, 119, 180),
    "u_mult_array": (255, 127, 14),
    "u_noise_ctrl": (44, 160, 44),
    "u_stream_out": (140, 86, 75),
    "u_ring_node": (255, 152, 150),
    "u_regs": (188, 189, 34),
    "u_cdc": (227, 119, 194),
    "u_mbist": (197, 176, 213),
    "reset synchronizers": (255, 187, 120),
    "top level": (0, 90, 90),
}
SPARE_COLOURS = [(128, 0, 0), (0, 0, 128), (128, 128, 0), (0, 128, 0), (128, 0, 128)]
NEUTRAL_COLOURS = {
    "clock tree": (55, 55, 55),
    "timing repair and port buffers": (135, 135, 135),
    "taps and end caps": (185, 185, 185),
    "fill": (226, 226, 226),
}
RESET_PATTERN = re.compile(r"^u_\w*_rst_")
MACRO_FILL = (222, 230, 240)
MACRO_EDGE = (30, 50, 90)
KEEPOUT_COLOUR = (200, 0, 0)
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
    """Die, units, components, blockages and the instances on clock nets of a DEF."""
    design = {"die": None, "units": None, "components": [], "blockages": [], "clock_instances": set()}
    section = None
    statement = []
    net_instances, in_connections, clock_net = [], False, False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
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
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    net_instances, in_connections, clock_net = [], True, False
                if in_connections:
                    head, plus, _ = line.partition("+")
                    net_instances.extend(instance for instance, _ in pair.findall(head) if instance != "PIN")
                    in_connections = not plus
                if "+ USE CLOCK" in line:
                    clock_net = True
                if line.rstrip().endswith(";") and clock_net:
                    design["clock_instances"].update(net_instances)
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
    component = {"name": words[1], "master": words[2], "source": None}
    index = 3
    while index < len(words):
        if words[index] == "SOURCE":
            component["source"] = words[index + 1]
        elif words[index] in ("PLACED", "FIXED", "COVER"):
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


# GROUPS
def group_of(component, master_class, clock_instances):
    name = unescape(component["name"])
    if master_class[0] == "BLOCK":
        return "macro"
    if master_class[1:2] == ["SPACER"]:
        return "fill"
    if master_class[1:2] in (["WELLTAP"], ["ENDCAP"]) or master_class[0] == "ENDCAP":
        return "taps and end caps"
    if name.startswith("spare_"):
        return "spare cells"
    if "." in name:
        unit = name.split(".")[0]
        return "reset synchronizers" if RESET_PATTERN.match(unit) else unit
    if component["source"] == "TIMING":
        if component["name"] in clock_instances:
            return "clock tree"
        return "timing repair and port buffers"
    return "top level"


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


# DRAWING
def split_name(name):
    """Two lines, broken at the dot nearest the middle."""
    dots = [index for index, character in enumerate(name) if character == "."]
    if not dots:
        return [name]
    cut = min(dots, key=lambda index: abs(index - len(name) / 2))
    return [name[:cut], name[cut:]]


def label_macro(picture, die, name, master, box):
    left, top, width, height = die.rect(*box)
    lines = split_name(name) + [master]
    size = 14
    while size > 8 and (max(picture.text_width(line, size) for line in lines) > height - 10
                        or len(lines) * size * 1.3 > width - 6):
        size -= 1
    gap = size * 1.3
    centre_x = left + width / 2
    centre_y = top + height / 2
    for index, line in enumerate(lines):
        baseline = centre_x + (index - (len(lines) - 1) / 2) * gap + size * 0.35
        colour = MACRO_EDGE if index < len(lines) - 1 else (90, 100, 120)
        picture.text(baseline, centre_y, line, size, colour, align="centre", angle=90)


def draw(design, masters, def_path, out_path, width):
    die_box = design["die"]
    counts, runs, macros = {}, {}, []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF macro {component['master']} for {unescape(component['name'])}")
        group = group_of(component, master["class"], design["clock_instances"])
        box = cell_box(component, master["size"])
        if group == "macro":
            macros.append((unescape(component["name"]), component["master"], box))
            continue
        counts[group] = counts.get(group, 0) + 1
        runs.setdefault(group, []).append(box)
    keepouts, channels = keepout_and_channels(design["blockages"])
    if not keepouts:
        raise ValueError(f"{def_path}: no blockage on a routing layer, so no keep-out to draw")

    colours = dict(UNIT_COLOURS)
    spare = iter(SPARE_COLOURS)
    for group in sorted(counts):
        if group not in colours and group not in NEUTRAL_COLOURS:
            colours[group] = next(spare, (0, 0, 0))
    colours.update(NEUTRAL_COLOURS)

    margin, legend_width, title_height = 24, 400, 88
    die_width_um = die_box[2] - die_box[0]
    scale = (width - 3 * margin - legend_width) / die_width_um
    die = Die(die_box, margin, title_height, scale)
    height = title_height + die.height + 80
    picture = Picture(width, height)

    # Cells, neighbours of one group merged into runs along each row
    order = ["fill", "taps and end caps"] + [group for group in counts if group not in ("fill", "taps and end caps")]
    for group in order:
        boxes = sorted(runs.get(group, []), key=lambda box: (box[1], box[0]))
        colour = colours[group]
        start = None
        for box in boxes:
            if start is not None and box[1] == start[1] and box[3] == start[3] and abs(box[0] - start[2]) < 1e-6:
                start = (start[0], start[1], box[2], start[3])
                continue
            if start is not None:
                picture.fill(*die.rect(*start), colour)
            start = box
        if start is not None:
            picture.fill(*die.rect(*start), colour)

    # Blockages and macros
    for box in channels:
        picture.outline(*die.rect(*box), CHANNEL_COLOUR, 1, dashed=True)
    for name, master, box in macros:
        left, top, box_width, box_height = die.rect(*box)
        picture.fill(left, top, box_width, box_height, MACRO_FILL)
        picture.outline(left, top, box_width, box_height, MACRO_EDGE, 2)
        label_macro(picture, die, name, master, box)
    for box, layers in keepouts.items():
        left, top, box_width, box_height = die.rect(*box)
        picture.hatch(left, top, box_width, box_height, KEEPOUT_COLOUR, 10)
        picture.outline(left, top, box_width, box_height, KEEPOUT_COLOUR, 2)
        lines = [f"keep-out, {layers[0]} to {layers[-1]}" if len(layers) > 1 else f"keep-out, {layers[0]}",
                 f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um"]
        text_width = max(picture.text_width(line, 13, True) for line in lines)
        centre_x, centre_y = left + box_width / 2, top + box_height / 2
        picture.fill(centre_x - text_width / 2 - 4, centre_y - 20, text_width + 8, 38, (255, 255, 255))
        picture.text(centre_x, centre_y - 4, lines[0], 13, KEEPOUT_COLOUR, True, "centre")
        picture.text(centre_x, centre_y + 13, lines[1], 13, KEEPOUT_COLOUR, True, "centre")
    picture.outline(die.left, die.top, die.width, die.height, (0, 0, 0), 1)

    # Title and scale
    stage = os.path.basename(def_path).rsplit(".", 1)[0]
    cells = sum(count for group, count in counts.items() if group not in ("fill", "taps and end caps"))
    picture.text(margin, 36, f"kazoo_dbl placement, stage {stage}", 26, bold=True)
    picture.text(margin, 64, f"{def_path}: {cells:,} standard cells without taps and fill, {len(macros)} macros, "
                 f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um. "
                 "Cells are coloured by their top-level instance.", 15, (60, 60, 60))
    bar_um = nice_length(die_width_um / 6)
    picture.scale_bar(die.left, die.top + die.height + 36, scale, bar_um)

    # Legend
    x = die.left + die.width + margin
    y = title_height + 14
    picture.text(x, y, "Standard cells", 17, bold=True)
    y += 12
    legend = [group for group in colours if group in counts]
    for group in legend:
        y += 26
        picture.fill(x, y - 15, 20, 18, colours[group])
        picture.outline(x, y - 15, 20, 18, (90, 90, 90), 1)
        picture.text(x + 30, y, group, 15)
        picture.text(x + legend_width - 12, y, f"{counts[group]:,}", 15, align="right")
    y += 44
    picture.text(x, y, "Outlines", 17, bold=True)
    y += 38
    picture.fill(x, y - 15, 20, 18, MACRO_FILL)
    picture.outline(x, y - 15, 20, 18, MACRO_EDGE, 2)
    masters_used = sorted({master for _, master, _ in macros})
    summary = ", ".join(f"{sum(1 for _, used, _ in macros if used == master)} {master}" for master in masters_used)
    picture.text(x + 30, y, f"macros: {summary}", 15)
    y += 30
    picture.hatch(x, y - 15, 20, 18, KEEPOUT_COLOUR, 6)
    picture.outline(x, y - 15, 20, 18, KEEPOUT_COLOUR, 2)
    picture.text(x + 30, y, "keep-out (placement and routing)", 15)
    y += 30
    picture.outline(x, y - 15, 20, 18, CHANNEL_COLOUR, 1, dashed=True)
    picture.text(x + 30, y, "placement blockage (pin channel)", 15)
    picture.save(out_path)


def main(namespace):
    def_path, lef_list, out_path = arguments(["def_file", "lef_files", "out_file"], namespace)
    width = int(namespace.get("width", "1800"))
    masters = read_lefs(lef_list.split())
    design = read_def(def_path)
    draw(design, masters, def_path, out_path, width)


main(globals())
