import csv
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Die, Picture, arguments, nice_length, unescape  # noqa: E402

CELL_COLOUR = (205, 205, 205)
CELL_EDGE = (150, 150, 150)
MACRO_FILL = (222, 230, 240)
MACRO_EDGE = (30, 50, 90)
SPARE_COLOUR = (200, 0, 160)
LOAD_EDGE = (0, 0, 0)
WINDOW_COLOUR = (220, 0, 0)
OLD_WIRE = (170, 170, 170)
TIE_COLOUR = (120, 120, 120)
NET_COLOURS = [(0, 110, 220), (230, 120, 0), (0, 160, 60), (150, 60, 200), (200, 30, 30), (0, 150, 150)]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
TIE_NET = re.compile(r"^spare_g\d+_(low|high)$")
WINDOW_PAD = 2.0                               # um round the changed nets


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
    return masters


def read_def(path):
    """Die, units, components and the text of every regular net's statement."""
    design = {"die": None, "units": None, "components": {}, "nets": {}}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", text)]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if text.startswith(f"END {section}"):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
                if not match:
                    raise ValueError(f"{path}: unread component '{joined[:100]}'")
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, float(x), float(y), orient)
            else:
                match = re.match(r"- (\S+)", joined)
                if not match:
                    raise ValueError(f"{path}: unread net '{joined[:100]}'")
                design["nets"][match.group(1)] = joined
    if design["die"] is None or design["units"] is None or not design["components"] or not design["nets"]:
        raise ValueError(f"{path}: no DIEAREA, UNITS, COMPONENTS or NETS")
    return design


def net_pins(statement):
    head = statement.split("+", 1)[0]
    return [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]


