#!/usr/bin/env python3
import argparse
import os
import re
import sys

OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "ring_out_valid", "scan_out"]

SAMPLE_LINE = re.compile(r"XPROP (\w+) start (known|unknown) checked (\d+) unknown (\d+) first_ns (-?[\d.]+) "
                         r"bits ([0-9a-fA-F]{2}) held (\d+) held_unknown (\d+)")
JUDGED_LINE = re.compile(r"XPROP judged from core_ns (-?[\d.]+) ring_ns (-?[\d.]+)")
PENDING_PREFIX = "project:xprop:"               # rows of the pending list that this check reads


def read_log(path):
    run = {"samples": {}, "bench": None, "exit": None, "judged": None, "stray": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            sample = SAMPLE_LINE.fullmatch(line)
            judged = JUDGED_LINE.fullmatch(line)
            if sample:
                name = sample.group(1)
                run["samples"][name] = {
                    "start_unknown": sample.group(2) == "unknown",
                    "checked": int(sample.group(3)),
                    "unknown": int(sample.group(4)),
                    "first_ns": float(sample.group(5)),
                    "bits": int(sample.group(6), 16),
                    "held": int(sample.group(7)),
                    "held_unknown": int(sample.group(8)),
                }
            elif judged:
                run["judged"] = (float(judged.group(1)), float(judged.group(2)))
            elif line.startswith("XPROP"):
                run["stray"].append(line)
            elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                run["bench"] = line
            elif line.startswith("simulator exit "):
                run["exit"] = int(line.split()[2])
    return run


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(PENDING_PREFIX):
                rows[words[0][len(PENDING_PREFIX):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state runs for unknown control outputs.")
    parser.add_argument("logs", nargs="+", help="one simulation log per bench run")
    parser.add_argument("--pending", default="", help="pending list whose project:xprop: rows hold known misses")
    args = parser.parse_args()

    failed = 0
    pending = read_pending(args.pending) if args.pending else {}
    listed, missed = set(), set()

    def item(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    # A miss that the pending list holds prints as PENDING with the row's
    # reason. A row under which nothing fails is an error.
    def target(name, key, passed, detail):
        if key in pending:
            listed.add(key)
            if not passed:
                missed.add(key)
                print(f"PENDING {name}: {detail} ({PENDING_PREFIX}{key}: {pending[key]})")
                return
        item(name, passed, detail)

    totals = {name: {"checked": 0, "unknown": 0, "bits": 0, "held": 0, "held_unknown": 0, "firsts": []}
              for name in OUTPUTS}
    for path in args.logs:
        try:
            run = read_log(path)
        except OSError as error:
            item(f"run {path}", False, str(error))
            continue
        samples = run["samples"]
        complete = (run["bench"] == "BENCH PASS" and run["exit"] == 0 and set(samples) == set(OUTPUTS)
                    and run["judged"] is not None and not run["stray"])
        detail = (f"{run['bench'] or 'no bench verdict'}, exit {run['exit']}, "
                  f"{len(samples)} of {len(OUTPUTS)} outputs reported")
        if run["judged"]:
            detail += f", judged from {run['judged'][0]:.3f} ns (core_clk) and {run['judged'][1]:.3f} ns (ring_clk)"
        if run["stray"]:
            detail += f", unparsed line '{run['stray'][0]}'"
        # Only a bench verdict of FAIL in a run that ended cleanly can be
        # pending. A crash, a time-out or a missing report always fails.
        case = os.path.splitext(os.path.basename(path))[0]
        bench_failed = ((run["bench"] or "").startswith("BENCH FAIL") and run["exit"] == 0
                        and set(samples) == set(OUTPUTS) and run["judged"] is not None and not run["stray"])
        if bench_failed:
            target(f"run {path}", f"{case}_run", False, detail)
        else:
            item(f"run {path}", complete, detail)

        # A run in which every output is known before any clock edge did not
        # start from unknown registers.
        unknown_at_start = [name for name, sample in samples.items() if sample["start_unknown"]]
        item(f"four-state start {path}", bool(unknown_at_start),
             f"{len(unknown_at_start)} of {len(samples)} outputs unknown when the power-on reset falls")

        for name, sample in samples.items():
            if name not in totals:
                continue
            total = totals[name]
            for key in ("checked", "unknown", "held", "held_unknown"):
                total[key] += sample[key]
            total["bits"] |= sample["bits"]
            if sample["unknown"]:
                total["firsts"].append(f"{path} at {sample['first_ns']:.3f} ns")

    for name, total in totals.items():
        detail = f"{total['unknown']} unknown in {total['checked']} samples after reset"
        if total["firsts"]:
            detail += f", first in {total['firsts'][0]}"
            if name == "scan_out":
                detail += f", bits {total['bits']:02x}"
        if total["held"]:
            detail += f"; {total['held']} samples in scan shift not judged, {total['held_unknown']} of them unknown"
        target(name, name, total["checked"] > 0 and total["unknown"] == 0, detail)

    for key in sorted(set(pending) - listed):
        item("pending list", False, f"{PENDING_PREFIX}{key} names no item of this check")
    for key in sorted(listed - missed):
        item("pending list", False, f"{PENDING_PREFIX}{key} holds an item that passes")

    print(f"{'FAIL' if failed else 'PASS'} unknown control outputs: {failed} item(s) failed, "
          f"{len(missed)} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
