#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import check_floorplan as floorplan

WINDOWS = ["full", "idle", "partial"]
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


# WINDOWS
def bench_windows(log_path):
    """Window edges in ns from the FIGURE lines of a passing workload run."""
    figures, verdict, exit_code = {}, None, None
    with open(log_path) as handle:
        for line in handle:
            line = line.strip()
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                verdict = line
            elif line.startswith("simulator exit "):
                exit_code = int(line.split()[2])
    if verdict != "BENCH PASS" or exit_code != 0:
        raise ValueError(f"{log_path}: {verdict or 'no bench verdict'}, simulator exit {exit_code}")
    windows = {}
    for name in WINDOWS:
        start, end = figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")
        if start is None or end is None or end <= start:
            raise ValueError(f"{log_path}: window {name} missing or empty ({start} to {end})")
        windows[name] = (start, end)
    return windows


def read_windows(path):
    """The plusargs file written by 'windows', as {name: (start_ns, end_ns)}."""
    values = dict(re.findall(r"\+(\w+)=(\d+)", open(path).read()))
    return {name: (int(values[f"{name}_start_ns"]), int(values[f"{name}_end_ns"])) for name in WINDOWS}


def print_windows(args):
    windows = bench_windows(args.log)
    words = [f"+{name}_{edge}_ns={value}" for name, pair in windows.items() for edge, value in zip(("start", "end"), pair)]
    print(" ".join(words))


def same_windows(args):
    """The dumping run must repeat the windows of the first run."""
    expected, seen = read_windows(args.windows), bench_windows(args.log)
    if seen != expected:
        raise ValueError(f"{args.log}: windows {seen} differ from {args.windows} {expected}")
    print(f"windows repeated in {args.log}")


# SPLIT
def pin_scopes(def_file, codes):
    """VCD scopes that give each cell pin the code of its net.

    The timer annotates pins, not nets, and the dump holds the top level's
    nets only. Each pin is declared as an alias of its net's code."""
    pins = defaultdict(list)
    for net, connection in floorplan.read_def(def_file)["nets"].items():
        code = codes.get(net.replace("\\", ""))
        if code is None:
            continue
        for instance, pin in connection["pins"]:
            if instance != "PIN":
                pins[instance.replace("\\", "")].append(f"$var wire 1 {code} {pin} $end\n")
    if not pins:
        raise ValueError(f"no net of {def_file} found in the dump")
    lines = []
    for instance, declarations in pins.items():
        lines += [f"$scope module {instance} $end\n", *declarations, "$upscope $end\n"]
    return lines


def split(args):
    """Write each window's part of the dump to a file of its own, rebased to time zero.

    The dump is switched on at each window's start, which writes every value
    in force, and off at its end, in the order of the windows."""
    windows = list(read_windows(args.windows).items())
    vcd = open(args.vcd)
    header, codes, scale = [], {}, None
    for line in vcd:
        if line.startswith("$var"):
            words = line.split()
            codes[words[4].removeprefix("\\")] = words[3]
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)", line)
        if match:
            scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        header.append(line)
        if line.startswith("$enddefinitions"):
            break
    if scale is None or not codes:
        raise ValueError(f"{args.vcd}: no timescale or no variables in the header")
    ticks_per_ns = 1e-9 / scale
    design_end = next(index for index, line in enumerate(header) if line.startswith("$upscope"))
    header[design_end:design_end] = pin_scopes(args.def_file, codes)

    output, start, time, done = None, 0, None, []
    for line in vcd:
        if line[0] == "#":
            time = int(line[1:])
            if output:
                output.write(f"#{time - start}\n")
        elif line.startswith(("$dumpvars", "$dumpon")):
            name, (start_ns, _) = windows[len(done)]
            if time != round(start_ns * ticks_per_ns):
                raise ValueError(f"{args.vcd}: window {name} switched on at tick {time}, expected {start_ns} ns")
            start = time
            output = open(f"{args.out}/{name}.vcd", "w")
            output.writelines(header)
            output.write("#0\n$dumpvars\n")
        elif line.startswith("$dumpoff"):
            name, (_, end_ns) = windows[len(done)]
            if output is None or time != round(end_ns * ticks_per_ns):
                raise ValueError(f"{args.vcd}: window {name} switched off at tick {time}, expected {end_ns} ns")
            output.close()
            output = None
            done.append(name)
        elif output:
            output.write(line)
    if output or len(done) != len(windows):
        raise ValueError(f"{args.vcd} ends with {len(done)} of {len(windows)} windows complete")
    for name, (start_ns, end_ns) in windows:
        print(f"{name}: {start_ns} to {end_ns} ns written to {args.out}/{name}.vcd")


def main():
    parser = argparse.ArgumentParser(description="Windows of the workload run and their activity files.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("windows", help="print the window plusargs from a workload run's log")
    command.add_argument("log")
    command = commands.add_parser("same", help="check that a later run repeated the windows")
    command.add_argument("log")
    command.add_argument("--windows", required=True)
    command = commands.add_parser("split", help="write one VCD a window")
    command.add_argument("vcd")
    command.add_argument("--def", dest="def_file", required=True, help="the layout whose nets the dump holds")
    command.add_argument("--windows", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"windows": print_windows, "same": same_windows, "split": split}[args.command](args)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL activity {args.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