def net_wires(statement, units):
    """Segments, vias and patches of a net's routing, in um."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    segments, vias, patches = [], [], []
    if "ROUTED" not in tokens:
        return segments, vias, patches
    index = tokens.index("ROUTED") + 2
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW":
            index += 2
            last = None
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None:
                segments.append((last, (x, y)))
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (float(value) / units for value in tokens[index + 2:end])
            patches.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index = end + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if last is not None:
            vias.append(last)
        index += 1
    return segments, vias, patches


def read_used(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "instance" not in rows[0]:
        raise ValueError(f"{path}: no used spare listed")
    return [row["instance"].strip() for row in rows]


# DRAWING
def cell_box(component, masters, units):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def draw(eco, base, masters, used, eco_path, out_path, width):
    units = eco["units"]
    die_box = [value / units for value in eco["die"]]
    missing = [name for name in used if name not in eco["components"]]
    if missing:
        raise ValueError(f"{eco_path}: no used spare {missing[0]}")
    for name, component in eco["components"].items():
        if component[0] not in masters or masters[component[0]]["size"] is None:
            raise ValueError(f"no LEF macro {component[0]} for {unescape(name)}")

    # Nets whose statement differs from the base's, connections or wires
    changed = sorted(name for name, text in eco["nets"].items() if base["nets"].get(name) != text)
    gone = sorted(set(base["nets"]) - set(eco["nets"]))
    if not changed:
        raise ValueError(f"{eco_path}: no net differs from the base")
    wires = {name: net_wires(eco["nets"][name], units) for name in changed}
    old_wires = {name: net_wires(base["nets"][name], units) for name in changed if name in base["nets"]}
    pins = {name: net_pins(eco["nets"][name]) for name in changed}

    # Window round the changed nets, their cells and the used spares
    xs, ys = [], []
    for name in changed:
        if TIE_NET.match(name):
            continue
        segments, vias, patches = wires[name]
        for start, end in segments:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
        for inst, _ in pins[name]:
            box = cell_box(eco["components"][inst], masters, units)
            xs += [box[0], box[2]]
            ys += [box[1], box[3]]
    for inst in used:
        box = cell_box(eco["components"][inst], masters, units)
        xs += [box[0], box[2]]
        ys += [box[1], box[3]]
    window = [min(xs) - WINDOW_PAD, min(ys) - WINDOW_PAD, max(xs) + WINDOW_PAD, max(ys) + WINDOW_PAD]

    margin, title_height, legend_height = 24, 88, 40 + 28 * (len(changed) + 4)
    die_width = round(0.3 * width)
    die_scale = die_width / (die_box[2] - die_box[0])
    zoom_width = width - die_width - 3 * margin
    zoom_scale = zoom_width / (window[2] - window[0])
    zoom_height = round((window[3] - window[1]) * zoom_scale)
    height = title_height + max(zoom_height, round((die_box[3] - die_box[1]) * die_scale) + legend_height) + 80
    picture = Picture(width, height)
    die = Die(die_box, margin, title_height, die_scale)
    zoom = Die(window, 2 * margin + die_width, title_height, zoom_scale)

    # Die: cells, macros, used spares and the window
    for name, component in eco["components"].items():
        if component[0].startswith(PHYSICAL):
            continue
        box = cell_box(component, masters, units)
        if masters[component[0]]["block"]:
            left, top, box_width, box_height = die.rect(*box)
            picture.fill(left, top, box_width, box_height, MACRO_FILL)
            picture.outline(left, top, box_width, box_height, MACRO_EDGE, 1)
        else:
            picture.fill(*die.rect(*box), CELL_COLOUR)
    picture.outline(die.left, die.top, die.width, die.height, (0, 0, 0), 1)
    for inst in used:
        box = cell_box(eco["components"][inst], masters, units)
        picture.circle(die.x((box[0] + box[2]) / 2), die.y((box[1] + box[3]) / 2), 9, SPARE_COLOUR, 3)
    picture.outline(*die.rect(*window), WINDOW_COLOUR, 2)
    picture.scale_bar(die.left, die.top + die.height + 36, die_scale, nice_length((die_box[2] - die_box[0]) / 4))

    # Window: cells, then the base's wires of the changed nets, then the new ones
    picture.painter.save()
    picture.painter.setClipRect(zoom.left, zoom.top, zoom.width, zoom.height)
    loads = {inst for name in changed if not TIE_NET.match(name) for inst, _ in pins[name]}
    for name, component in eco["components"].items():
        if component[0].startswith(PHYSICAL):
            continue
        box = cell_box(component, masters, units)
        if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        left, top, box_width, box_height = zoom.rect(*box)
        if name in used:
            picture.fill(left, top, box_width, box_height, SPARE_COLOUR)
        else:
            picture.fill(left, top, box_width, box_height, CELL_COLOUR)
        picture.outline(left, top, box_width, box_height, LOAD_EDGE if name in loads else CELL_EDGE,
                        2 if name in loads or name in used else 1)
    colours = {}
    for index, name in enumerate(name for name in changed if not TIE_NET.match(name)):
        colours[name] = NET_COLOURS[index % len(NET_COLOURS)]
    for name in changed:
        colours.setdefault(name, TIE_COLOUR)
    for name, (segments, vias, patches) in old_wires.items():
        for start, end in segments:
            line(picture, zoom, start, end, OLD_WIRE, 7)
    for name in sorted(changed, key=lambda net: not TIE_NET.match(net)):
        segments, vias, patches = wires[name]
        for start, end in segments:
            line(picture, zoom, start, end, colours[name], 3)
        for box in patches:
            picture.fill(*zoom.rect(*box), colours[name])
        for x, y in vias:
            picture.fill(zoom.x(x) - 4, zoom.y(y) - 4, 8, 8, colours[name])
    # Names go above their cells, a line higher where they would overlap.
    taken = []
    for inst in sorted(loads | set(used)):
        box = cell_box(eco["components"][inst], masters, units)
        if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        label = unescape(inst)
        left = zoom.x(box[0])
        right = left + picture.text_width(label, 13, inst in used)
        baseline = zoom.y(box[3]) - 4
        while any(left < other[2] and other[0] < right and abs(baseline - other[1]) < 15 for other in taken):
            baseline -= 15
        taken.append((left, baseline, right))
        picture.text(left, baseline, label, 13, SPARE_COLOUR if inst in used else (0, 0, 0), inst in used)
    picture.painter.restore()
    picture.outline(zoom.left, zoom.top, zoom.width, zoom.height, WINDOW_COLOUR, 2)
    picture.scale_bar(zoom.left, zoom.top + zoom.height + 36, zoom_scale, nice_length((window[2] - window[0]) / 5))

    # Title and legend
    stage = os.path.basename(eco_path).rsplit(".", 1)[0]
    picture.text(margin, 36, f"kazoo_dbl metal change, stage {stage}", 26, bold=True)
    picture.text(margin, 64, f"{eco_path}: {len(changed)} nets differ from the base"
                 + (f", {len(gone)} gone" if gone else "") + f"; used spares {', '.join(used)}.", 15, (60, 60, 60))
    x = die.left
    y = die.top + die.height + 90
    picture.text(x, y, "Changed nets (new wires)", 17, bold=True)
    for name in changed:
        y += 28
        picture.fill(x, y - 12, 24, 8, colours[name])
        note = "new" if name not in base["nets"] else f"{len(pins[name])} pins"
        picture.text(x + 34, y, f"{unescape(name)} ({note})", 15)
    y += 28
    picture.fill(x, y - 14, 24, 12, OLD_WIRE)
    picture.text(x + 34, y, "base wires of the changed nets", 15)
    y += 28
    picture.fill(x, y - 15, 20, 18, SPARE_COLOUR)
    picture.text(x + 34, y, "used spare (circled on the die)", 15)
    y += 28
    picture.outline(x, y - 15, 20, 18, LOAD_EDGE, 2)
    picture.text(x + 34, y, "other cells on the changed nets", 15)
    picture.save(out_path)


def line(picture, die, start, end, colour, width):
    pen = pya.QPen(pya.QColor(*colour))
    pen.setWidth(width)
    picture.painter.save()
    picture.painter.setPen(pen)
    picture.painter.drawLine(pya.QPointF(die.x(start[0]), die.y(start[1])), pya.QPointF(die.x(end[0]), die.y(end[1])))
    picture.painter.restore()


def main(namespace):
    def_path, base_path, lef_list, used_path, out_path = arguments(
        ["def_file", "base_def", "lef_files", "used_file", "out_file"], namespace)
    width = int(namespace.get("width", "1800"))
    draw(read_def(def_path), read_def(base_path), read_lefs(lef_list.split()), read_used(used_path), def_path,
         out_path, width)


main(globals())
