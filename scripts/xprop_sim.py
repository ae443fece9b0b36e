#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "ring_out_valid", "scan_out"]


def read_log(path):
    samples, bench, exit_code = {}, None, None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.fullmatch(r"XPROP (\w+) checked (\d+) unknown (\d+) first_ns (-?[\d.]+)", line)
            if match:
                samples[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
            elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                bench = line
            elif line.startswith("simulator exit "):
                exit_code = int(line.split()[2])
    return samples, bench, exit_code


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state runs for unknown control outputs.")
    parser.add_argument("logs", nargs="+", help="one simulation log per bench run")
    args = parser.parse_args()

    failed = 0

    def item(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    totals = {name: [0, 0, []] for name in OUTPUTS}
    for path in args.logs:
        try:
            samples, bench, exit_code = read_log(path)
        except OSError as error:
            item(f"run {path}", False, str(error))
            continue
        complete = bench == "BENCH PASS" and exit_code == 0 and set(samples) == set(OUTPUTS)
        item(f"run {path}", complete, f"{bench or 'no bench verdict'}, exit {exit_code}, "
             f"{len(samples)} of {len(OUTPUTS)} outputs reported")
        for name, (checked, unknown, first_ns) in samples.items():
            if name in totals:
                totals[name][0] += checked
                totals[name][1] += unknown
                if unknown:
                    totals[name][2].append(f"{path} at {first_ns:.3f} ns")

    for name, (checked, unknown, firsts) in totals.items():
        detail = f"{unknown} unknown in {checked} samples after reset"
        if firsts:
            detail += f", first in {firsts[0]}"
        item(name, checked > 0 and unknown == 0, detail)

    print(f"{'FAIL' if failed else 'PASS'} unknown control outputs: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
