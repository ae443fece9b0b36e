import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Die, Picture, arguments, nice_length, unescape  # noqa: E402

# Ten steps of 10 %, pale to dark, and one for overflow
STEP_ANCHORS = numpy.array([(255, 255, 217), (254, 217, 118), (253, 141, 60), (227, 26, 28), (110, 0, 30)], float)
OVERFLOW_COLOUR = (20, 90, 255)
OUTLINE_COLOUR = (0, 0, 0)
LISTED_OVERFLOWS = 12


def step_colours():
    positions = numpy.linspace(0, len(STEP_ANCHORS) - 1, 10)
    colours = []
    for position in positions:
        low = min(int(position), len(STEP_ANCHORS) - 2)
        fraction = position - low
        colour = STEP_ANCHORS[low] * (1 - fraction) + STEP_ANCHORS[low + 1] * fraction
        colours.append(tuple(int(round(value)) for value in colour))
    return colours + [OVERFLOW_COLOUR]


def counted(number, noun):
    return f"{number:,} {noun}" if number == 1 else f"{number:,} {noun}s"


def step_of(ratio):
    """0 to 9 for each 10 % up to full, 10 for more than full, -1 where there is no capacity."""
    steps = numpy.minimum((numpy.nan_to_num(ratio, nan=0.0) * 10).astype(int), 9)
    steps[ratio > 1.0] = 10
    steps[numpy.isnan(ratio)] = -1
    return steps


# GRID FILE
def read_grid(path):
    grid = {"layers": {}, "capacity": {}, "usage": {}, "macros": [], "blockages": []}
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            try:
                kind = words[0]
                if kind == "die":
                    grid["die"] = [float(value) for value in words[1:5]]
                elif kind in ("grid_x", "grid_y"):
                    grid[kind] = [float(value) for value in words[1:]]
                elif kind == "layer":
                    grid["layers"][words[1]] = words[2]
                    rows[words[1]] = {"capacity": {}, "usage": {}}
                elif kind in ("capacity", "usage"):
                    rows[words[1]][kind][int(words[2])] = [float(value) for value in words[3:]]
                elif kind == "macro":
                    grid["macros"].append((unescape(words[1]), [float(value) for value in words[2:6]]))
                elif kind == "blockage":
                    grid["blockages"].append((words[1], [float(value) for value in words[2:6]]))
                else:
                    raise ValueError(f"unknown record '{kind}'")
            except (ValueError, KeyError, IndexError) as error:
                raise ValueError(f"{path}:{number}: unreadable line ({error})")
    for key in ("die", "grid_x", "grid_y"):
        if key not in grid:
            raise ValueError(f"{path}: no {key} line")
    if not grid["layers"]:
        raise ValueError(f"{path}: no routing layer with capacity")
    columns, count = len(grid["grid_x"]), len(grid["grid_y"])
    for layer, data in rows.items():
        for kind in ("capacity", "usage"):
            if sorted(data[kind]) != list(range(count)) or any(len(row) != columns for row in data[kind].values()):
                raise ValueError(f"{path}: {kind} of {layer} does not cover the {columns} x {count} gcells")
            grid[kind][layer] = numpy.array([data[kind][row] for row in range(count)])
    return grid


def direction_ratio(grid, direction):
    layers = [layer for layer, way in grid["layers"].items() if way == direction]
    if not layers:
        return None, layers
    capacity = sum(grid["capacity"][layer] for layer in layers)
    usage = sum(grid["usage"][layer] for layer in layers)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = numpy.where(capacity > 0, usage / numpy.where(capacity > 0, capacity, 1), numpy.nan)
    return ratio, layers


def overflows(grid):
    """Every gcell edge whose usage exceeds its capacity, worst first."""
    found = []
    for layer in grid["layers"]:
        excess = grid["usage"][layer] - grid["capacity"][layer]
        for row, column in zip(*numpy.nonzero(excess > 0)):
            found.append((excess[row, column], layer, column, row,
                          grid["usage"][layer][row, column], grid["capacity"][layer][row, column]))
    found.sort(key=lambda entry: (-entry[0], entry[1], entry[3], entry[2]))
    return found


# DRAWING
def gcell_edges(grid, axis):
    edges = list(grid["grid_" + axis]) + [grid["die"][2 if axis == "x" else 3]]
    return numpy.array(edges)


