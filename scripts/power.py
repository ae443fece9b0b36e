#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import subprocess
import sys

WINDOWS = ["full", "idle", "partial"]
RATIO_LIMITS = {"idle": 15.0, "partial": 40.0}   # percent of full load, standard cells
POWER_LIMITS = {"full": 16.90, "idle": 1.70, "partial": 6.00}   # mW, standard cells, release 1.4
LEAKAGE_LIMIT = 0.60                            # mW, standard cells, every window, release 1.4
PENDING_PREFIX = "project:power:"               # rows of the pending list that this check reads
MIN_ANNOTATED = 0.95
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
UNITS = ["u_stream_in", "u_line_buffer", "u_window", "u_coef_interp", "u_mult_array", "u_noise_ctrl", "u_stream_out",
         "u_regs", "u_cdc", "u_mbist", "u_ring_node", "u_grid_store", "u_line_timing",
         "clock_tree", "repair", "spare", "spare_in_use", "top_level"]
CLOCK_CLASSES = {
    "trunk": "trunk buffers, port to the gates",
    "gate": "clock gates",
    "gated_tree": "gated branch buffers",
    "gated_register_pins": "gated registers' clock pins",
    "ungated_tree": "ungated branch buffers",
    "ungated_register_pins": "ungated registers' clock pins",
}
CLOCK_PARTS = {
    "above the gates": ["trunk", "gate"],
    "below the gates": ["gated_tree", "gated_register_pins"],
    "ungated branches": ["ungated_tree", "ungated_register_pins"],
}
CELL_GROUPS = {
    "register": "registers",
    "combinational": "combinational logic",
    "clock_network": "clock network",
    "sram_interface": "SRAM interface",
    "spare": "spare cells",
}
VT_FLAVORS = ["RVT", "LVT", "SLVT"]
VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}   # master name ending _ASAP7_75t_<suffix>
KINDS = ["switching", "internal", "leakage"]
MATCH_TOLERANCE = 1e-3                          # relative, breakdown total against the report
# The timer gives pin duties to three decimals only, so each cell's states
# repeat its own leakage to within a percent and the sum far closer.
CELL_TOLERANCE = 1e-2                           # relative, one cell's states against the timer
SUM_TOLERANCE = 1e-4                            # relative, all cells' states against the timer
POWER_UNITS = {"1mW": 1e-3, "1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12, "1fW": 1e-15}


def read_power(path):
    """Total power of each group in mW from a report_power table."""
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 5:
                groups[words[0]] = float(words[4]) * 1e3
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(vcd|unannotated)\s+(\d+)", line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise ValueError(f"{path}: annotation counts not found")
    return counts["vcd"], counts["vcd"] + counts["unannotated"]


def read_breakdown(path, window):
    """{(view, name): {"cells", "internal", "switching", "leakage", "total"}} in mW from a breakdown report."""
    lines = open(path).read().splitlines()
    if not lines or lines[0] != f"window {window}" or lines[-1] != "end":
        raise ValueError(f"{path}: not a complete breakdown of window {window}")
    rows = {}
    for line in lines[1:-1]:
        words = line.split()
        try:
            if len(words) != 6:
                raise ValueError
            internal, switching, leakage = (1e3 * float(word) for word in words[3:])
            row = {"cells": int(words[2]), "internal": internal, "switching": switching, "leakage": leakage,
                   "total": internal + switching + leakage}
        except ValueError:
            raise ValueError(f"{path}: unparsed line '{line}'") from None
        rows[words[0], words[1]] = row
    expected = ([("total", "standard_cells")] + [("unit", unit) for unit in UNITS] +
                [("clock", name) for name in CLOCK_CLASSES] + [("vt", vt) for vt in VT_FLAVORS] +
                [("group", group) for group in CELL_GROUPS])
    missing = [" ".join(key) for key in expected if key not in rows]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    total = rows["total", "standard_cells"]["total"]
    for view, names in (("unit", UNITS), ("vt", VT_FLAVORS), ("group", CELL_GROUPS)):
        added = sum(rows[view, name]["total"] for name in names)
        if abs(added - total) > MATCH_TOLERANCE * total:
            raise ValueError(f"{path}: {view} rows add up to {added:.4f} mW, not the total {total:.4f} mW")
    return rows


# LEAKAGE STATES
# The timer weights each leakage state of a cell by the product of the duties
# of every pin in its condition, outputs included, and drops the rest. The
# states of a cell whose output toggles then add up to well under one, and its
# leakage is understated. Here a combinational cell's states are weighted by
# their inputs alone, since the outputs follow from them. A sequential cell
# keeps every pin, as its outputs hold state. Whatever probability is left
# takes the cell's leakage without a condition.
def read_leakage_states(paths):
    """{cell: {"tables": {supply pin: {"states": [(literals, W)], "default": W}}, "outputs": set,
    "sequential": bool}} from Liberty files."""
    cells = {}
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        unit = re.search(r"leakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text)
        if unit is None or unit.group(1) not in POWER_UNITS:
            raise ValueError(f"{path}: no leakage_power_unit that is understood")
        scale = POWER_UNITS[unit.group(1)]
        stack, cell = [], None
        for match in token.finditer(text):
            if match.group(0) != "}":
                stack.append((match.group(1), match.group(2).strip().strip('"'), match.end()))
                if match.group(1) == "cell" and len(stack) == 2:
                    cell_name = stack[-1][1]
                    cell = {"tables": {}, "outputs": set(), "sequential": False}
                continue
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group, name, start = stack.pop()
            if cell is None or group not in ("leakage_power", "pin", "cell", "ff", "latch", "ff_bank", "latch_bank",
                                              "statetable"):
                continue
            body = text[start:match.start()] if group in ("leakage_power", "pin") else ""
            if group == "leakage_power":
                value = re.search(r"\bvalue\s*:\s*([-+\d.eE]+)\s*;", body)
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
                supply = re.search(r"\brelated_pg_pin\s*:\s*\"?(\w+)\"?\s*;", body)
                if value is None:
                    raise ValueError(f"{path}: leakage_power without a value in cell {cell_name}")
                table = cell["tables"].setdefault(supply.group(1) if supply else "", {"states": [], "default": 0.0})
                if when is None:
                    table["default"] += float(value.group(1)) * scale
                    continue
                condition = when.group(1).strip()
                if not re.fullmatch(r"\(?\s*!?\w+(\s*\*\s*!?\w+)*\s*\)?", condition):
                    raise ValueError(f"{path}: unparsed leakage condition '{condition}' in cell {cell_name}")
                literals = [(word.lstrip("!"), not word.startswith("!")) for word in re.findall(r"!?\w+", condition)]
                table["states"].append((literals, float(value.group(1)) * scale))
            elif group == "pin" and re.search(r"\bdirection\s*:\s*(output|inout|internal)\s*;", body):
                cell["outputs"].add(name)
            elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell["sequential"] = True
            elif group == "cell" and len(stack) == 1:
                cells[name] = cell
                cell = None
        if stack:
            raise ValueError(f"{path}: unbalanced braces")
    return cells


def has_states(cell):
    return any(table["states"] for table in cell["tables"].values())


def state_leakage(cell, duties):
    """Leakage in W as the timer weights the states, and as weighted here. Each supply pin has its own table."""
    timer, weighted = 0.0, 0.0
    for supply, table in cell["tables"].items():
        inputs_only = not cell["sequential"] and any(
            pin not in cell["outputs"] for literals, _ in table["states"] for pin, _ in literals)
        covered = 0.0
        for literals, value in table["states"]:
            everything, chosen = 1.0, 1.0
            for pin, high in literals:
                if pin not in duties:
                    raise ValueError(f"no duty for pin {pin}")
                chance = duties[pin] if high else 1.0 - duties[pin]
                everything *= chance
                if not (inputs_only and pin in cell["outputs"]):
                    chosen *= chance
            timer += everything * value
            weighted += chosen * value
            covered += chosen
        if covered > 1.0 + 1e-6:
            raise ValueError(f"leakage conditions of {supply or 'the cell'} overlap, their weights add up to "
                             f"{covered:.4f}")
        if table["states"]:
            weighted += max(0.0, 1.0 - covered) * table["default"]
    return timer, weighted


def read_states(path, window, library):
    """Leakage of each cell and the change to it, summed by breakdown row, in mW."""
    lines = open(path).read().splitlines()
    if not lines or lines[0] != f"window {window}" or lines[-1] != "end":
        raise ValueError(f"{path}: not a complete states report of window {window}")
    changes, counted = {}, 0
    totals = {"timer": 0.0, "repeated": 0.0, "states": 0.0}
    for line in lines[1:-1]:
        words = line.split()
        try:
            if len(words) not in (7, 8):
                raise ValueError
            name, master, unit, vt, clock, group = words[:6]
            reported = float(words[6])
            duties = {pin: float(duty) for pin, duty in
                      (entry.split("=") for entry in (words[7].split(",") if len(words) == 8 else []))}
        except ValueError:
            raise ValueError(f"{path}: unparsed line '{line}'") from None
        suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if suffix and VT_SUFFIXES.get(suffix.group(1)) != vt:
            raise ValueError(f"{path}: {name} ({master}) is counted as {vt}")
        cell = library.get(master)
        if cell is None or not has_states(cell):
            if cell is None and reported != 0.0:
                raise ValueError(f"{path}: {name} ({master}) leaks {reported:.3e} W but is in no library")
            timer = weighted = reported
        else:
            try:
                timer, weighted = state_leakage(cell, duties)
            except ValueError as error:
                raise ValueError(f"{path}: {name} ({master}): {error}") from None
            if abs(timer - reported) > CELL_TOLERANCE * reported + 1e-15:
                raise ValueError(f"{path}: {name} ({master}) states give {timer:.4e} W, the timer {reported:.4e} W")
            counted += 1
        change = 1e3 * (weighted - reported)
        totals["timer"] += 1e3 * reported
        totals["repeated"] += 1e3 * timer
        totals["states"] += 1e3 * weighted
        keys = [("total", "standard_cells"), ("unit", unit), ("vt", vt), ("group", group)]
        keys += [("clock", clock)] if clock != "-" else []
        for key in keys:
            changes[key] = changes.get(key, 0.0) + change
    if abs(totals["repeated"] - totals["timer"]) > SUM_TOLERANCE * totals["timer"]:
        raise ValueError(f"{path}: the states give {totals['repeated']:.5f} mW as the timer weights them, "
                         f"the timer {totals['timer']:.5f} mW")
    return changes, counted, totals


def apply_states(rows, changes):
    for key, change in changes.items():
        if key not in rows:
            raise ValueError(f"states report has a row {' '.join(key)} that the breakdown lacks")
        rows[key]["leakage"] += change
        rows[key]["total"] += change


def breakdown_tables(rows):
    """Text tables of the breakdown, one column a window, in mW, and a short one for the printed result."""
    windows = list(rows)
    idle_total = rows["idle"]["total", "standard_cells"]["total"] if "idle" in rows else 0.0

    def table(title, entries):
        head = f"{title:<40}{'cells':>7}" + "".join(f"{window:>10}" for window in windows)
        head += f"{'of idle':>9}" if idle_total else ""
        lines = [head, "-" * len(head)]
        for label, cells, values in entries:
            text = f"{label:<40}{cells if cells is not None else '':>7}"
            text += "".join(f"{values[window]:>10.3f}" for window in windows)
            if idle_total:
                text += f"{100 * values['idle'] / idle_total:>8.1f}%"
            lines.append(text)
        return lines + [""]

    def pick(view, names, field="total"):
        return {window: sum(rows[window][view, name][field] for name in names) for window in windows}

    def count(view, names):
        return sum(rows[windows[0]][view, name]["cells"] for name in names)

    kinds = [(kind, None, pick("total", ["standard_cells"], kind)) for kind in KINDS]
    total = [("standard cells", count("total", ["standard_cells"]), pick("total", ["standard_cells"]))]
    parts = [(part, count("clock", names), pick("clock", names)) for part, names in CLOCK_PARTS.items()]
    classes = [(f"  {label}", count("clock", [name]), pick("clock", [name])) for name, label in CLOCK_CLASSES.items()]
    units = [(unit, count("unit", [unit]), pick("unit", [unit])) for unit in UNITS]
    flavors = [(f"leakage {vt}", count("vt", [vt]), pick("vt", [vt], "leakage")) for vt in VT_FLAVORS]
    groups = []
    for group, label in CELL_GROUPS.items():
        groups.append((label, count("group", [group]), pick("group", [group])))
        groups += [(f"  {kind}", None, pick("group", [group], kind)) for kind in KINDS]

    note = ["The kind, unit, threshold voltage and group views each add up to the standard-cell total. The",
            "clock rows are a part of it and are counted in the unit rows as well. A register's clock pin is",
            "charged with the register's internal power while its other pins are held still. Leakage states",
            "are weighted by the duties of each cell's inputs, and of a sequential cell's outputs too.", ""]
    group_note = ["Each cell is in one group, taken in this order: unused spares, clock tree cells and gates,",
                  "registers, cells on a net that reaches a macro's signal pin together with the hold buffers",
                  "chained in front of them, and the rest. Registers include their clock pins.", ""]
    full = (table("Standard cells by kind (mW)", kinds + total) + table("Clock network (mW)", parts + classes) +
            note + table("Units (mW)", units) + table("Leakage by threshold voltage (mW)", flavors) +
            table("Cell groups (mW)", groups) + group_note)
    short = table("Breakdown at SS (mW)", kinds + parts + flavors)
    return full, short


def used_spares(path):
    if not path:
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if rows and "instance" not in rows[0]:
        raise SystemExit(f"{path}: no instance column")
    return [row["instance"] for row in rows]


def read_pending(path):
    """Rows of the pending list under this check: {item: reason}."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(PENDING_PREFIX):
                rows[words[0][len(PENDING_PREFIX):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the three workload windows.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--parasitics", choices=["spef", "extract", "estimate"], required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--activity", required=True, help="folder with one VCD a window")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--used-spares", default="", help="list of the spares that a fix has taken")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--pending", default="", help="pending list whose project:power: rows hold missed targets")
    args = parser.parse_args()

    failed = 0
    pending = read_pending(args.pending) if args.pending else {}
    listed, missed = set(), set()

    def item(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    # A target that the pending list holds prints as PENDING with the row's
    # reason. A row under which nothing fails is an error.
    def target(name, key, passed, detail):
        nonlocal failed
        if key in pending:
            listed.add(key)
            if not passed:
                missed.add(key)
                print(f"PENDING {name}: {detail} ({PENDING_PREFIX}{key}: {pending[key]})")
                return
        item(name, passed, detail)

    # ANALYSIS
    os.makedirs(args.reports, exist_ok=True)
    for window in WINDOWS:
        for kind in ("power", "activity", "breakdown", "states"):
            path = f"{args.reports}/{window}.{kind}.rpt"
            if os.path.exists(path):
                os.remove(path)
    for name in ("breakdown.txt", "libraries.txt"):
        if os.path.exists(f"{args.reports}/{name}"):
            os.remove(f"{args.reports}/{name}")
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_SPEF=args.spef, POWER_SDC=args.sdc,
                       POWER_PARASITICS=args.parasitics, POWER_ACTIVITY=args.activity,
                       POWER_REPORTS=args.reports, POWER_WINDOWS=" ".join(WINDOWS),
                       POWER_USED_SPARES=" ".join(used_spares(args.used_spares)))
    log_path = f"{args.reports}/openroad.log"
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/power.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        exit_code = run.returncode
    except subprocess.TimeoutExpired:
        exit_code = f"time-out after {args.timeout} s"
    except OSError as error:
        exit_code = str(error)
    log_text = open(log_path).read() if os.path.exists(log_path) else ""
    item("analysis", exit_code == 0, f"exit {exit_code}, {args.parasitics} parasitics, log {log_path}")

    # The period that the timer finds in a dump shows a window cut at the wrong place.
    periods = re.findall(r"STA-1452.*", log_text)
    item("clock periods", exit_code == 0 and not periods,
         f"{len(periods)} dump periods differ from the SDC" + (f": {periods[0]}" if periods else ""))

    # LEAKAGE TABLES
    try:
        library = read_leakage_states(open(f"{args.reports}/libraries.txt").read().split())
        stated = sum(1 for cell in library.values() if has_states(cell))
        if not stated:
            raise ValueError("no cell of the libraries has leakage states")
        item("leakage tables", True, f"{stated} library cells with leakage states")
    except (OSError, ValueError) as error:
        library = None
        item("leakage tables", False, str(error))

    # STANDARD-CELL POWER
    # A breakdown that is missing, cut short or does not add up to the
    # report fails its window's power item. Leakage states that cannot be
    # weighted again, or that do not give the timer's own sum when weighted
    # as the timer does, fail it too and leave the window out of the ratios.
    cells, breakdowns = {}, {}
    for window in WINDOWS:
        try:
            groups = read_power(f"{args.reports}/{window}.power.rpt")
            annotated, pins = read_annotation(f"{args.reports}/{window}.activity.rpt")
        except (OSError, ValueError) as error:
            item(f"{window} power", False, str(error))
            continue
        cells[window] = groups["Total"] - groups["Macro"] - groups["Pad"]
        share = annotated / pins if pins else 0.0
        item(f"{window} activity", share >= MIN_ANNOTATED,
             f"{annotated} of {pins} pins annotated ({100 * share:.1f}%, at least {100 * MIN_ANNOTATED:.0f}%)")
        path = f"{args.reports}/{window}.breakdown.rpt"
        try:
            breakdowns[window] = read_breakdown(path, window)
            added = breakdowns[window]["total", "standard_cells"]["total"]
            if abs(added - cells[window]) > MATCH_TOLERANCE * cells[window]:
                raise ValueError(f"{path}: {added:.4f} mW against {cells[window]:.4f} mW in the power report")
        except (OSError, ValueError) as error:
            breakdowns.pop(window, None)
            item(f"{window} power", False, f"standard cells {cells[window]:.3f} mW; breakdown: {error}")
            continue
        path = f"{args.reports}/{window}.states.rpt"
        try:
            if library is None:
                raise ValueError("no leakage tables")
            changes, counted, leakage = read_states(path, window, library)
            apply_states(breakdowns[window], changes)
        except (OSError, ValueError) as error:
            breakdowns.pop(window, None)
            cells.pop(window)
            item(f"{window} power", False, f"leakage states: {error}")
            continue
        cells[window] += changes.get(("total", "standard_cells"), 0.0)
        item(f"{window} leakage states", True,
             f"{leakage['states']:.3f} mW weighted by input state, {leakage['timer']:.3f} mW from the timer; "
             f"weighted as the timer does, the tables of {counted} cells give {leakage['repeated']:.5f} mW")
        kinds = breakdowns[window]["total", "standard_cells"]
        item(f"{window} power", cells[window] > 0.0,
             f"standard cells {cells[window]:.3f} mW (switching {kinds['switching']:.3f}, internal "
             f"{kinds['internal']:.3f}, leakage {kinds['leakage']:.3f}); macros {groups['Macro']:.3f} mW, not counted")

    # RATIOS
    for window, limit in RATIO_LIMITS.items():
        if window in cells and cells.get("full", 0.0) > 0.0:
            ratio = 100.0 * cells[window] / cells["full"]
            item(f"{window} ratio", ratio <= limit, f"{ratio:.1f}% of full load, limit {limit:.0f}%")
        else:
            item(f"{window} ratio", False, "no figure to compare")

    # RELEASE 1.4 TARGETS
    for window, limit in POWER_LIMITS.items():
        if window in cells:
            target(f"{window} target", f"{window}_mw", cells[window] <= limit,
                   f"standard cells {cells[window]:.3f} mW, limit {limit:.2f} mW")
        else:
            item(f"{window} target", False, "no figure to compare")
    for window in WINDOWS:
        if window in breakdowns:
            leakage = breakdowns[window]["total", "standard_cells"]["leakage"]
            target(f"{window} leakage target", "leakage_mw", leakage <= LEAKAGE_LIMIT,
                   f"standard-cell leakage {leakage:.3f} mW, limit {LEAKAGE_LIMIT:.2f} mW")
        else:
            item(f"{window} leakage target", False, "no breakdown")
    for key in sorted(set(pending) - listed):
        item("pending list", False, f"{PENDING_PREFIX}{key} names no target of this check")
    for key in sorted(listed - missed):
        item("pending list", False, f"{PENDING_PREFIX}{key} holds a target that is met")

    # SPARE CELLS
    # Spares that no fix has taken keep their inputs tied, so they should draw
    # leakage and nothing else. Those in use count apart.
    for window in WINDOWS:
        if window not in breakdowns:
            item(f"{window} spare cells", False, "no breakdown")
            continue
        spare = breakdowns[window]["unit", "spare"]
        total = breakdowns[window]["total", "standard_cells"]["total"]
        moving = spare["switching"] + spare["internal"]
        item(f"{window} spare cells", spare["cells"] > 0 and moving <= 1e-6 * max(total, 1e-9),
             f"{spare['cells']} cells, {1e3 * spare['total']:.2f} uW ({100 * spare['total'] / total:.2f}% of the "
             f"standard cells): leakage {1e3 * spare['leakage']:.2f} uW, switching and internal "
             f"{1e3 * moving:.3f} uW")

    # BREAKDOWN
    if len(breakdowns) == len(WINDOWS):
        full, short = breakdown_tables(breakdowns)
        with open(f"{args.reports}/breakdown.txt", "w") as handle:
            handle.write("\n".join(full) + "\n")
        print()
        print("\n".join(short))

    print(f"{'FAIL' if failed else 'PASS'} workload power: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
