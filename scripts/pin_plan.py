#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["name", "edge", "layer", "place_um", "width_um", "depth_um"]


# ABSTRACT
def read_abstract(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE")
    die_width, die_height = float(size.group(1)), float(size.group(2))

    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
        if not re.search(r"USE SIGNAL", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        rectangles = len(re.findall(r"\bRECT\b", body))
        if len(shapes) != 1 or rectangles != 1:
            raise ValueError(f"pin {name} of {path} has {rectangles} rectangles, not one")
        layer, *corners = shapes[0]
        pins.append((name, layer, *map(float, corners)))
    if not pins:
        raise ValueError(f"{path} holds no signal pin")
    return die_width, die_height, pins


# EDGES
# The place is the pin's centre along its edge, the width its extent along
# the edge and the depth its extent into the die.
def plan_row(name, layer, x0, y0, x1, y1, die_width, die_height):
    touching = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == die_width),
                                           ("south", y0 == 0), ("north", y1 == die_height)) if touches]
    if len(touching) != 1:
        raise ValueError(f"pin {name} touches {len(touching)} die edges, not one")
    edge = touching[0]
    if edge in ("north", "south"):
        return [name, edge, layer, (x0 + x1) / 2, x1 - x0, y1 - y0]
    return [name, edge, layer, (y0 + y1) / 2, y1 - y0, x1 - x0]


# Half a database unit can remain in a centre, so four places are kept.
def number_text(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Write a pin plan from the signal pins of a LEF abstract.")
    parser.add_argument("abstract")
    parser.add_argument("--release", required=True, help="release whose abstract is read, for the header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die_width, die_height, pins = read_abstract(args.abstract)
    rows = [plan_row(*pin, die_width, die_height) for pin in pins]
    lines = [
        f"# Generated once by scripts/pin_plan.py from {args.abstract}, the abstract of release {args.release}.",
        "# The floorplan places every signal pin from this plan. Lengths are in microns.",
        ",".join(COLUMNS),
    ]
    lines += [",".join([name, edge, layer] + [number_text(value) for value in numbers])
              for name, edge, layer, *numbers in rows]
    Path(args.output).write_text("\n".join(lines) + "\n")
    counts = {edge: sum(row[1] == edge for row in rows) for edge in ("west", "east", "north", "south")}
    print(f"{args.output}: {len(rows)} pins, " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        sys.exit(1)