def draw_map(picture, die, grid, steps, colours):
    """One box per gcell, runs of one step along a row merged."""
    x_edges, y_edges = gcell_edges(grid, "x"), gcell_edges(grid, "y")
    for row in range(steps.shape[0]):
        line = steps[row]
        start = 0
        for column in range(1, len(line) + 1):
            if column < len(line) and line[column] == line[start]:
                continue
            if line[start] >= 0:
                picture.fill(*die.rect(x_edges[start], y_edges[row], x_edges[column], y_edges[row + 1]),
                             colours[line[start]])
            start = column


def pooled(steps, factor):
    """The worst step in each square of factor x factor gcells."""
    rows = -(-steps.shape[0] // factor) * factor
    columns = -(-steps.shape[1] // factor) * factor
    padded = numpy.full((rows, columns), -1)
    padded[:steps.shape[0], :steps.shape[1]] = steps
    return padded.reshape(rows // factor, factor, columns // factor, factor).max(axis=(1, 3))


def draw_outlines(picture, die, grid):
    for _, box in grid["macros"]:
        picture.outline(*die.rect(*box), OUTLINE_COLOUR, 1)
    keepouts = {tuple(box) for layer, box in grid["blockages"] if layer != "placement"}
    for box in keepouts:
        left, top, width, height = die.rect(*box)
        picture.outline(left, top, width, height, OUTLINE_COLOUR, 2, dashed=True)
        picture.text(left + width / 2, top - 6, "keep-out", 13, OUTLINE_COLOUR, True, "centre")


def draw(grid, db_path, out_path, width):
    colours = step_colours()
    horizontal, h_layers = direction_ratio(grid, "horizontal")
    vertical, v_layers = direction_ratio(grid, "vertical")
    if horizontal is None or vertical is None:
        raise ValueError("the grid needs routing layers of both directions")
    worse = numpy.fmax(horizontal, vertical)
    found = overflows(grid)
    total = int(round(sum(entry[0] for entry in found)))
    by_layer = {}
    for entry in found:
        tracks, edges = by_layer.get(entry[1], (0, 0))
        by_layer[entry[1]] = (tracks + int(round(entry[0])), edges + 1)

    x_edges = gcell_edges(grid, "x")
    pitch = x_edges[1] - x_edges[0]
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    margin, column_width, title_height = 24, 470, 88
    cell_pixels = max(1, int((width - 3 * margin - column_width) // columns))
    die = Die(grid["die"], margin, title_height, cell_pixels / pitch)

    layer_names = list(grid["layers"])
    factor = 2
    thumb_width = -(-columns // factor)
    thumb_height = -(-rows // factor)
    thumb_top = title_height + die.height + 118
    height = thumb_top + thumb_height + 40
    picture = Picture(width, height)

    # Main map
    worse_steps = step_of(worse)
    draw_map(picture, die, grid, worse_steps, colours)
    draw_outlines(picture, die, grid)
    y_edges = gcell_edges(grid, "y")
    taken = []
    for excess, layer, column, row, usage, capacity in found:
        centre_x = die.x((x_edges[column] + x_edges[column + 1]) / 2)
        centre_y = die.y((y_edges[row] + y_edges[row + 1]) / 2)
        picture.circle(centre_x, centre_y, 11, OVERFLOW_COLOUR, 3)
        if len(found) > LISTED_OVERFLOWS:
            continue
        # Labels of nearby edges are stacked downwards so that they stay apart.
        label = f"{layer} +{excess:g}"
        label_width = picture.text_width(label, 13, True)
        baseline = centre_y + 5
        while any(abs(baseline - other_y) < 16 and centre_x + 14 < other_x + other_width
                  and other_x < centre_x + 14 + label_width for other_x, other_y, other_width in taken):
            baseline += 16
        taken.append((centre_x + 14, baseline, label_width))
        picture.fill(centre_x + 12, baseline - 12, label_width + 4, 16, (255, 255, 255))
        picture.text(centre_x + 14, baseline, label, 13, OVERFLOW_COLOUR, True)
    picture.outline(die.left, die.top, die.width, die.height, OUTLINE_COLOUR, 1)

    # Title and scale
    stage = os.path.basename(db_path).rsplit(".", 1)[0]
    picture.text(margin, 36, f"kazoo_dbl global-route congestion, stage {stage}", 26, bold=True)
    overflow = f"Overflow: {counted(total, 'track')} on {counted(len(found), 'gcell edge')}"
    picture.text(margin, 64, f"{db_path}: {columns} x {rows} gcells of {pitch:.2f} um, "
                 f"layers {layer_names[0]} to {layer_names[-1]}. {overflow}.", 15, (60, 60, 60))
    bar_um = nice_length((grid["die"][2] - grid["die"][0]) / 6)
    picture.scale_bar(die.left, die.top + die.height + 34, die.scale, bar_um)

    # Key
    x = die.left + die.width + margin
    y = title_height + 14
    picture.text(x, y, "Usage over capacity", 17, bold=True)
    notes = ["Each gcell shows the fuller direction, with",
             f"usage and capacity summed over {', '.join(h_layers)}",
             f"(horizontal) or {', '.join(v_layers)} (vertical). Usage",
             "counts wires and the tracks that blockages",
             "and layer adjustments take."]
    for note in notes:
        y += 20
        picture.text(x, y, note, 14, (60, 60, 60))
    y += 12
    labels = [f"{10 * step} to {10 * step + 10} %" for step in range(10)] + ["over 100 %"]
    labels[9] = "90 to 100 %"
    for step, label in enumerate(labels):
        y += 23
        picture.fill(x, y - 15, 26, 19, colours[step])
        picture.outline(x, y - 15, 26, 19, (120, 120, 120), 1)
        picture.text(x + 36, y, label, 14)
        gcells = counted(int(numpy.sum(worse_steps == step)), "gcell")
        picture.text(x + 300, y, gcells, 14, (60, 60, 60), align="right")
    y += 40
    picture.text(x, y, overflow, 17, OVERFLOW_COLOUR if found else (0, 0, 0), bold=True)
    for layer in layer_names:
        if layer in by_layer:
            y += 21
            tracks, edges = by_layer[layer]
            picture.text(x, y, f"{layer}: {counted(tracks, 'track')} on {counted(edges, 'edge')}", 14)
    for excess, layer, column, row, usage, capacity in found[:LISTED_OVERFLOWS]:
        y += 21
        picture.text(x, y, f"{layer} at ({x_edges[column]:.2f}, {grid['grid_y'][row]:.2f}) um: "
                     f"usage {usage:g} of {capacity:g}", 14, (60, 60, 60))
    if len(found) > LISTED_OVERFLOWS:
        y += 21
        picture.text(x, y, f"and {len(found) - LISTED_OVERFLOWS} more, circled on the map", 14, (60, 60, 60))
    y += 34
    picture.circle(x + 12, y - 5, 10, OVERFLOW_COLOUR, 3)
    picture.text(x + 36, y, "gcell edge over capacity", 14)
    y += 26
    picture.outline(x, y - 14, 26, 18, OUTLINE_COLOUR, 1)
    picture.text(x + 36, y, "macro", 14)
    y += 26
    picture.outline(x, y - 14, 26, 18, OUTLINE_COLOUR, 2, dashed=True)
    picture.text(x + 36, y, "keep-out", 14)

    # Layer maps
    picture.text(margin, thumb_top - 36, f"Each layer alone, worst of {factor} x {factor} gcells a pixel", 17,
                 bold=True)
    gap = (width - 2 * margin - len(layer_names) * thumb_width) / max(1, len(layer_names) - 1)
    gap = min(gap, 40)
    for index, layer in enumerate(layer_names):
        left = margin + index * (thumb_width + gap)
        capacity, usage = grid["capacity"][layer], grid["usage"][layer]
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = numpy.where(capacity > 0, usage / numpy.where(capacity > 0, capacity, 1), numpy.nan)
        steps = pooled(step_of(ratio), factor)
        for row in range(steps.shape[0]):
            for column in range(steps.shape[1]):
                step = steps[row, column]
                if step >= 0:
                    picture.fill(left + column, thumb_top + steps.shape[0] - 1 - row, 1, 1, colours[step])
        picture.outline(left, thumb_top, thumb_width, thumb_height, OUTLINE_COLOUR, 1)
        mean = float(numpy.nanmean(ratio)) * 100
        picture.text(left, thumb_top - 8, f"{layer} ({grid['layers'][layer]}), mean {mean:.0f} %", 14)
    picture.save(out_path)
    print(overflow)


def main(namespace):
    grid_path, db_path, out_path = arguments(["grid_file", "db_file", "out_file"], namespace)
    width = int(namespace.get("width", "1800"))
    draw(read_grid(grid_path), db_path, out_path, width)


main(globals())
