#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys

SETTINGS = [
    "die_width", "die_height", "core_margin_x", "core_margin_y", "core_width", "core_height",
    "target_utilization", "utilization_tolerance", "keepout_size", "keepout_x_fraction",
    "keepout_y_fraction", "keepout_layers", "site_width", "row_height", "macro_channel",
    "line_buffer_pairs", "west_pins", "east_pins", "north_pins", "max_routing_layer", "scan_chain_count", "scan_ring_chain", "scan_end_exclude",
    "tech_lef", "cell_lefs", "macro_lefs", "macro_masters",
]

ORIENT_ALLOWED = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
ROTATED = {"E", "W", "FE", "FW"}
FILL_PATTERNS = ["FILLER*", "DECAP*", "*FILLER*", "*DECAP*"]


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
            values[key] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise RuntimeError(f"settings lack {', '.join(missing)}")
    for key in SETTINGS:
        try:
            values[key] = float(values[key])
        except ValueError:
            values[key] = values[key].split()
    return values


# LEF
def read_lef_sizes(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


# DEF
def statements(lines):
    """Yield the token lists of one section's statements."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "special": [], "vias": {}, "sections": set()}
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS") and len(words) > 1:
            section = words[0]
            design["sections"].add(section)
            body = []
            while index < len(lines) and not lines[index].startswith(f"END {section}"):
                body.append(lines[index])
                index += 1
            index += 1
            parse_section(design, section, body)
    return design


def parse_section(design, section, body):
    for tokens in statements(body):
        if tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            location, orient = None, None
            for place in ("PLACED", "FIXED", "FIRM", "COVER"):
                if place in tokens:
                    at = tokens.index(place)
                    location = (int(tokens[at + 2]), int(tokens[at + 3]))
                    orient = tokens[at + 5]
            design["components"][name] = {"master": master, "location": location, "orient": orient}
        elif section == "PINS":
            name = tokens[1]
            layers = [tokens[i + 1] for i, token in enumerate(tokens) if token == "LAYER"]
            location = None
            for place in ("PLACED", "FIXED", "COVER"):
                if place in tokens:
                    at = tokens.index(place)
                    location = (int(tokens[at + 2]), int(tokens[at + 3]))
            special = "SPECIAL" in tokens
            design["pins"][name] = {"layers": layers, "location": location, "special": special}
        elif section == "BLOCKAGES":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            kind = "placement" if "PLACEMENT" in tokens else tokens[tokens.index("LAYER") + 1]
            design["blockages"].append((kind, numbers[:4]))
        elif section == "NETS":
            name = tokens[1]
            pins, layers = [], set()
            i = 2
            while i < len(tokens):
                if tokens[i] == "(" and i + 3 < len(tokens) and tokens[i + 3] == ")":
                    if not re.fullmatch(r"-?\d+|\*", tokens[i + 1]):
                        pins.append((tokens[i + 1], tokens[i + 2]))
                    i += 4
                    continue
                if tokens[i] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and i + 1 < len(tokens):
                    layers.add(tokens[i + 1])
                i += 1
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            design["nets"][name] = {"pins": pins, "layers": layers, "use": use}
        elif section == "SPECIALNETS":
            parse_special(design, tokens)
        elif section == "VIAS":
            name = tokens[1]
            layers = set()
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                layers.update(tokens[at + 1:at + 4])
            for i, token in enumerate(tokens):
                if token == "RECT":
                    layers.add(tokens[i + 1])
            design["vias"][name] = layers


def parse_special(design, tokens):
    """Collect the wires and vias of a supply net as rectangles by layer."""
    i = 0
    layer, width, points = None, 0, []
    shapes = design["special"]

    def flush():
        if layer and len(points) >= 2:
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes.append((layer, [min(x0, x1) - half, min(y0, y1) - half,
                                       max(x0, x1) + half, max(y0, y1) + half]))

    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            flush()
            layer, width, points = tokens[i + 1], int(tokens[i + 2]), []
            i += 3
            continue
        if token == "(" and layer is not None:
            x = tokens[i + 1]
            y = tokens[i + 2]
            last = points[-1] if points else (0, 0)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            close = tokens.index(")", i)
            i = close + 1
            continue
        if token in design["vias"] and points:
            for via_layer in design["vias"][token]:
                shapes.append((via_layer, [points[-1][0], points[-1][1], points[-1][0], points[-1][1]]))
        i += 1
    flush()


# GEOMETRY
def component_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + round(width * units), y + round(height * units)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def snap(value, origin, step, up):
    steps = (value - origin) / step
    steps = int(-(-steps // 1)) if up else int(steps // 1)
    return origin + steps * step


def keepout_box(settings, units):
    cx = settings["keepout_x_fraction"] * settings["die_width"]
    cy = settings["keepout_y_fraction"] * settings["die_height"]
    half = settings["keepout_size"] / 2
    x0 = snap(cx - half + 1e-6, settings["core_margin_x"], settings["site_width"], False)
    x1 = snap(cx + half - 1e-6, settings["core_margin_x"], settings["site_width"], True)
    y0 = snap(cy - half + 1e-6, settings["core_margin_y"], settings["row_height"], False)
    y1 = snap(cy + half - 1e-6, settings["core_margin_y"], settings["row_height"], True)
    return [round(v * units) for v in (x0, y0, x1, y1)]


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def check_outline(report, design, settings, units):
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    expected = (settings["die_width"], settings["die_height"])
    same = abs(width - expected[0]) < 0.002 and abs(height - expected[1]) < 0.002
    ratio = width / height
    report.item("outline", same and abs(ratio - 1.5) < 0.005,
                f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f}, settings {expected[0]:.3f} x {expected[1]:.3f}")


def check_utilization(report, design, settings, sizes, units):
    cell_area = macro_area = 0.0
    macros = set(settings["macro_masters"])
    for component in design["components"].values():
        master = component["master"]
        width, height = sizes[master]
        if master in macros:
            macro_area += width * height
        elif not any(fnmatch.fnmatch(master, pattern) for pattern in FILL_PATTERNS):
            cell_area += width * height
    core_area = settings["core_width"] * settings["core_height"]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.2f}% = ({cell_area:.1f} cells and taps + {macro_area:.1f} macros) / "
                f"{core_area:.1f} um2 core; target {target:.1f}% +/- {tolerance:.1f}")
    return utilization


def check_keepout(report, design, settings, sizes, units):
    box = keepout_box(settings, units)
    inside = [name for name, component in design["components"].items()
              if component["location"] and overlaps(component_box(component, sizes, units), box)]
    report.item("keep-out cells", not inside,
                f"{len(inside)} cells inside ({box[0] / units:.3f}, {box[1] / units:.3f}) - "
                f"({box[2] / units:.3f}, {box[3] / units:.3f})" + (f", first {inside[0]}" if inside else ""))

    placement = any(kind == "placement" and covers(rect, box) for kind, rect in design["blockages"])
    layers = [layer for layer in settings["keepout_layers"]
              if not any(kind == layer and covers(rect, box) for kind, rect in design["blockages"])]
    report.item("keep-out blockages", placement and not layers,
                f"placement blockage {'present' if placement else 'missing'}, "
                f"routing blockages missing on {', '.join(layers) if layers else 'no layer'}")

    keepout_layers = set(settings["keepout_layers"])
    supply = [layer for layer, rect in design["special"] if layer in keepout_layers and overlaps(rect, box)]
    report.item("keep-out supply wires", not supply,
                f"{len(supply)} supply shapes on {'/'.join(sorted(keepout_layers))} inside"
                + (f" (first on {supply[0]})" if supply else ""))


def check_macros(report, design, settings, sizes, units):
    core = [round(settings["core_margin_x"] * units), round(settings["core_margin_y"] * units),
            round((settings["core_margin_x"] + settings["core_width"]) * units),
            round((settings["core_margin_y"] + settings["core_height"]) * units)]
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in set(settings["macro_masters"])}
    if len(macros) != 14:
        report.item("macro count", False, f"{len(macros)} macros, 14 expected")
    bad_orient = [f"{name} {component['orient']}" for name, component in macros.items()
                  if component["orient"] not in ORIENT_ALLOWED]
    report.item("macro orientation", not bad_orient and macros,
                f"{len(macros)} macros, {len(bad_orient)} not R0/MY/MX/R180"
                + (f": {bad_orient[0]}" if bad_orient else ""))

    off_edge = []
    for name, component in macros.items():
        box = component_box(component, sizes, units)
        inside = covers(core, box)
        on_south = box[1] == core[1]
        on_north = box[3] == core[3]
        grid = component["master"] == "fakeram_256x128"
        if not inside or not (on_south or (on_north and not grid)):
            off_edge.append(name)
    report.item("macro position", not off_edge and macros,
                f"{len(macros) - len(off_edge)} of {len(macros)} inside the core and flush with its "
                f"north or south edge (grid macros south)" + (f"; off: {off_edge[0]}" if off_edge else ""))

    # Channels between facing macros stay free of cells.
    channels = [rect for kind, rect in design["blockages"] if kind == "placement"
                and (rect[2] - rect[0]) == round(settings["macro_channel"] * units)]
    expected = 2 * int(settings["line_buffer_pairs"]) + 1
    busy = [name for name, component in design["components"].items()
            if component["master"] not in set(settings["macro_masters"]) and component["location"]
            and any(overlaps(component_box(component, sizes, units), rect) for rect in channels)]
    report.item("macro channels", len(channels) == expected and not busy,
                f"{len(channels)} channel blockages ({expected} expected), {len(busy)} cells inside")


def pin_edge(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    die = design["die"]
    wrong, unplaced = [], []
    sides = [("west", settings["west_pins"]), ("east", settings["east_pins"]), ("north", settings["north_pins"])]
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        expected = next((side for side, patterns in sides
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if pin["location"] is None:
            unplaced.append(name)
            continue
        counted += 1
        edge = pin_edge(pin["location"], die)
        if expected is None or edge != expected:
            wrong.append(f"{name} on {edge} (expected {expected})")
    report.item("pin sides", counted > 0 and not wrong and not unplaced,
                f"{counted} pins placed, {len(wrong)} on a wrong side, {len(unplaced)} unplaced"
                + (f"; {wrong[0]}" if wrong else ""))


def check_layers(report, design, settings):
    layers = [f"M{i}" for i in range(1, 10)]
    top = settings["max_routing_layer"][0]
    allowed = set(layers[:layers.index(top) + 1])
    high_wires = sorted({layer for net in design["nets"].values() if net["use"] not in ("POWER", "GROUND")
                         for layer in net["layers"] if layer not in allowed})
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and any(layer not in allowed for layer in pin["layers"])]
    routed = sum(1 for net in design["nets"].values() if net["layers"])
    detail = (f"settings top layer {top}, {routed} routed signal nets"
              + (f" with wires on {', '.join(high_wires)}" if high_wires else "")
              + f", {len(high_pins)} pins above {top}")
    if routed == 0:
        detail += " (placed design: no signal wires yet, settings and pins judged)"
    report.item("routing layers", top == "M7" and not high_wires and not high_pins, detail)


def check_chains(report, design, settings, directions):
    components = design["components"]
    driver_of, on_net = {}, {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                on_net[("PIN", pin)] = net_name
                continue
            on_net[(instance, pin)] = net_name
            master = components.get(instance, {}).get("master")
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                driver_of[net_name] = (instance, pin)
    port_nets = {pin: net for (instance, pin), net in on_net.items() if instance == "PIN"}
    scan_in_of_net = {net: pin for pin, net in port_nets.items() if pin.startswith("scan_in[")}

    def single_input(instance):
        master = components[instance]["master"]
        inputs = [pin for pin, direction in directions[master].items()
                  if direction == "INPUT" and (instance, pin) in on_net]
        return inputs[0] if len(inputs) == 1 else None

    root_cache = {}

    def clock_root(net_name):
        seen = []
        for _ in range(64):
            if net_name in root_cache:
                root = root_cache[net_name]
                break
            ports = [pin for (instance, pin) in design["nets"][net_name]["pins"] if instance == "PIN"]
            if ports:
                root = ports[0]
                break
            seen.append(net_name)
            if net_name not in driver_of:
                root = None
                break
            instance, _ = driver_of[net_name]
            master = components[instance]["master"]
            pin = "CLK" if master.startswith("ICG") else single_input(instance)
            if pin is None or (instance, pin) not in on_net:
                root = None
                break
            net_name = on_net[(instance, pin)]
        else:
            root = None
        for name in seen:
            root_cache[name] = root
        return root

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    excluded = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["scan_end_exclude"])
    count = int(settings["scan_chain_count"])
    ring_chain = int(settings["scan_ring_chain"])
    on_chain = set()
    for chain in range(count):
        out_net = port_nets.get(f"scan_out[{chain}]")
        in_net = port_nets.get(f"scan_in[{chain}]")
        members, problem = [], None
        net_name = out_net
        for _ in range(len(flops) + 1000):
            if net_name is None:
                problem = "open"
                break
            if net_name == in_net:
                break
            if net_name in scan_in_of_net:
                problem = f"starts at {scan_in_of_net[net_name]}"
                break
            if net_name not in driver_of:
                problem = f"net {net_name} has no driver"
                break
            instance, pin = driver_of[net_name]
            if instance in flops and pin == "QN":
                members.append(instance)
                net_name = on_net.get((instance, "SI"))
            else:
                source = single_input(instance)
                if source is None:
                    problem = f"passes {components[instance]['master']} {instance}"
                    break
                net_name = on_net.get((instance, source))
        else:
            problem = "does not end"
        members.reverse()
        domains = {clock_root(on_net[(member, "CLK")]) if (member, "CLK") in on_net else None
                   for member in members}
        wanted = "ring_clk" if chain == ring_chain else "core_clk"
        ends = [members[0], members[-1]] if members else []
        bad_ends = [name for name in ends if excluded(name)]
        on_chain.update(members)
        passed = problem is None and members and domains == {wanted} and not bad_ends
        detail = (f"{len(members)} flops, clocks {', '.join(sorted(str(d) for d in domains)) or 'none'} "
                  f"(expected {wanted})")
        if problem:
            detail += f", {problem}"
        if bad_ends:
            detail += f", ends on synchronizer stage {bad_ends[0]}"
        report.item(f"scan chain {chain}", passed, detail)
    # Spare flops stand off the chains until a fix takes one (Kazoo-DBL
    # specification, section Spare cells).
    spares = {name for name in flops if name.startswith("spare_")}
    left = flops - on_chain - spares
    report.item("scan coverage", not left and flops - spares,
                f"{len(flops - spares)} scan flops, {len(left)} on no chain" + (f" (first {sorted(left)[0]})" if left else "")
                + f"; {len(spares - on_chain)} spare flops off the chains, {len(spares & on_chain)} on them")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed or routed DEF to the floorplan and scan targets; "
                    "prints PASS or FAIL for each item and exits 1 on any FAIL.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        sizes, directions = read_lef_sizes([settings["tech_lef"][0]] + settings["cell_lefs"] + settings["macro_lefs"])
    except (OSError, RuntimeError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    missing = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"} - design["sections"]
    if missing or design["units"] is None or design["die"] is None:
        print(f"FAIL inputs: DEF lacks {', '.join(sorted(missing)) or 'UNITS or DIEAREA'}")
        return 1
    unknown = sorted({component["master"] for component in design["components"].values()} - set(sizes))
    if unknown:
        print(f"FAIL inputs: no LEF size for {', '.join(unknown[:5])}")
        return 1
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    report.item("placement", not unplaced, f"{len(design['components'])} components, {len(unplaced)} unplaced")

    units = design["units"]
    check_outline(report, design, settings, units)
    utilization = check_utilization(report, design, settings, sizes, units)
    check_keepout(report, design, settings, sizes, units)
    check_macros(report, design, settings, sizes, units)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_chains(report, design, settings, directions)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"utilization_pct": round(utilization, 2), "failed": report.failed}, handle)
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan check: {report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
