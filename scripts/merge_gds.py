#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import klayout.db as db

SETTINGS = ["design_name", "tech_lef", "cell_lefs", "macro_lefs", "macro_masters"]


# SETTINGS
def read_settings(path):
    lines = [f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}"]
    for name in SETTINGS:
        lines.append(f'puts "{name}\\t[set {name}]"')
    result = subprocess.run(["tclsh"], input="\n".join(lines), capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"settings could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        if "\t" in line:
            key, value = line.split("\t", 1)
            values[key] = value.split()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise RuntimeError(f"settings lack {', '.join(missing)}")
    return values


# MERGE
def merge(settings, tech_file, def_file, gds_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in
                        settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]]
    lefdef.paths_relative_to_cwd = True
    # Cells are only referenced from the DEF; their layouts come from the GDS.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top_name = settings["design_name"][0]
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"the DEF holds no cell {top_name}")

    for path in gds_files:
        layout.read(path)

    # The libraries bring every cell; those the design does not use go.
    for cell_index in list(layout.top_cells()):
        if cell_index.name != top_name:
            layout.prune_cell(cell_index.cell_index(), -1)

    # The SRAM macros have no layout in the kit and stay empty boxes.
    black_boxes = set(settings["macro_masters"])
    missing = []
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.name in black_boxes:
            cell.ghost_cell = False
        elif cell.is_ghost_cell() or cell.is_empty():
            missing.append(cell.name)
    if missing:
        raise RuntimeError(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell library GDS, once a file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        layout, top = merge(settings, args.tech, args.def_file, args.gds)
    except RuntimeError as error:
        print(f"merge_gds: {error}", file=sys.stderr)
        return 1

    layout.write(args.output)
    children = sum(1 for _ in top.each_child_cell())
    instances = top.child_instances()
    print(f"{args.output}: top {top.name}, {instances} instances of {children} cells, "
          f"{len(settings['macro_masters'])} macro masters left as black boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
