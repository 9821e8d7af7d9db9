#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Connectivity, pin_directions, read_netlists
from scan_chains import Tracer


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def statement_span(text, instance):
    found = re.search(r"^\s*\S+\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"break_netlist: no instance {instance}")
    return found.start(), text.index(";", found.end()) + 1


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"break_netlist: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def connection(text, instance, pin):
    start, end = statement_span(text, instance)
    found = re.search(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)", text[start:end])
    if not found:
        sys.exit(f"break_netlist: {instance} has no pin {pin}")
    return found.group(1)


# A tie cell and its net go in ahead of the module's first wire declaration.
def add_tie(text, master, pin, net):
    found = re.search(r"^\s*wire\s", text, re.M)
    return text[:found.start()] + f" wire {net};\n {master} {net}_cell (.{pin}({net}));\n" + text[found.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--shift-off", metavar="CHAIN_PORT",
                        help="tie low the scan enable of the middle flop of the chain from this scan input")
    parser.add_argument("--no-reset", metavar="OUTPUT",
                        help="take the reset off the register that drives this output, and let it hold its value")
    options = parser.parse_args()

    with open(options.source) as source:
        text = source.read()
    modules = read_netlists([options.source])
    directions = pin_directions(options.lef)
    view = Connectivity(modules[options.top], modules, directions)
    tracer = Tracer(modules, directions)

    if options.shift_off:
        tracer.trace(options.top, options.shift_off)
        members = [name for name, start in tracer.reached[options.top].items()
                   if start == options.shift_off and tracer.kind(view, name) == "flop"]
        victim = members[len(members) // 2]
        text = add_tie(text, "sg13g2_tielo", "L_LO", "broken_tie_low")
        text = reconnect(text, victim, "SCE", "broken_tie_low")
        print(f"break_netlist: scan enable of {victim} tied low")

    if options.no_reset:
        net = options.no_reset
        for _ in range(16):
            instance, pin = view.driver[net]
            if tracer.kind(view, instance) not in ("buffer", "inverter"):
                break
            net = view.net(instance, "A")
        if tracer.kind(view, instance) != "flop":
            sys.exit(f"break_netlist: {options.no_reset} is driven by {view.master(instance)} {instance}, not a flop")
        text = add_tie(text, "sg13g2_tiehi", "L_HI", "broken_tie_high")
        text = reconnect(text, instance, "RESET_B", "broken_tie_high")
        text = reconnect(text, instance, "D", connection(text, instance, "Q"))
        print(f"break_netlist: {instance} has no reset and holds its value")

    with open(options.target, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
