#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter

CHAINS = 8
EXTRA_CYCLES = 64   # shifted past the longest chain, so every chain shows a full run of the pattern
SEED = 7


# CHAIN LIST
def chain_lengths(path):
    lengths = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path} line {number} unparsed: {line.strip()}")
            lengths[int(words[0])] += 1
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# PATTERN
def make_pattern(cycles):
    generator = random.Random(SEED)
    return [generator.getrandbits(CHAINS) for _ in range(cycles)]


def write_pattern(args):
    lengths = chain_lengths(args.chains)
    cycles = max(lengths) + EXTRA_CYCLES
    with open(args.pattern, "w") as handle:
        handle.writelines(f"{word:02x}\n" for word in make_pattern(cycles))
    print(f"+pattern={args.pattern} +cycles={cycles}")
    return 0


# CHECK
def read_log(path):
    outputs, done, exit_code = {}, False, None
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"SHIFT (\d+) ([01xXzZ]{8})", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()
            elif line.strip() == "SHIFT DONE":
                done = True
            elif line.startswith("simulator exit "):
                exit_code = int(line.split()[2])
    return outputs, done, exit_code


def check_chain(chain, length, pattern, outputs):
    """Every stage is an SDFH, whose QN inverts, so an odd chain returns the complement."""
    invert = length % 2
    bit = lambda value: value[CHAINS - 1 - chain]
    known = [cycle for cycle in sorted(outputs) if bit(outputs[cycle]) in "01"]
    first = known[0] if known else None
    wrong = []
    for cycle in range(length - 1, len(pattern)):
        expected = str(((pattern[cycle - length + 1] >> chain) & 1) ^ invert)
        if bit(outputs[cycle]) != expected:
            wrong.append(cycle)
    passed = first == length - 1 and not wrong
    detail = (f"{length} flops ({'odd, inverting' if invert else 'even'}), scan_out known from cycle "
              f"{first} (expected {length - 1}), {len(pattern) - length + 1 - len(wrong)} of "
              f"{len(pattern) - length + 1} bits as shifted in")
    if wrong:
        detail += f", first wrong at cycle {wrong[0]}"
    return passed, detail


def check(args):
    failed = 0

    def item(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    try:
        lengths = chain_lengths(args.chains)
        outputs, done, exit_code = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("FAIL scan shift simulation: could not run")
        return 1
    cycles = max(lengths) + EXTRA_CYCLES
    pattern = make_pattern(cycles)
    complete = done and exit_code == 0 and sorted(outputs) == list(range(cycles))
    item("simulation", complete,
         f"exit {exit_code}, {len(outputs)} of {cycles} cycles read, {'ended' if done else 'did not end'}")
    if complete:
        for chain, length in enumerate(lengths):
            item(f"chain {chain}", *check_chain(chain, length, pattern, outputs))
    print(f"{'FAIL' if failed else 'PASS'} scan shift simulation: {failed} item(s) failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    pattern = commands.add_parser("pattern", help="write the shift pattern and print the plusargs")
    pattern.add_argument("--chains", required=True)
    pattern.add_argument("--pattern", required=True)
    checking = commands.add_parser("check", help="judge the simulation log")
    checking.add_argument("--chains", required=True)
    checking.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "pattern":
        try:
            return write_pattern(args)
        except (OSError, ValueError) as error:
            print(f"FAIL inputs: {error}", file=sys.stderr)
            return 1
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
