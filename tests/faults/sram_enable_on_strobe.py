#!/usr/bin/env python3
import sys

from built_files import connect_pin, make_variable, pin_net

MACRO = "u_line_buffer.g_bank[0].g_slice[0].u_ram.u_macro"
STROBE = "u_mult_array.u_gate_e1.u_icg"   # its enable is the pixel-issue strobe
GATE = "OR2x2_ASAP7_75t_L"


def main():
    netlist = make_variable("CHECK_NETLIST")
    text = open(netlist).read()

    # The macro's enable is ORed with the pixel-issue strobe, so it reads on
    # every pixel cycle of a frame and never outside one. An enable held high
    # would instead be stopped by the testbench, which fails any run in which
    # an SRAM is enabled while the design is idle.
    strobe = pin_net(text, STROBE, "ENA")
    text, enable = connect_pin(text, MACRO, "ce_in", "fault_ce")
    header = text.index(");") + 2
    text = text[:header] + "\n wire fault_ce;" + text[header:]
    end = text.rindex("endmodule")
    text = (text[:end] + f" {GATE} fault_ce_or (.A({enable} ),\n    .B({strobe} ),\n    .Y(fault_ce));\n"
            + text[end:])
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"{netlist}: {MACRO} ce_in driven by {enable} OR {strobe}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
