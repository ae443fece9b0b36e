#!/usr/bin/env python3
import re
import sys

from built_files import make_variable

GROUP = "g10"


def main():
    def_file = make_variable("CHECK_DEF")
    text = open(def_file).read()

    # CUT
    # The first spare input on one group's low tie net is taken off the net.
    # The wires stay, so only the connection list changes.
    nets = re.search(r"^NETS .*?^END NETS", text, re.MULTILINE | re.DOTALL)
    if not nets:
        raise SystemExit(f"{def_file}: no NETS section")
    net = re.compile(rf"^\s*- spare_{GROUP}_low\b(.*?)(?=\+|;)", re.MULTILINE | re.DOTALL)
    match = net.search(text, nets.start(), nets.end())
    if not match:
        raise SystemExit(f"{def_file}: no net spare_{GROUP}_low")
    pins = list(re.finditer(r"\( (spare_\S+) (\S+) \)", match.group(1)))
    loads = [pin for pin in pins if not pin.group(1).endswith("_tielo")]
    if not loads:
        raise SystemExit(f"{def_file}: spare_{GROUP}_low has no spare input")
    cut = loads[0]
    start = match.start(1) + cut.start()
    end = match.start(1) + cut.end()
    text = text[:start] + text[end:].lstrip(" ")
    with open(def_file, "w") as handle:
        handle.write(text)
    print(f"{def_file}: {cut.group(1)}/{cut.group(2)} taken off spare_{GROUP}_low, {len(loads) - 1} inputs left on it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
