"""Ports of a level's delivered netlists against the pins of its LEF abstract and Liberty models."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 8


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.layers = set()


def read_lef(path, cell):
    pins = {}
    inside = False
    current = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == cell
            continue
        if not inside:
            continue
        if words == ["END", cell]:
            break
        if words[0] == "PIN":
            current = words[1]
            pins[current] = Pin()
        elif words[0] == "OBS" or words == ["END", current]:
            current = None
        elif current is not None and words[0] == "DIRECTION":
            pins[current].direction = words[1].lower()
        elif current is not None and words[0] == "USE":
            pins[current].use = words[1]
        elif current is not None and words[0] == "LAYER":
            pins[current].layers.add(words[1])
    if not pins:
        raise ValueError(f"{path} has no macro {cell} with pins")
    return pins


def read_ports(path, cell):
    modules = netlist.read(path)
    if cell not in modules:
        raise ValueError(f"{path} has no module {cell}")
    module = modules[cell]
    ports = {}
    for name in module.ports:
        for bit in module.bits(name):
            ports[bit] = module.directions[name]
    return ports


def read_liberty(path):
    pins = {}
    current = None
    for line in open(path):
        if match := re.match(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line):
            current = match.group(1)
            pins[current] = None
        elif current is not None and (match := re.match(r"^\s*direction\s*:\s*(\w+)", line)):
            pins[current] = match.group(1)
            current = None
    if not pins:
        raise ValueError(f"{path} has no pins")
    return pins


def compare(problems, ports, pins, ports_label, pins_label):
    """Names on one side only, then directions that differ."""
    for names, side, other in ((sorted(set(ports) - set(pins)), ports_label, pins_label),
                               (sorted(set(pins) - set(ports)), pins_label, ports_label)):
        if names:
            shown = " ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
            problems.append(f"{len(names)} in {side} but not {other}: {shown}")
    crossed = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
    if crossed:
        problems.append(f"{len(crossed)} directions differ between {ports_label} and {pins_label}: "
                        + " ".join(f"{name} ({ports[name]}, {pins[name]})" for name in crossed[:SHOWN]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, without supply pins")
    parser.add_argument("--supply-netlist", help="the netlist with supply pins")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--limits", required=True, help="the level's limits, which name its top supply layer")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as handle:
        supply_layer = tomllib.load(handle)["routing"]["top_supply_layer"]
    try:
        lef = read_lef(arguments.lef, arguments.cell)
        ports = read_ports(arguments.netlist, arguments.cell)
    except (OSError, ValueError) as error:
        print(f"pins FAIL: {arguments.cell}: {error}")
        sys.exit(1)

    problems = []
    signal_pins = {name: pin.direction for name, pin in lef.items() if pin.use not in SUPPLY_USES}
    supply_pins = {name: pin for name, pin in lef.items() if pin.use in SUPPLY_USES}
    compare(problems, ports, signal_pins, "the netlist", "the LEF")

    # Supply pins of the abstract: one power and one ground at least, each on the top supply layer
    for use in sorted(SUPPLY_USES):
        if not any(pin.use == use for pin in supply_pins.values()):
            problems.append(f"the LEF has no {use} pin")
    for name, pin in sorted(supply_pins.items()):
        if supply_layer not in pin.layers:
            problems.append(f"supply pin {name} has no shape on {supply_layer}, only on {sorted(pin.layers)}")

    checked = [f"{len(ports)} ports of {arguments.netlist}"]
    if arguments.supply_netlist:
        supplied = read_ports(arguments.supply_netlist, arguments.cell)
        expected = dict(ports, **{name: pin.direction for name, pin in supply_pins.items()})
        compare(problems, supplied, expected, "the supply netlist", "the LEF")
        checked.append(f"{len(supplied)} of {arguments.supply_netlist}")
    for path in arguments.liberty:
        compare(problems, ports, read_liberty(path), "the netlist", path)
    if arguments.liberty:
        checked.append(f"the pins of {len(arguments.liberty)} Liberty models")

    supplies = ", ".join(f"{name} ({pin.use})" for name, pin in sorted(supply_pins.items()))
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"pins FAIL: {arguments.cell}: {len(problems)} problems between {arguments.lef} and the netlists")
        sys.exit(1)
    print(f"pins PASS: {arguments.cell}: {', '.join(checked)} match the {len(signal_pins)} signal pins of "
          f"{arguments.lef} in name and direction; supply pins {supplies} on {supply_layer}")


if __name__ == "__main__":
    main()
