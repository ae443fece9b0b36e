#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

WINDOWS = ["full", "idle", "partial"]
MACROS = {"fakeram_256x64": 12, "fakeram_256x128": 2}
LINE_BUFFER_LIMIT = 50.0   # percent of cycles at full rate


def read_duty(path):
    """{macro path: {window: (enabled, unknown, cycles)}} from the probes' lines."""
    duty, verdict, exit_code, problems = defaultdict(dict), None, None, []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.fullmatch(r"DUTY kazoo_dbl_tb\.dut\.(.+?)\s*\.duty_probe (\w+) enabled (\d+) "
                                 r"unknown (\d+) cycles (\d+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                duty[name][match.group(2)] = tuple(int(match.group(i)) for i in (3, 4, 5))
            elif line.startswith("DUTY"):
                problems.append(line)
            elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                verdict = line
            elif line.startswith("simulator exit "):
                exit_code = int(line.split()[2])
    return duty, verdict, exit_code, problems


def main():
    parser = argparse.ArgumentParser(description="SRAM enable duty in each workload window.")
    parser.add_argument("log", help="log of the workload run with the duty probes")
    parser.add_argument("--netlist", required=True, help="netlist whose macros the probes must cover")
    args = parser.parse_args()

    failed = 0

    def item(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    try:
        duty, verdict, exit_code, problems = read_duty(args.log)
        netlist = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL inputs: {error}")
        print("FAIL SRAM duty: could not run")
        return 1
    item("simulation", verdict == "BENCH PASS" and exit_code == 0 and not problems,
         f"{verdict or 'no bench verdict'}, exit {exit_code}" + (f", {problems[0]}" if problems else ""))

    # Every macro of the netlist reports each window
    masters = {}
    for master in MACROS:
        for name in re.findall(rf"^\s*{master}\s+\\?(\S+)", netlist, re.MULTILINE):
            masters[name] = master
    counts = {master: sum(1 for m in masters.values() if m == master) for master in MACROS}
    complete = {name for name, windows in duty.items() if set(windows) == set(WINDOWS)}
    item("macros", counts == MACROS and complete == set(masters),
         f"{counts['fakeram_256x64']} fakeram_256x64 and {counts['fakeram_256x128']} fakeram_256x128 in the "
         f"netlist, {len(complete)} with all windows reported")

    for name in sorted(masters):
        windows = duty.get(name, {})
        if set(windows) != set(WINDOWS):
            item(name, False, "no duty reported")
            continue
        percent = {window: 100.0 * enabled / cycles if cycles else 0.0
                   for window, (enabled, _, cycles) in windows.items()}
        unknown = sum(windows[window][1] for window in WINDOWS)
        cycles_seen = all(windows[window][2] > 0 for window in WINDOWS)
        limit_met = percent["idle"] == 0.0
        if masters[name] == "fakeram_256x64":
            limit_met = limit_met and percent["full"] <= LINE_BUFFER_LIMIT
        detail = ", ".join(f"{window} {percent[window]:.2f}% of {windows[window][2]} cycles" for window in WINDOWS)
        detail += f"; {unknown} cycles with the enable unknown"
        item(f"{name} ({masters[name]})", limit_met and cycles_seen and unknown == 0, detail)

    print(f"{'FAIL' if failed else 'PASS'} SRAM duty: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
