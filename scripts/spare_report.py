#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy

# PLAN
# Kazoo-DBL specification, section Spare cells.
GROUP = {"TIELOx1": 1, "TIEHIx1": 1, "INVx1": 2, "BUFx4": 1, "NAND2x1": 1, "NOR2x1": 1, "AND3x1": 2,
         "OR3x1": 1, "AO22x1": 1, "OA21x2": 1, "XOR2x1": 1, "SDFHx1": 2, "DFFASRHQNx1": 1}
GROUPS = 58
VT_SUFFIX = "_ASAP7_75t_L"
TIE_LOW, TIE_HIGH = "TIELOx1", "TIEHIx1"
TIE_OUTPUTS = {TIE_LOW: "L", TIE_HIGH: "H"}
HIGH_PINS = {"SETN", "RESETN"}
DISTANCE_BOUND = 25.0                          # um, Manhattan, every site to the nearest spare of each kind
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MIRRORED = {"N": ("N", "FN"), "FS": ("FS", "S")}   # a cell may stand mirrored about its own axis
NAME = re.compile(r"^spare_(g\d{2})_(\w+?)(?:_(\d+))?$")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


# SETTINGS AND LEF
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


def read_lef(paths):
    """{master: {"size": (w, h) in um, "block": bool, "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        macro, pin = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "block": False, "pins": {}, "use": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = None
                elif pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif pin and words[0] == "USE":
                    masters[macro]["use"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    for name, master in masters.items():
        if master["size"] is None:
            raise ValueError(f"LEF macro {name} has no SIZE")
    return masters


# USED SPARES
USED_COLUMNS = ["instance", "pins", "fix"]


def read_used(path):
    """{instance: {"pins": [pin, ...], "fix": text}} from the list of spares that fixes have taken."""
    used = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != USED_COLUMNS:
        raise ValueError(f"{path}: the first line must be {','.join(USED_COLUMNS)}")
    for number, row in enumerate(rows[1:], 2):
        if not any(cell.strip() for cell in row):
            continue
        if len(row) != len(USED_COLUMNS):
            raise ValueError(f"{path}:{number}: {len(row)} fields, not {len(USED_COLUMNS)}")
        instance, pins, fix = (cell.strip() for cell in row)
        if not NAME.match(instance) or not pins.split() or not fix:
            raise ValueError(f"{path}:{number}: unparsed row '{','.join(row)}'")
        if instance in used:
            raise ValueError(f"{path}:{number}: {instance} is listed twice")
        used[instance] = {"pins": pins.split(), "fix": fix}
    return used


# DEF
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                       r"(?: \( (-?\d+) (-?\d+) \) (\w+))?(?: \+ \w+ \S+)* ;$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    design = {"units": None, "rows": [], "components": {}, "blockages": [], "pins": {}, "nets": set()}
    section = None
    statement = []
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    match = ROW.match(text)
                    if not match:
                        raise ValueError(f"{path}:{number}: unparsed row '{text}'")
                    x, y, orient, count, step = match.groups()
                    design["rows"].append((int(x), int(y), orient, int(count), int(step)))
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                    design["sections"] = design.get("sections", set()) | {section}
                continue
            if text.startswith(f"END {section}"):
                if statement or (section == "NETS" and connecting):
                    raise ValueError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                match = COMPONENT.match(joined)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed component '{joined[:120]}'")
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = {"master": master, "status": status, "orient": orient,
                                              "location": (int(x), int(y)) if x is not None else None}
            elif section == "BLOCKAGES":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                if "PLACEMENT" in joined:
                    numbers = re.findall(r"-?\d+", joined.split("RECT", 1)[1] if "RECT" in joined else "")
                    if len(numbers) != 4:
                        raise ValueError(f"{path}:{number}: unparsed blockage '{joined}'")
                    design["blockages"].append(tuple(int(value) for value in numbers))
            elif section == "NETS":
                if text.startswith("- "):
                    if connecting:
                        raise ValueError(f"{path}:{number}: net {net} has no end")
                    net = text.split()[1]
                    design["nets"].add(net)
                    connecting = True
                    text = text[len("- ") + len(net):]
                if connecting:
                    head, plus, _ = text.partition("+")
                    body = head.rstrip().rstrip(";")
                    for inst, pin in CONNECTION.findall(body):
                        design["pins"].setdefault((inst, pin), []).append(net)
                    if CONNECTION.sub("", body).strip():
                        raise ValueError(f"{path}:{number}: unparsed connections of net {net}: '{text}'")
                    if plus or text.endswith(";"):
                        connecting = False
                if text.endswith(";"):
                    net = None
                    connecting = False
    if design["units"] is None or not design["rows"]:
        raise ValueError(f"{path}: no UNITS or no ROW")
    missing = {"COMPONENTS", "NETS", "BLOCKAGES"} - design.get("sections", set())
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} section")
    return design


# DISTANCES
def farthest_site(rows, free, spares):
    """Largest Manhattan distance from a free site to the nearest of the spare origins, in dbu, and where.
    Along a row the nearest spare follows from a running minimum each way."""
    worst, where = -1, None
    for y, (x0, step, count) in rows.items():
        start = numpy.full(count, numpy.inf)
        for sx, sy in spares:
            index = (sx - x0) // step
            if not 0 <= index < count:
                raise ValueError(f"spare at {sx} lies off the sites of row {y}")
            start[index] = min(start[index], abs(sy - y))
        offset = numpy.arange(count) * step
        east = numpy.minimum.accumulate(start - offset) + offset
        west = (numpy.minimum.accumulate((start + offset)[::-1]))[::-1] - offset
        distance = numpy.minimum(east, west)
        for low, high in free[y]:
            if low >= high:
                continue
            index = low + int(numpy.argmax(distance[low:high]))
            if distance[index] > worst:
                worst, where = distance[index], (x0 + index * step, y)
    return worst, where


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed layout against the plan.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", default="flow/used_spares.csv", help="spares that fixes have taken, and their pins")
    args = parser.parse_args()
    report = Report()

    # INPUTS
    try:
        settings = read_settings(args.settings, ["cell_lefs", "macro_lefs"])
        masters = read_lef(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        design = read_def(args.def_file)
        used = read_used(args.used)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        report.item("inputs", False, str(error))
        print("FAIL spare cells: 1 item(s) failed")
        return 1
    units = design["units"]
    components = design["components"]
    report.item("inputs", True, f"{args.def_file}: {len(components)} components, {len(design['nets'])} nets, "
                f"{len(design['rows'])} rows; {args.used}: {len(used)} used "
                f"spare{'' if len(used) == 1 else 's'} listed")

    def um(value):
        return value / units

    # COUNT
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    by_master = Counter(component["master"] for component in spares.values())
    expected = Counter()
    for master, count in GROUP.items():
        expected[master + VT_SUFFIX] += count * GROUPS
    print()
    print(f"{'master':<28}{'placed':>8}{'plan':>8}")
    for master in sorted(set(by_master) | set(expected)):
        print(f"{master:<28}{by_master[master]:>8}{expected[master]:>8}")
    print(f"{'total':<28}{sum(by_master.values()):>8}{sum(expected.values()):>8}")
    print()
    report.item("count", by_master == expected,
                f"{sum(by_master.values())} spare cells, plan {sum(expected.values())}"
                + ("" if by_master == expected else "; differ in " + ", ".join(
                    f"{master} {by_master[master]} against {expected[master]}"
                    for master in sorted(set(by_master) | set(expected)) if by_master[master] != expected[master])))
    placed_cells = [name for name, component in components.items()
                    if not component["master"].startswith(PHYSICAL) and component["master"] in masters
                    and not masters[component["master"]]["block"]]
    print(f"spare cells are {len(spares)} of {len(placed_cells)} placed standard cells "
          f"({100 * len(spares) / max(len(placed_cells), 1):.2f}%), taps and fill excluded")

    # GROUPS
    groups = defaultdict(dict)
    unnamed = []
    for name, component in spares.items():
        match = NAME.match(name)
        if not match:
            unnamed.append(name)
            continue
        groups[match.group(1)][name] = component
    report.item("names", not unnamed, f"{len(spares)} spares in {len(groups)} groups"
                + (f"; {len(unnamed)} names outside spare_gNN_KIND (first {unnamed[0]})" if unnamed else ""))
    kinds = Counter()
    wrong_groups = []
    print()
    print(f"{'group':<7}{'kind':<10}{'x (um)':>9}{'y (um)':>9}{'cells':>7}")
    for group in sorted(groups):
        members = Counter(component["master"].removesuffix(VT_SUFFIX) for component in groups[group].values())
        kind = "full" if members == Counter(GROUP) else "other"
        kinds[kind] += 1
        if kind == "other":
            wrong_groups.append(group)
        located = [component["location"] for component in groups[group].values() if component["location"]]
        x = min(point[0] for point in located) if located else 0
        y = min(point[1] for point in located) if located else 0
        print(f"{group:<7}{kind:<10}{um(x):>9.2f}{um(y):>9.2f}{sum(members.values()):>7}")
    print()
    report.item("groups", kinds["full"] == GROUPS and not wrong_groups,
                f"{kinds['full']} groups with the planned mix, plan {GROUPS}"
                + (f"; {len(wrong_groups)} with another mix (first {wrong_groups[0]})" if wrong_groups else ""))

    # PLACEMENT
    # Every row height gets the same site grid, from the westmost row to the eastmost end.
    segments = defaultdict(list)
    for x, y, orient, count, step in design["rows"]:
        segments[y].append((x, x + count * step, orient))
    steps = {step for _, _, _, _, step in design["rows"]}
    grid_x0 = min(x for x, _, _, _, _ in design["rows"])
    grid_x1 = max(end for spans in segments.values() for _, end, _ in spans)
    if len(steps) != 1 or any((x - grid_x0) % min(steps) for x, _, _, _, _ in design["rows"]):
        report.item("rows", False, "rows do not share one site grid")
        print("FAIL spare cells: rows unreadable")
        return 1
    step = steps.pop()
    rows = {y: (grid_x0, step, (grid_x1 - grid_x0) // step) for y in segments}
    macro_boxes = []
    for component in components.values():
        master = masters.get(component["master"])
        if master and master["block"] and component["location"]:
            width, height = master["size"]
            x, y = component["location"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_boxes.append((x, y, x + round(width * units), y + round(height * units)))
    height = round(masters[TIE_LOW + VT_SUFFIX]["size"][1] * units)
    occupied = defaultdict(list)
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["location"] is None:
            continue
        x, y = component["location"]
        occupied[y].append((x, x + round(master["size"][0] * units), name))

    misplaced = []
    for name, component in sorted(spares.items()):
        master = masters.get(component["master"])
        if master is None:
            misplaced.append(f"{name}: master {component['master']} not in the LEFs")
            continue
        if component["status"] != "FIXED" or component["location"] is None:
            misplaced.append(f"{name}: {component['status']}, not FIXED")
            continue
        x, y = component["location"]
        right = x + round(master["size"][0] * units)
        row = [segment for segment in segments.get(y, []) if segment[0] <= x and right <= segment[1]]
        if not row:
            misplaced.append(f"{name}: not on a row at ({um(x):.3f}, {um(y):.3f})")
            continue
        if (x - rows[y][0]) % rows[y][1]:
            misplaced.append(f"{name}: off the site grid at x {um(x):.3f}")
        if component["orient"] not in MIRRORED.get(row[0][2], (row[0][2],)):
            misplaced.append(f"{name}: orientation {component['orient']} on a {row[0][2]} row")
        box = (x, y, right, y + height)
        for blockage in design["blockages"] + macro_boxes:
            if box[0] < blockage[2] and blockage[0] < box[2] and box[1] < blockage[3] and blockage[1] < box[3]:
                misplaced.append(f"{name}: in a placement blockage or macro at ({um(x):.3f}, {um(y):.3f})")
                break
        for left, end, other in occupied[y]:
            if other != name and left < right and x < end and not components[other]["master"].startswith("FILLER"):
                misplaced.append(f"{name}: overlaps {other}")
                break
    report.item("placement", not misplaced and bool(spares),
                f"{len(spares)} spares FIXED on free row sites, not on taps, blockages, macros or other cells"
                if not misplaced else f"{len(misplaced)} problems, first {misplaced[0]}")
    wrong_vt = sorted(name for name, component in spares.items() if not component["master"].endswith(VT_SUFFIX))
    report.item("threshold voltage", not wrong_vt, "every spare is LVT" if not wrong_vt
                else f"{len(wrong_vt)} spares of another flavor, first {wrong_vt[0]}")

    # CONNECTIONS
    # A pin that a listed fix joins is left out of the tie and open-output
    # items, and the used-spares item judges it instead.
    net_size = Counter(net for nets in design["pins"].values() for net in nets)
    untied, connected, foreign = [], [], []
    in_use = {}
    tie_groups = {}
    for group, members in sorted(groups.items()):
        tie_nets = {}
        for name, component in members.items():
            base = component["master"].removesuffix(VT_SUFFIX)
            if base in TIE_OUTPUTS:
                nets = design["pins"].get((name, TIE_OUTPUTS[base]), [])
                tie_nets[base] = nets[0] if len(nets) == 1 else None
        for name, component in sorted(members.items()):
            master = masters.get(component["master"])
            base = component["master"].removesuffix(VT_SUFFIX)
            if master is None or base in TIE_OUTPUTS:
                continue
            listed = used.get(name, {"pins": []})["pins"]
            for pin, direction in master["pins"].items():
                if master["use"].get(pin) in ("POWER", "GROUND"):
                    continue
                nets = design["pins"].get((name, pin), [])
                if direction == "OUTPUT":
                    if nets:
                        in_use.setdefault(name, {})[pin] = nets[0]
                        if pin not in listed:
                            connected.append(f"{name}/{pin} on {nets[0]}")
                    continue
                tie = TIE_HIGH if pin in HIGH_PINS else TIE_LOW
                if len(nets) != 1 or tie_nets.get(tie) is None or nets[0] != tie_nets[tie]:
                    in_use.setdefault(name, {})[pin] = nets[0] if nets else None
                    if pin not in listed:
                        untied.append(f"{name}/{pin} on {nets[0] if nets else 'no net'}, not on its group's {tie}")
        tie_groups.update({net: group for net in tie_nets.values() if net is not None})
    for (inst, pin), nets in sorted(design["pins"].items()):
        for net in nets:
            owner = NAME.match(inst)
            if net in tie_groups and (owner is None or owner.group(1) != tie_groups[net]):
                foreign.append(f"{net} reaches {inst}/{pin}")
    report.item("inputs tied", not untied and bool(spares),
                "every spare input but those of listed fixes is on a tie cell of its own group" if not untied
                else f"{len(untied)} inputs not tied, first {untied[0]}")
    report.item("outputs open", not connected and bool(spares),
                "no spare output but those of listed fixes is connected" if not connected
                else f"{len(connected)} outputs connected, first {connected[0]}")
    report.item("tie nets", not foreign and bool(spares),
                "each tie net stays within its group" if not foreign
                else f"{len(foreign)} pins of other cells, first {foreign[0]}")

    # USED SPARES
    # Every spare that has left its ties must be listed, and every listed pin
    # must be joined: an input to a net other than its tie, an output to a
    # net with a load.
    misused = []
    for name in sorted(in_use):
        if name not in used:
            pins = ", ".join(f"{pin} on {net or 'no net'}" for pin, net in sorted(in_use[name].items()))
            misused.append(f"{name} is in use but not listed ({pins})")
    for name, entry in sorted(used.items()):
        component = spares.get(name)
        master = masters.get(component["master"]) if component else None
        if master is None:
            misused.append(f"{name} is listed but is no spare of this layout")
            continue
        joined = in_use.get(name, {})
        for pin in entry["pins"]:
            if pin not in master["pins"]:
                misused.append(f"{name} is listed with pin {pin}, which {component['master']} does not have")
            elif pin not in joined:
                misused.append(f"{name}/{pin} is listed but still on its tie or open")
            elif joined[pin] is None:
                misused.append(f"{name}/{pin} is listed but on no net")
            elif master["pins"][pin] == "OUTPUT" and net_size[joined[pin]] < 2:
                misused.append(f"{name}/{pin} is listed but its net {joined[pin]} has no load")
        for pin in sorted(set(joined) - set(entry["pins"])):
            misused.append(f"{name}/{pin} has left its tie but is not listed")
    if used or in_use:
        print()
        print(f"{'used spare':<22}{'master':<24}{'pin':<5}{'net':<34}fix")
        for name in sorted(set(used) | set(in_use)):
            fix = used[name]["fix"] if name in used else "not listed"
            for pin, net in sorted(in_use.get(name, {}).items()) or [("-", "on its ties")]:
                master = spares[name]["master"] if name in spares else "-"
                print(f"{name:<22}{master:<24}{pin:<5}{net or 'no net':<34}{fix}")
        print()
    report.item("used spares", not misused,
                f"{len(used)} spare{'' if len(used) == 1 else 's'} in use, each as listed in {args.used}" if not misused
                else f"{len(misused)} problems, first {misused[0]}")

    # DISTANCE
    # Free sites: row sites outside placement blockages and macros.
    blocked = design["blockages"] + macro_boxes
    free = {}
    for y, (x0, step, count) in rows.items():
        spans = []
        for left, right, _ in segments[y]:
            low, high = (left - x0) // step, (right - x0) // step
            cuts = sorted((max(low, (box[0] - x0) // step), min(high, -(-(box[2] - x0) // step)))
                          for box in blocked if box[1] < y + height and y < box[3])
            for cut_low, cut_high in cuts:
                if cut_low > low:
                    spans.append((low, min(cut_low, high)))
                low = max(low, cut_high)
            if low < high:
                spans.append((low, high))
        free[y] = spans
    site_count = sum(high - low for spans in free.values() for low, high in spans)
    print(f"free sites: {site_count} in {len(free)} row heights")
    print()
    print(f"{'kind':<16}{'spares':>8}{'farthest (um)':>15}{'bound (um)':>12}  site")
    too_far = []
    for base in GROUP:
        points = [component["location"] for component in spares.values()
                  if component["master"] == base + VT_SUFFIX and component["location"]]
        bound = DISTANCE_BOUND
        if not points:
            too_far.append(f"{base}: none placed")
            print(f"{base:<16}{0:>8}{'-':>15}{bound:>12.1f}")
            continue
        worst, where = farthest_site(rows, free, points)
        print(f"{base:<16}{len(points):>8}{um(worst):>15.2f}{bound:>12.1f}  "
              f"({um(where[0]):.2f}, {um(where[1]):.2f})")
        if um(worst) > bound:
            too_far.append(f"{base} {um(worst):.2f} um at ({um(where[0]):.2f}, {um(where[1]):.2f})")
    print()
    report.item("distance", not too_far and site_count > 0,
                f"every free site within {DISTANCE_BOUND:.0f} um (Manhattan) of a spare of each kind"
                if not too_far else f"{len(too_far)} kinds too far, first {too_far[0]}")

    # INVENTORY
    # What is left for the next fix, over the block and in each group that a
    # fix has drawn on. The reach of the spares left is not judged.
    taken_groups = sorted({NAME.match(name).group(1) for name in set(in_use) | set(used) if NAME.match(name)})
    print("spares left for the next fix (farthest: from a free site to a spare of the kind left, not judged)")
    print(f"{'kind':<16}{'placed':>8}{'in use':>8}{'left':>8}{'farthest (um)':>15}"
          + "".join(f"{'left in ' + group:>14}" for group in taken_groups))
    for base in GROUP:
        if base in TIE_OUTPUTS:
            continue
        of_kind = {name: component for name, component in spares.items() if component["master"] == base + VT_SUFFIX}
        left = {name: component for name, component in of_kind.items() if name not in in_use}
        points = [component["location"] for component in left.values() if component["location"]]
        reach = f"{um(farthest_site(rows, free, points)[0]):.2f}" if points and site_count else "-"
        in_groups = [sum(1 for name in left if NAME.match(name) and NAME.match(name).group(1) == group)
                     for group in taken_groups]
        print(f"{base:<16}{len(of_kind):>8}{len(of_kind) - len(left):>8}{len(left):>8}{reach:>15}"
              + "".join(f"{count:>14}" for count in in_groups))
    print()

    print(f"{'FAIL' if report.failed else 'PASS'} spare cells: {report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL spare cells: {type(error).__name__}: {error}")
        sys.exit(1)
