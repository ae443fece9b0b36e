#!/usr/bin/env python3
import re
import sys

from built_files import make_variable

SPARE = "spare_g44_and3_1"
PIN = "A"
TIE_NET = "spare_g44_low"
NET = "core_rst_n"


def net_span(text, nets, name):
    """Start and end of one net's connection list, before its first '+' or ';'."""
    match = re.compile(rf"^\s*- {re.escape(name)} (.*?)(?=\+|;)", re.MULTILINE | re.DOTALL).search(
        text, nets.start(), nets.end())
    if not match:
        raise SystemExit(f"no net {name}")
    return match.start(1), match.end(1)


def main():
    def_file = make_variable("CHECK_DEF")
    text = open(def_file).read()
    nets = re.search(r"^NETS .*?^END NETS", text, re.MULTILINE | re.DOTALL)
    if not nets:
        raise SystemExit(f"{def_file}: no NETS section")

    # JOIN
    # One input of a spare that the used-spare list does not name leaves its
    # group's tie net for a port net, whose name survives every synthesis.
    # Wires stay as they are, so only the connection lists change.
    pin = f"( {SPARE} {PIN} )"
    start, end = net_span(text, nets, TIE_NET)
    if pin not in text[start:end]:
        raise SystemExit(f"{def_file}: {SPARE}/{PIN} is not on {TIE_NET}")
    text = text[:start] + text[start:end].replace(pin + " ", "", 1).replace(pin, "", 1) + text[end:]
    nets = re.search(r"^NETS .*?^END NETS", text, re.MULTILINE | re.DOTALL)
    start, end = net_span(text, nets, NET)
    text = text[:end] + f"{pin} " + text[end:]
    with open(def_file, "w") as handle:
        handle.write(text)
    print(f"{def_file}: {SPARE}/{PIN} taken off {TIE_NET} and joined to {NET}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
