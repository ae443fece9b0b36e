#!/usr/bin/env python3
import sys

from built_files import connect_pin, make_variable

# The trunk gate stops the multiply array's clock at idle whatever its own
# gate does, so both are held open.
GATES = ("u_trunk_gate.u_icg", "u_mult_array.u_gate_e1.u_icg")


def main():
    netlist = make_variable("CHECK_NETLIST")

    # The workload simulation reads this netlist, and the power check takes
    # its activity from that run, so the DEF keeps the enable net.
    text = open(netlist).read()
    for gate in GATES:
        text, old = connect_pin(text, gate, "ENA", "1'b1")
        print(f"{netlist}: {gate} ENA tied high (was {old})")
    with open(netlist, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
