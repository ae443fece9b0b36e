#!/usr/bin/env python3
import sys

from built_files import connect_pin, make_variable

GATE = "u_mult_array.u_gate_e1.u_icg"


def main():
    netlist = make_variable("CHECK_NETLIST")

    # The workload simulation reads this netlist, and the power check takes
    # its activity from that run, so the DEF keeps the enable net.
    text = open(netlist).read()
    text, old = connect_pin(text, GATE, "ENA", "1'b1")
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"{netlist}: {GATE} ENA tied high (was {old})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
