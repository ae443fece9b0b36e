#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# A model may differ from the block's own timing by at most this much on any
# port figure or on the clock insertion. The specification's hold
# uncertainty is 8 ps, and a model error within 5 ps stays inside it on
# every boundary path that the chip times with the model.
LIMIT_PS = 5.0

GROUP_FIGURES = {
    "stream_in": {"max": "setup", "min": "hold"},
    "ring_in": {"max": "setup", "min": "hold"},
    "stream_out": {"max": "clock to output, max", "min": "clock to output, min"},
    "ring_out": {"max": "clock to output, max", "min": "clock to output, min"},
}
GROUP_CLOCKS = {"stream_in": "core_clk", "stream_out": "core_clk", "ring_in": "ring_clk", "ring_out": "ring_clk"}


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0
        self.failures = []

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(f"FAIL {name}: {detail}")

    def finish(self, what):
        print(f"{what}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# LOGS
# Each read in a log stands between 'views: reading FILE' and 'views: read',
# and no warning or error may appear there.
def check_logs(arguments):
    report = Report()
    for path in arguments.logs:
        with open(path) as handle:
            lines = handle.read().splitlines()
        reading = None
        reads = 0
        for line in lines:
            if line.startswith("views: reading "):
                reading = line[len("views: reading "):]
                findings = []
            elif line == "views: read" and reading is not None:
                report.item(not findings, f"{path}: {reading}",
                            "read without warnings" if not findings else "; ".join(findings[:5]))
                reading = None
                reads += 1
            elif reading is not None and re.search(r"\b(WARNING|ERROR)\b|^Error", line):
                findings.append(line.strip())
        if reading is not None:
            report.item(False, f"{path}: {reading}", "the read did not finish")
        if not reads:
            report.item(False, path, "no read found in the log")
    return report.finish("view reads")


# SDC
# The constraints as applied from the generated file must equal those of the
# project's file, except that each port budget counts from the measured
# latency instead of a reference pin.
def applied_constraints(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\n\s*", " ", text)
    plain = []
    budgets = {}
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        match = re.match(r"(set_input_delay|set_output_delay) (\S+) (.*)$", line)
        if not match:
            plain.append(line)
            continue
        command, value, rest = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", rest)
        side = re.search(r"-(min|max)\b", rest)
        ports = re.search(r"\[get_ports \{([^}]*)\}\]$", rest)
        if not (clock and side and ports):
            raise ValueError(f"{path}: budget not understood: {line}")
        key = (command, clock.group(1), side.group(1), ports.group(1))
        budgets[key] = (float(value), "-reference_pin" in rest)
    return sorted(plain), budgets


def view_latencies(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*source\b", text, re.M) or "-reference_pin" in text:
        raise ValueError(f"{path} sources a file or names a reference pin")
    table = re.search(r"set reference_latency \[dict get \{(.*?)\} \$sdc_corner\]", text, re.S)
    if not table:
        return {}
    latencies = {}
    for corner, values in re.findall(r"^\s*(\w+) \{(.*)\}\s*$", table.group(1), re.M):
        pairs = re.findall(r"(\w+) \{([-\d.]+) ([-\d.]+)\}", values)
        latencies[corner] = {clock: (float(early), float(late)) for clock, early, late in pairs}
    return latencies


def check_sdc(arguments):
    report = Report()
    latencies = view_latencies(arguments.view)
    project_plain, project_budgets = applied_constraints(arguments.project)
    for applied in arguments.applied:
        corner = re.search(r"_([^_]+)\.sdc$", applied).group(1)
        plain, budgets = applied_constraints(applied)
        missing = list((Counter(project_plain) - Counter(plain)).elements())
        extra = list((Counter(plain) - Counter(project_plain)).elements())
        report.item(not missing and not extra, f"{applied}: constraints",
                    f"{len(plain)} equal to the project's" if not missing and not extra
                    else f"missing {missing[:2]}, extra {extra[:2]}")
        wrong = []
        for key, (value, referenced) in project_budgets.items():
            if key not in budgets:
                wrong.append(f"{key} missing")
                continue
            command, clock, side = key[0], key[1], key[2]
            shift = 0.0
            if referenced:
                arrival = latencies.get(corner, {}).get(clock)
                if arrival is None:
                    wrong.append(f"no latency for {clock} at {corner}")
                    continue
                # Inputs launch late for setup and early for hold, outputs the other way round.
                if command == "set_input_delay":
                    shift = arrival[1] if side == "max" else arrival[0]
                else:
                    shift = -arrival[0] if side == "max" else -arrival[1]
            if budgets[key][1] or abs(budgets[key][0] - (value + shift)) > 1e-3:
                wrong.append(f"{key}: {budgets[key][0]} for {value} + {shift}")
        wrong += [f"{key} extra" for key in budgets if key not in project_budgets]
        report.item(not wrong, f"{applied}: port budgets",
                    f"{len(budgets)} budgets, each the project's moved by the reference arrival at {corner}" if not wrong
                    else "; ".join(wrong[:3]))
    return report.finish("standalone SDC")


# MODEL AGAINST BLOCK
def read_table(path):
    ports, clocks = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 5:
                clocks[words[1]] = (float(words[3]), float(words[4]))
            elif words[0] in GROUP_FIGURES and len(words) == 4 and words[3] == "none":
                ports[(words[0], words[1], words[2])] = None
            elif words[0] in GROUP_FIGURES and len(words) == 5:
                ports[(words[0], words[1], words[2])] = (float(words[3]), words[4])
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return ports, clocks


def compare(arguments):
    report = Report()
    rows = []
    for corner in arguments.corners:
        block_ports, block_clocks = read_table(f"{arguments.tables}/timing_block_{corner}.txt")
        model_ports, model_clocks = read_table(f"{arguments.tables}/timing_model_{corner}.txt")
        if set(block_ports) != set(model_ports):
            report.item(False, f"{corner} ports", "the two tables list different ports")
        for group, figures in GROUP_FIGURES.items():
            for side, figure in figures.items():
                keys = sorted(key for key in block_ports if key[0] == group and key[2] == side)
                untimed = [key[1] for key in keys if block_ports[key] is None and model_ports.get(key) is None]
                differences = []
                problems = []
                for key in keys:
                    block, model = block_ports[key], model_ports.get(key)
                    if block is None and model is None:
                        continue
                    if block is None or model is None:
                        problems.append(f"{key[1]} timed on one side only")
                        continue
                    if block[1] != GROUP_CLOCKS[group] or model[1] != GROUP_CLOCKS[group]:
                        problems.append(f"{key[1]} captured by {block[1]} and {model[1]}")
                    differences.append((model[0] - block[0], key[1], block[0], model[0]))
                if not differences:
                    problems.append("no timed port")
                    rows.append((corner, group, figure, 0, "-", "-", "-", "-"))
                else:
                    pick = max if side == "max" or group.endswith("_in") else min
                    worst_block = pick(entry[2] for entry in differences)
                    worst_model = pick(entry[3] for entry in differences)
                    largest = max(differences, key=lambda entry: abs(entry[0]))
                    if abs(largest[0]) > LIMIT_PS:
                        problems.append(f"{largest[1]} differs by {largest[0]:+.2f} ps")
                    rows.append((corner, group, figure, len(differences), f"{worst_block:.2f}",
                                 f"{worst_model:.2f}", f"{largest[0]:+.2f}", largest[1]))
                detail = f"{len(differences)} ports within {LIMIT_PS:g} ps"
                if untimed:
                    detail += f", {len(untimed)} without a timing path on either side ({', '.join(untimed)})"
                report.item(not problems, f"{corner} {group} {figure}", detail if not problems else "; ".join(problems))
        for clock in sorted(block_clocks):
            if clock not in model_clocks:
                report.item(False, f"{corner} {clock} insertion", "missing from the model's table")
                continue
            for index, figure in enumerate(("insertion, earliest", "insertion, latest")):
                block, model = block_clocks[clock][index], model_clocks[clock][index]
                difference = model - block
                rows.append((corner, clock, figure, 1, f"{block:.2f}", f"{model:.2f}", f"{difference:+.2f}", clock))
                report.item(abs(difference) <= LIMIT_PS, f"{corner} {clock} {figure}",
                            f"model {model:.2f} ps, block {block:.2f} ps")
    status = report.finish("timing models against the block")

    header = ("corner", "ports or clock", "figure", "count", "block ps", "model ps", "difference ps", "at")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    with open(arguments.output, "w") as handle:
        handle.write(f"Timing models of the {arguments.stage} layout against the block's own timing\n")
        handle.write("Generated by scripts/views_check.py from the tables of flow/views_timing.tcl. Do not edit.\n\n")
        handle.write("Both sides have zero port delays, no uncertainty, BUFx4_ASAP7_75t_L on every input and the\n")
        handle.write("interface loads. Inputs give the setup and hold that they ask at the port, outputs the time\n")
        handle.write("from the clock edge at the clock port, and clocks the insertion to the registers and macros\n")
        handle.write("without derates. The model side carries the chip's 5% cell derates. Block and model columns\n")
        handle.write("give the worst port of the group, the difference (model minus block) the largest one.\n")
        handle.write(f"Limit: {LIMIT_PS:g} ps on every difference.\n\n")
        for row in [header] + rows:
            handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        handle.write(f"\nResult: {report.passed} passed, {report.failed} failed\n")
        for failure in report.failures:
            handle.write(failure + "\n")
    return status


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    logs = commands.add_parser("logs")
    logs.add_argument("logs", nargs="+")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--view", required=True)
    sdc.add_argument("--project", required=True)
    sdc.add_argument("applied", nargs="+")
    timing = commands.add_parser("compare")
    timing.add_argument("--tables", required=True)
    timing.add_argument("--corners", nargs="+", default=["SS", "FF"])
    timing.add_argument("--stage", required=True)
    timing.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return {"logs": check_logs, "sdc": check_sdc, "compare": compare}[arguments.command](arguments)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
