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
        for kind in ("power", "activity"):
            path = f"{args.reports}/{window}.{kind}.rpt"
            if os.path.exists(path):
                os.remove(path)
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
    cells = {}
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

    print(f"{'FAIL' if failed else 'PASS'} workload power: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
