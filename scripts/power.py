#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

WINDOWS = ["full", "idle", "partial"]
RATIO_LIMITS = {"idle": 15.0, "partial": 40.0}   # percent of full load, standard cells
MIN_ANNOTATED = 0.95
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
UNITS = ["u_stream_in", "u_line_buffer", "u_window", "u_coef_interp", "u_mult_array", "u_noise_ctrl", "u_stream_out",
         "u_regs", "u_cdc", "u_mbist", "u_ring_node", "u_grid_store", "u_line_timing",
         "clock_tree", "repair", "top_level"]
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
VT_FLAVORS = ["LVT", "SLVT"]
KINDS = ["switching", "internal", "leakage"]
MATCH_TOLERANCE = 1e-3                          # relative, breakdown total against the report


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
                [("clock", name) for name in CLOCK_CLASSES] + [("vt", vt) for vt in VT_FLAVORS])
    missing = [" ".join(key) for key in expected if key not in rows]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    total = rows["total", "standard_cells"]["total"]
    for view, names in (("unit", UNITS), ("vt", VT_FLAVORS)):
        added = sum(rows[view, name]["total"] for name in names)
        if abs(added - total) > MATCH_TOLERANCE * total:
            raise ValueError(f"{path}: {view} rows add up to {added:.4f} mW, not the total {total:.4f} mW")
    return rows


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

    note = ["The kind, unit and threshold voltage views each add up to the standard-cell total. The clock rows",
            "are a part of it and are counted in the unit rows as well. A register's clock pin is charged with",
            "the register's internal power while its other pins are held still.", ""]
    full = (table("Standard cells by kind (mW)", kinds + total) + table("Clock network (mW)", parts + classes) +
            note + table("Units (mW)", units) + table("Leakage by threshold voltage (mW)", flavors))
    short = table("Breakdown at SS (mW)", kinds + parts + flavors)
    return full, short


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the three workload windows.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--parasitics", choices=["spef", "extract", "estimate"], required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--activity", required=True, help="folder with one VCD a window")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    failed = 0

    def item(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    # ANALYSIS
    os.makedirs(args.reports, exist_ok=True)
    for window in WINDOWS:
        for kind in ("power", "activity", "breakdown"):
            path = f"{args.reports}/{window}.{kind}.rpt"
            if os.path.exists(path):
                os.remove(path)
    if os.path.exists(f"{args.reports}/breakdown.txt"):
        os.remove(f"{args.reports}/breakdown.txt")
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_SPEF=args.spef, POWER_SDC=args.sdc,
                       POWER_PARASITICS=args.parasitics, POWER_ACTIVITY=args.activity,
                       POWER_REPORTS=args.reports, POWER_WINDOWS=" ".join(WINDOWS))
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

    # STANDARD-CELL POWER
    # A breakdown that is missing, cut short or does not add up to the
    # report fails its window's power item.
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
        item(f"{window} power", cells[window] > 0.0,
             f"standard cells {cells[window]:.3f} mW (sequential {groups['Sequential']:.3f}, combinational "
             f"{groups['Combinational']:.3f}, clock {groups['Clock']:.3f}); macros {groups['Macro']:.3f} mW, "
             f"not counted")

    # RATIOS
    for window, limit in RATIO_LIMITS.items():
        if window in cells and cells.get("full", 0.0) > 0.0:
            ratio = 100.0 * cells[window] / cells["full"]
            item(f"{window} ratio", ratio <= limit, f"{ratio:.1f}% of full load, limit {limit:.0f}%")
        else:
            item(f"{window} ratio", False, "no figure to compare")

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
