#!/usr/bin/env python3
import re
import sys

from built_files import make_variable

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    def_file = make_variable("PLACED_DEF")
    text = open(def_file).read()

    # KEEP-OUT
    # Its box is the only square placement blockage that the floorplan wrote.
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.MULTILINE | re.DOTALL).group(0)
    boxes = [tuple(int(value) for value in match) for match in
             re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)]
    squares = [box for box in boxes if abs((box[2] - box[0]) - (box[3] - box[1])) < units]
    if len(squares) != 1:
        raise SystemExit(f"{def_file}: {len(squares)} square placement blockages, one expected")
    x0, y0, x1, y1 = squares[0]

    # MOVE
    # The first logic cell of the DEF goes to the middle of the keep-out.
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    placed = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)", re.MULTILINE)
    component = placed.search(text, section.start(), section.end())
    while component and component.group(3).startswith(PHYSICAL):
        component = placed.search(text, component.end(), section.end())
    if not component:
        raise SystemExit(f"{def_file}: no logic cell found")

    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) 0 ;", text, re.MULTILINE)
    rows = sorted({int(value) for value in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.MULTILINE)})
    step, height = int(site.group(1)), rows[1] - rows[0]
    x = x0 + (x1 - x0) // 2 // step * step
    y = y0 + (y1 - y0) // 2 // height * height
    text = text[:component.start()] + f"{component.group(1)}{x} {y}{component.group(6)}" + text[component.end():]
    with open(def_file, "w") as handle:
        handle.write(text)
    print(f"{def_file}: {component.group(2)} ({component.group(3)}) moved from ({component.group(4)}, "
          f"{component.group(5)}) to ({x}, {y}), inside the keep-out ({x0}, {y0}) - ({x1}, {y1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
