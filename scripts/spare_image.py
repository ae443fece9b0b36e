import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Die, Picture, arguments, nice_length, unescape  # noqa: E402

CELL_COLOUR = (205, 205, 205)
MACRO_FILL = (222, 230, 240)
MACRO_EDGE = (30, 50, 90)
KEEPOUT_COLOUR = (200, 0, 0)
CHANNEL_COLOUR = (80, 80, 80)
GROUP_COLOUR = (200, 0, 160)
GROUP_NAME = re.compile(r"^spare_(g\d+)_")
PAD = 1.2                                      # um drawn round a group's cells


# LEF AND DEF
def read_lefs(paths):
    """Size in um and whether the master is a block, for every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"block": False, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS":
                    masters[name]["block"] = masters[name]["block"] or words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise ValueError(f"LEF macro {missing[0]} has no SIZE")
    return masters


def read_def(path):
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
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", line)]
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
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not match:
                    raise ValueError(f"{path}: unread component '{text[:100]}'")
                name, master, x, y, orient = match.groups()
                design["components"].append({"name": name, "master": master, "x": float(x), "y": float(y),
                                             "orient": orient})
            else:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                numbers = [float(value) for point in points for value in point]
                if "RECT" not in text or len(numbers) != 4:
                    raise ValueError(f"{path}: blockage '{text}' is not one rectangle")
                layer = statement_layer(text)
                design["blockages"].append({"layer": layer, "box": numbers})
    if design["die"] is None or len(design["die"]) != 4 or design["units"] is None or not design["components"]:
        raise ValueError(f"{path}: no DIEAREA, UNITS or COMPONENTS")
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    for component in design["components"]:
        component["x"] /= units
        component["y"] /= units
    for blockage in design["blockages"]:
        blockage["box"] = [value / units for value in blockage["box"]]
    return design


def statement_layer(text):
    match = re.match(r"- LAYER (\S+)", text)
    if match:
        return match.group(1)
    if text.startswith("- PLACEMENT"):
        return None
    raise ValueError(f"unread blockage '{text}'")


def cell_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# DRAWING
def draw(design, masters, def_path, out_path, width):
    cells, macros, groups = [], [], {}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF macro {component['master']} for {unescape(component['name'])}")
        box = cell_box(component, master["size"])
        if master["block"]:
            macros.append((unescape(component["name"]), box))
            continue
        match = GROUP_NAME.match(component["name"])
        if match:
            group = groups.setdefault(match.group(1), {"boxes": []})
            group["boxes"].append(box)
        elif not component["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
            cells.append(box)
    if not groups:
        raise ValueError(f"{def_path}: no spare cells")
    layers = {}
    for blockage in design["blockages"]:
        if blockage["layer"] is not None:
            layers.setdefault(tuple(blockage["box"]), []).append(blockage["layer"])
    channels = [tuple(blockage["box"]) for blockage in design["blockages"]
                if blockage["layer"] is None and tuple(blockage["box"]) not in layers]
    if not layers:
        raise ValueError(f"{def_path}: no blockage on a routing layer, so no keep-out to draw")

    die_box = design["die"]
    margin, legend_width, title_height = 24, 360, 88
    scale = (width - 3 * margin - legend_width) / (die_box[2] - die_box[0])
    die = Die(die_box, margin, title_height, scale)
    picture = Picture(width, title_height + die.height + 80)

    # Logic cells, macros, channels and keep-out
    for box in cells:
        picture.fill(*die.rect(*box), CELL_COLOUR)
    for box in channels:
        picture.outline(*die.rect(*box), CHANNEL_COLOUR, 1, dashed=True)
    for name, box in macros:
        left, top, box_width, box_height = die.rect(*box)
        picture.fill(left, top, box_width, box_height, MACRO_FILL)
        picture.outline(left, top, box_width, box_height, MACRO_EDGE, 2)
    for box in layers:
        left, top, box_width, box_height = die.rect(*box)
        picture.hatch(left, top, box_width, box_height, KEEPOUT_COLOUR, 10)
        picture.outline(left, top, box_width, box_height, KEEPOUT_COLOUR, 2)
    picture.outline(die.left, die.top, die.width, die.height, (0, 0, 0), 1)

    # Spare groups, each boxed and named
    spare_cells = 0
    sizes = set()
    for name, group in sorted(groups.items()):
        spare_cells += len(group["boxes"])
        sizes.add(len(group["boxes"]))
        colour = GROUP_COLOUR
        for box in group["boxes"]:
            picture.fill(*die.rect(*box), colour)
        x0 = min(box[0] for box in group["boxes"]) - PAD
        y0 = min(box[1] for box in group["boxes"]) - PAD
        x1 = max(box[2] for box in group["boxes"]) + PAD
        y1 = max(box[3] for box in group["boxes"]) + PAD
        left, top, box_width, box_height = die.rect(x0, y0, x1, y1)
        picture.outline(left, top, box_width, box_height, colour, 3)
        picture.text(left + box_width / 2, top - 4, name, 12, colour, True, "centre")

    # Title and scale
    stage = os.path.basename(def_path).rsplit(".", 1)[0]
    picture.text(margin, 36, f"kazoo_dbl spare cells, stage {stage}", 26, bold=True)
    picture.text(margin, 64, f"{def_path}: {spare_cells} spare cells in {len(groups)} groups among "
                 f"{len(cells):,} other standard cells, {len(macros)} macros.", 15, (60, 60, 60))
    picture.scale_bar(die.left, die.top + die.height + 36, scale, nice_length((die_box[2] - die_box[0]) / 6))

    # Legend
    x = die.left + die.width + margin
    y = title_height + 14
    picture.text(x, y, "Spare groups", 17, bold=True)
    y += 30
    size_text = "/".join(str(size) for size in sorted(sizes))
    picture.outline(x, y - 15, 20, 18, GROUP_COLOUR, 3)
    picture.text(x + 30, y, f"group of {size_text} cells", 15)
    picture.text(x + legend_width - 12, y, f"{len(groups)}", 15, align="right")
    y += 44
    picture.text(x, y, "Outlines", 17, bold=True)
    y += 34
    picture.fill(x, y - 15, 20, 18, CELL_COLOUR)
    picture.text(x + 30, y, "other standard cells", 15)
    y += 30
    picture.fill(x, y - 15, 20, 18, MACRO_FILL)
    picture.outline(x, y - 15, 20, 18, MACRO_EDGE, 2)
    picture.text(x + 30, y, "SRAM macros", 15)
    y += 30
    picture.hatch(x, y - 15, 20, 18, KEEPOUT_COLOUR, 6)
    picture.outline(x, y - 15, 20, 18, KEEPOUT_COLOUR, 2)
    picture.text(x + 30, y, "keep-out", 15)
    y += 30
    picture.outline(x, y - 15, 20, 18, CHANNEL_COLOUR, 1, dashed=True)
    picture.text(x + 30, y, "pin channel", 15)
    picture.save(out_path)


def main(namespace):
    def_path, lef_list, out_path = arguments(["def_file", "lef_files", "out_file"], namespace)
    width = int(namespace.get("width", "1800"))
    draw(read_def(def_path), read_lefs(lef_list.split()), def_path, out_path, width)


main(globals())
