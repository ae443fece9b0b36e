import os
import re
import subprocess


# MAKE VARIABLES
def make_variable(name):
    """A path as the Makefile sets it, such as CHECK_NETLIST."""
    run = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo $($*)", f"print-{name}"],
                         capture_output=True, text=True)
    value = run.stdout.strip()
    if run.returncode != 0 or not value:
        raise SystemExit(f"make variable {name} could not be read: {run.stderr.strip()}")
    # The build folder is a link, so an absolute path could reach the shared
    # build instead of the copy that the fault is planted in.
    if os.path.isabs(value):
        raise SystemExit(f"{name} is the absolute path {value}, and only relative paths may be damaged")
    if not os.path.exists(value):
        raise SystemExit(f"{name} names {value}, which does not exist")
    return value


# NETLIST EDITS
def instance_span(text, instance):
    """Start and end of one instance statement in a netlist written by the layout."""
    match = re.search(rf"(?:\\{re.escape(instance)} |\s{re.escape(instance)}\s)\s*\(", text)
    if not match:
        raise SystemExit(f"instance {instance} not found")
    end = text.find(");", match.end())
    if end < 0:
        raise SystemExit(f"instance {instance} has no end")
    return match.start(), end + 2


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"{instance} has no pin {pin}")
    return match.group(1).strip()


def connect_pin(text, instance, pin, net):
    """Reconnect one pin of one instance; returns the new text and the old net."""
    start, end = instance_span(text, instance)
    statement = text[start:end]
    match = re.search(rf"\.{pin}\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"{instance} has no pin {pin}")
    net_text = f"{net} " if net.startswith("\\") else net
    statement = statement[:match.start(1)] + net_text + statement[match.end(1):]
    return text[:start] + statement + text[end:], match.group(1).strip()
