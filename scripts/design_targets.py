#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter

import check_floorplan as floorplan

# SPECIFICATION VALUES
SLVT_LIMIT = 28.0   # percent of standard cells, without tap, fill and decap cells
SPEC_SETTINGS = {"keepout_size": 24.0, "keepout_x_fraction": 0.35, "keepout_y_fraction": 0.40,
                 "target_utilization": 54.0}
ASPECT = 1.5
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]
LINE_BUFFER = "fakeram_256x64"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL)


# FLOORPLAN CHECK
def run_floorplan_check(report, def_file, settings_file):
    """Outline, utilization, keep-out and pin sides are judged there; its lines are passed on."""
    try:
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py", def_file, "--settings", settings_file],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        report.item("floorplan check", False, "time-out after 600 s")
        return
    lines = run.stdout.splitlines()
    for line in lines[:-1]:
        print(line)
    summary = lines[-1] if lines else ""
    report.item("floorplan check", run.returncode == 0 and summary.startswith("PASS floorplan check"),
                f"exit {run.returncode}, {summary or run.stderr.strip() or 'no output'}")


# OWN ITEMS
def check_settings(report, settings):
    """The floorplan check measures the DEF against the layout settings; these must hold the specification's values."""
    wrong = [f"{name} {settings[name]:g} (specification {value:g})" for name, value in SPEC_SETTINGS.items()
             if abs(settings[name] - value) > 1e-9]
    ratio = settings["die_width"] / settings["die_height"]
    if abs(ratio - ASPECT) > 0.005:
        wrong.append(f"die ratio {ratio:.4f} (specification 3:2)")
    report.item("settings", not wrong, "keep-out size and position, utilization and outline as specified"
                if not wrong else "; ".join(wrong))


def check_slvt(report, components, macros):
    cells = [component["master"] for component in components.values()
             if component["master"] not in macros and not physical(component["master"])]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.item("SLVT share", cells and share <= SLVT_LIMIT,
                f"{slvt} of {len(cells)} standard cells ({share:.2f}%), limit {SLVT_LIMIT:.0f}%")


def check_netlist(report, components, netlist_file):
    """The netlist that the simulations read must hold the DEF's cells."""
    text = open(netlist_file).read()
    listed = Counter(re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", text, re.MULTILINE))
    listed = Counter({master: count for master, count in listed.items()
                      if master not in ("module", "input", "output", "wire") and not physical(master)})
    placed = Counter(component["master"] for component in components.values() if not physical(component["master"]))
    differ = sorted(set(listed) | set(placed), key=lambda master: -abs(listed[master] - placed[master]))
    differ = [master for master in differ if listed[master] != placed[master]]
    report.item("netlist", not differ and placed,
                f"{sum(listed.values())} cells and macros in {netlist_file}, {sum(placed.values())} in the DEF"
                + (f"; first difference {differ[0]} {listed[differ[0]]} against {placed[differ[0]]}" if differ else ""))


def check_pin_places(report, design, sizes, units):
    """Stream pins stand in the band between the line-buffer rows, and the north pins east of the line
    buffer, except the scan ports, which stand above their chains."""
    boxes = [floorplan.component_box(component, sizes, units) for component in design["components"].values()
             if component["master"] == LINE_BUFFER]
    if not boxes:
        report.item("pin places", False, "no line-buffer macro in the DEF")
        return
    middle = (design["die"][1] + design["die"][3]) / 2
    band = (max(box[3] for box in boxes if box[3] < middle), min(box[1] for box in boxes if box[1] > middle))
    line_buffer_east = max(box[2] for box in boxes)
    outside = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["location"] is None:
            continue
        x, y = pin["location"]
        if name.startswith(("s_axis_", "m_axis_")) and not band[0] <= y <= band[1]:
            outside.append(f"{name} at y {y / units:.2f}")
        elif (floorplan.pin_edge(pin["location"], design["die"]) == "north" and not name.startswith("scan_")
              and x < line_buffer_east):
            outside.append(f"{name} at x {x / units:.2f}")
    report.item("pin places", not outside,
                f"stream pins within y {band[0] / units:.2f} to {band[1] / units:.2f}, other north pins than "
                f"scan east of x {line_buffer_east / units:.2f}, {len(outside)} outside" + (f" (first {outside[0]})" if outside else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan, threshold-voltage and pin targets of a placed or routed design.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    report = Report()
    run_floorplan_check(report, args.def_file, args.settings)
    try:
        settings = floorplan.read_settings(args.settings)
        design = floorplan.read_def(args.def_file)
        sizes, _ = floorplan.read_lef_sizes([settings["tech_lef"][0]] + settings["cell_lefs"] + settings["macro_lefs"])
        check_settings(report, settings)
        check_slvt(report, design["components"], set(settings["macro_masters"]))
        check_netlist(report, design["components"], args.netlist)
        check_pin_places(report, design, sizes, design["units"])
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, TypeError) as error:
        report.item("inputs", False, str(error))
    print(f"{'FAIL' if report.failed else 'PASS'} design targets: {report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
