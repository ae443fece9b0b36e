#!/usr/bin/env python3
import sys

from built_files import connect_pin, make_variable, pin_net

CHAIN = 3


def main():
    chains = make_variable("SCAN_CHAINS")
    netlist = make_variable("CHECK_NETLIST")

    # CHAIN ORDER
    # Position 0 is the flop next to scan_in, as the stitching step writes it.
    members = []
    with open(chains) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == str(CHAIN):
                members.append((int(words[1]), words[2].replace("\\", "")))
    members.sort()
    if len(members) < 3:
        raise SystemExit(f"{chains} lists {len(members)} flops on chain {CHAIN}")
    skipped = members[len(members) // 2 - 1][1]
    target = members[len(members) // 2][1]

    # RESTITCH
    # The next flop takes the skipped flop's scan input, so the chain is one
    # flop short and every bit that passes it arrives a cycle early.
    text = open(netlist).read()
    net = pin_net(text, skipped, "SI")
    text, old = connect_pin(text, target, "SI", net)
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"{netlist}: {target} SI moved from {old} to {net}, so chain {CHAIN} passes {skipped} by")
    return 0


if __name__ == "__main__":
    sys.exit(main())
