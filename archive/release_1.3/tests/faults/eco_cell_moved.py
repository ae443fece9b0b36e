#!/usr/bin/env python3
import re
import sys

from built_files import make_variable

CELL = "u_grid_store._1045_"
SITE = 54                                      # DEF units, one site


def main():
    def_file = make_variable("ECO_DEF")
    text = open(def_file).read()

    # MOVE
    # The grid store's write gate moves one site west in the change's DEF.
    # Its wires stay, so the change's GDS differs from the base in the cell's
    # own layers as well as in metal.
    component = re.compile(rf"^(\s*- {re.escape(CELL)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)",
                           re.MULTILINE)
    match = component.search(text)
    if not match:
        raise SystemExit(f"{def_file}: no placed component {CELL}")
    x = int(match.group(2))
    text = text[:match.start()] + f"{match.group(1)}{x - SITE} {match.group(3)}{match.group(4)}" + text[match.end():]
    with open(def_file, "w") as handle:
        handle.write(text)
    print(f"{def_file}: {CELL} moved from x {x} to {x - SITE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
