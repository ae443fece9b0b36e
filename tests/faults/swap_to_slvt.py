#!/usr/bin/env python3
import re
import subprocess
import sys

from built_files import make_variable

MODULES = ("u_mult_array.", "u_coef_interp.")
LVT = "_ASAP7_75t_L"
RVT = "_ASAP7_75t_R"
SLVT = "_ASAP7_75t_SL"


def slvt_masters():
    """Cell names of the SLVT LEF that the layout settings list."""
    run = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs [join $cell_lefs \\n]\n",
                         capture_output=True, text=True)
    lefs = [path for path in run.stdout.split() if "_SL_" in path]
    if run.returncode != 0 or len(lefs) != 1:
        raise SystemExit(f"SLVT LEF not found in the layout settings: {run.stderr.strip()}")
    return set(re.findall(r"^MACRO\s+(\S+)", open(lefs[0]).read(), re.MULTILINE))


def main():
    def_file = make_variable("CHECK_DEF")
    netlist = make_variable("CHECK_NETLIST")
    masters = slvt_masters()

    def swap(master):
        for flavor in (LVT, RVT):
            if master.endswith(flavor) and master[:-len(flavor)] + SLVT in masters:
                return master[:-len(flavor)] + SLVT
        return master

    # DEF
    # Every LVT and RVT cell of the multiply array and the coefficient
    # interpolator becomes its SLVT twin, of the same size, as a threshold swap without a
    # limit would leave them. Together they hold far more cells than the
    # limit allows, whatever the rest of the design holds.
    lines = open(def_file).read().split("\n")
    inside = False
    swapped = 0
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "").startswith(MODULES):
                master = swap(words[2])
                if master != words[2]:
                    lines[number] = line.replace(f" {words[2]} ", f" {master} ", 1)
                    swapped += 1

    # NETLIST
    renamed = 0

    def rename(match):
        nonlocal renamed
        master = swap(match.group(2))
        renamed += master != match.group(2)
        return match.group(1) + master + match.group(3)

    prefixes = "|".join(re.escape(module) for module in MODULES)
    pattern = re.compile(rf"^(\s*)(\w+(?:{LVT}|{RVT}))(\s+\\(?:{prefixes}))", re.MULTILINE)
    text = pattern.sub(rename, open(netlist).read())
    if swapped == 0 or renamed != swapped:
        raise SystemExit(f"{swapped} cells swapped in {def_file} but {renamed} in {netlist}")
    with open(def_file, "w") as handle:
        handle.write("\n".join(lines))
    with open(netlist, "w") as handle:
        handle.write(text)
    names = " and ".join(module.rstrip(".") for module in MODULES)
    print(f"{swapped} cells of {names} swapped to SLVT in {def_file} and {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
