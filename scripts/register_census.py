#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ["core_clk", "ring_clk"]
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_CELL = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN"}

# UNGATED BANKS
# Every register that no clock gate feeds must match one of these, taken in
# order, with a reason read from the RTL. The verdicts are: gate (a bank gate
# fits), input (loads with the input register and stays on the running
# branch), sync (synchronizer), cdc (handshake of the crossing, on either
# clock), ring (ring_clk domain), trunk (core_clk control bits that stop
# with a trunk gate but are too narrow or too busy for a gate of their own)
# and enable (the trunk gate's own enable, which must see every wake term).
UNGATED = [
    (r"trunk_(open|drain)$", "enable", "trunk gate enable and its drain count, on the running branch"),
    (r"u_stream_in\.", "input", "input register, its position counters and frame checks, loaded by the "
                                 "s_axis handshake in the same edge"),
    (r"u_line_timing\.(next_row|next_col|stage_index|open_frames|idle_q)$", "input",
     "input-side line counters, load in the same edge as the input register"),
    (r"u_cdc\.u_\w+_sync\.", "sync", "two-stage synchronizer"),
    (r"u_(core|ring)_rst_(sync|in_ring|in_core)\.", "sync", "reset synchronizer"),
    (r"u_line_buffer\.bist_mismatch$", "gate", "BIST mismatch flags, enable is the BIST compare strobe"),
    (r"u_ring_node\.(field_address|field_high|field_low|ring_out_data)$", "gate",
     "ring byte fields, enable is the byte position of the frame"),
    (r"u_regs\.bist_result$", "gate", "BIST result, loaded on the BIST done event or a clear"),
    (r"u_ring_node\.|u_regs\.", "ring", "ring frame control and status bits"),
    (r"u_cdc\.", "cdc", "crossing handshake and probes, the core side answers the ring in the same edge"),
    (r"u_(line_timing|coef_interp|grid_store|line_buffer|mbist|mult_array|noise_ctrl|stream_out)\.", "trunk",
     "valid, pointer and control bits, loaded every cycle or at most 5 bits wide"),
]


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and the top-level ports of a flat Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    module = re.search(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", text, flags=re.DOTALL)
    if module is None:
        raise ValueError(f"{path}: no module")
    ports = set(re.findall(r"[\w$]+", module.group(2)))
    body = module.group(3)
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+" + identifier + r"\s*\((.*?)\)\s*;", flags=re.DOTALL)
    for part in re.split(r";(?=\s)", body):
        part = part.strip()
        if not part or re.match(r"(input|output|inout|wire|reg|assign|supply[01])\b", part):
            continue
        match = statement.fullmatch(part + ";")
        if match is None:
            raise ValueError(f"{path}: unparsed statement '{part[:80]}'")
        master, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        instances[name] = (master, pins)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances, ports


def bank_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def census(instances, ports):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    def trace(net):
        """Clock root and the first gate met on the way from a clock pin up to the port."""
        gate, seen = None, set()
        while net not in ports:
            if net in seen or net not in drivers:
                return None, gate, net
            seen.add(net)
            master, pins = instances[drivers[net]]
            if GATE_CELL.match(master):
                gate = gate or drivers[net]
                net = pins.get("CLK", "")
            elif TREE_CELL.match(master):
                net = pins.get("A", "")
            else:
                return None, gate, net
        return net, gate, None

    banks = defaultdict(lambda: {"count": 0, "clock": set(), "gate": set()})
    errors = []
    for name, (master, pins) in sorted(instances.items()):
        if "CLK" not in pins or GATE_CELL.match(master) or name.startswith("spare_"):
            continue
        root, gate, stuck = trace(pins["CLK"])
        if root not in CLOCK_PORTS:
            errors.append(f"{name}: clock pin does not reach a clock port (stops at {stuck or root})")
            continue
        bank = banks[bank_of(name)]
        bank["count"] += 1
        bank["clock"].add(root)
        bank["gate"].add(gate or "-")
    return banks, errors


def reason_for(bank):
    for pattern, verdict, reason in UNGATED:
        if re.match(pattern, bank):
            return verdict, reason
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Register banks with their clock and clock gate.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        instances, ports = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    banks, errors = census(instances, ports)
    failed = len(errors)
    for error in errors:
        print(f"FAIL {error}")

    # BANKS
    rows, totals = [], defaultdict(int)
    for bank, entry in sorted(banks.items()):
        clock = ",".join(sorted(entry["clock"]))
        gates = sorted(entry["gate"])
        if gates == ["-"]:
            verdict, reason = reason_for(bank)
            if verdict is None:
                print(f"FAIL {bank}: ungated and no reason is listed")
                failed += 1
                verdict, reason = "unlisted", "-"
            if verdict == "ring" and "core_clk" in entry["clock"]:
                print(f"FAIL {bank}: listed as ring_clk but clocked by core_clk")
                failed += 1
            gate = f"none ({verdict})"
        elif "-" in gates:
            print(f"FAIL {bank}: part of the bank is gated and part is not")
            failed += 1
            gate, reason = "mixed", "-"
        else:
            gate, reason = " ".join(gates), ""
        if gate.startswith("none"):
            totals["ungated"] += entry["count"]
            totals[gate[6:-1]] += entry["count"]
        else:
            totals["gated"] += entry["count"]
        rows.append((bank, clock, gate, entry["count"], reason))

    width = max(len(row[0]) for row in rows)
    print(f"{'bank':<{width}}  {'clock':<8}  {'count':>5}  gate")
    for bank, clock, gate, count, reason in rows:
        print(f"{bank:<{width}}  {clock:<8}  {count:>5}  {gate}" + (f": {reason}" if reason else ""))
    print()
    registers = sum(row[3] for row in rows)
    verdicts = ", ".join(f"{verdict} {totals[verdict]}" for verdict in ("gate", "input", "sync", "cdc", "ring", "trunk", "enable"))
    print(f"registers {registers} in {len(rows)} banks: gated {totals['gated']}, ungated {totals['ungated']} "
          f"({verdicts})")
    print(f"{'FAIL' if failed else 'PASS'} register census: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
