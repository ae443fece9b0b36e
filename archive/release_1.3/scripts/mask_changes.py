#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# SETTINGS, LEF AND LAYER TABLES
def read_settings(path, names):
    script = [f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}"]
    script += [f'puts "{name}\\t[set {name}]"' for name in names]
    run = subprocess.run(["tclsh"], input="\n".join(script), capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        raise ValueError(f"{path} could not be read: {run.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)
    missing = [name for name in names if name not in values]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return values


def lef_layers(path):
    """Routing and cut layers of the technology LEF, bottom up."""
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "TYPE":
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(name)
                name = None
    if not layers:
        raise ValueError(f"{path}: no routing or cut layer")
    return layers


def kit_layer_tables(tech_path):
    """GDS numbers of the LEF layers from the technology's layer map, and the
    kit's name of each GDS layer from its layer properties."""
    technology = ElementTree.parse(tech_path).getroot()
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    lef_to_gds = {}
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        lef_to_gds.setdefault(name.split(".")[0], set()).add(int(layer))
        names.setdefault((int(layer), int(datatype)), name)
    if not lef_to_gds:
        raise ValueError(f"{tech_path}: no LEF/DEF layer map")
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"{tech_path}: names no layer properties file")
    properties = ElementTree.parse(os.path.join(os.path.dirname(tech_path), properties_file)).getroot()
    for entry in properties.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1)
    return lef_to_gds, names


# COMPARISON
def compare(base_path, change_path, threads):
    """{(layer, datatype): (base shapes, changed shapes, XOR polygons)}, flat counts"""
    base, change = db.Layout(), db.Layout()
    base.read(base_path)
    change.read(change_path)
    if base.top_cell() is None or change.top_cell() is None:
        raise ValueError("each GDS must hold exactly one top cell")
    if base.top_cell().name != change.top_cell().name or base.dbu != change.dbu:
        raise ValueError(f"top cells or units differ: {base.top_cell().name} at {base.dbu} um, "
                         f"{change.top_cell().name} at {change.dbu} um")
    layers = {(info.layer, info.datatype) for layout in (base, change) for info in layout.layer_infos()}
    store = db.DeepShapeStore()
    store.threads = threads
    results = {}
    for key in sorted(layers):
        regions = []
        for layout in (base, change):
            index = layout.find_layer(*key)
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None
                           else db.Region())
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            results[key] = None
        else:
            results[key] = (regions[0].count(), regions[1].count(), difference.count())
    return results


def main():
    parser = argparse.ArgumentParser(description="Mask layers that differ between a base GDS and its metal change.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, ["tech_lef", "min_routing_layer"])
        order = lef_layers(settings["tech_lef"])
        lef_to_gds, names = kit_layer_tables(args.tech)
        first_metal = settings["min_routing_layer"]
        if first_metal not in order or order.index(first_metal) == 0:
            raise ValueError(f"{first_metal} is not a routing layer above a cut in {settings['tech_lef']}")
        for path in (args.base, args.change):
            if not os.path.isfile(path):
                raise ValueError(f"{path} does not exist")
        results = compare(args.base, args.change, args.threads)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError, subprocess.SubprocessError) as error:
        print(f"FAIL mask changes: {error}")
        return 1

    # The cut under the first routed metal is drawn by the router; every
    # layer below it, M1 and the front end, belongs to the base.
    metal_layers = order[order.index(first_metal) - 1:]
    metal_numbers = {number for name in metal_layers for number in lef_to_gds.get(name, ())}
    missing = [name for name in metal_layers[:-1] if name not in lef_to_gds]
    if missing or not metal_numbers:
        print(f"FAIL mask changes: no GDS layer for {', '.join(missing) or 'the routing layers'} in {args.tech}")
        return 1

    def name(key):
        return names.get(key, "not in the kit's layer table")

    print(f"base:   {args.base}")
    print(f"change: {args.change}")
    print(f"{len(results)} GDS layers compared by XOR. Metal and via from {metal_layers[0]}, the cut under "
          f"{first_metal}, up may change; every other layer belongs to the base.")
    print()
    print(f"{'layer':<22}{'GDS':>8}  {'rule':<10}{'base shapes':>13}{'new shapes':>13}{'XOR polygons':>14}")
    changed = [key for key, value in results.items() if value is not None]
    base_changes = [key for key in changed if key[0] not in metal_numbers]
    for key in changed:
        rule = "may change" if key[0] in metal_numbers else "base"
        base_count, change_count, xor_count = results[key]
        print(f"{name(key):<22}{f'{key[0]}/{key[1]}':>8}  {rule:<10}{base_count:>13}{change_count:>13}{xor_count:>14}")
    if not changed:
        print("(none)")
    print()
    unchanged_base = sum(1 for key, value in results.items() if value is None and key[0] not in metal_numbers)
    unchanged_metal = sum(1 for key, value in results.items() if value is None and key[0] in metal_numbers)
    print(f"unchanged: {unchanged_base} base layers, {unchanged_metal} metal and via layers")
    if base_changes:
        listed = ", ".join(f"{name(key)} ({key[0]}/{key[1]})" for key in base_changes)
        print(f"FAIL base layers: {len(base_changes)} base layers differ: {listed}")
        return 1
    print(f"PASS base layers: none of the {unchanged_base} base layers differs")
    print(f"PASS mask changes: {len(changed)} layers differ, all metal or via from {metal_layers[0]} up")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL mask changes: {type(error).__name__}: {error}")
        sys.exit(1)
