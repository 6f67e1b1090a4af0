#!/usr/bin/env python3
"""Netlist copy with the inferred clock gates turned back into register enables."""

# Each gate named clockgate$_N goes, with the clock tree buffers behind it,
# and every register behind it takes the gate's input clock and a multiplexer
# that reloads its own value while ENA and SE are both low. The gates that the
# RTL places (u_*_gate.u_icg) stay.

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
INFERRED = re.compile(r"^clockgate\$_\d+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"ungate-clocks FAIL: {message}")
    sys.exit(1)


def net_key(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def reference(text):
    """Net text for reuse, with the space that ends an escaped name."""
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    statements = []
    for match in STATEMENT.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        statements.append((match, cell, net_key(name), pins))

    # inferred gates by their gated clock net
    gates = {}
    for match, cell, name, pins in statements:
        if cell.startswith("ICG") and INFERRED.match(name):
            for pin in ("CLK", "GCLK", "ENA", "SE"):
                if not pins.get(pin, "").strip():
                    fail(f"clock gate {name} has no {pin}")
            gates[net_key(pins["GCLK"])] = (name, pins)

    # Every load of a gated clock, through the buffers of a clock tree, must be a register's clock pin. The buffers
    # go with their gate.
    loads_of = {}
    for index, (match, cell, name, pins) in enumerate(statements):
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "QN"):
                loads_of.setdefault(net_key(net), []).append((index, pin))
    edits = {}
    buffers = set()
    for key, (gate, gate_pins) in gates.items():
        nets = [key]
        registers = 0
        while nets:
            net = nets.pop()
            for index, pin in loads_of.get(net, []):
                match, cell, name, pins = statements[index]
                if BUFFER.match(cell) and pin == "A" and pins.get("Y", "").strip():
                    buffers.add(match.start())
                    nets.append(net_key(pins["Y"]))
                elif pin == "CLK" and "D" in pins and "QN" in pins:
                    edits[match.start()] = key
                    registers += 1
                else:
                    fail(f"gated clock {net} of {gate} reaches pin {pin} of {cell} {name}")
        if registers == 0:
            fail(f"clock gate {gate} clocks no register")

    # rewrite: registers on the gate's input clock with a reload multiplexer, gates removed
    pieces = []
    wires = []
    added = []
    position = 0
    for match, cell, name, pins in statements:
        start, end = match.span()
        if (cell.startswith("ICG") and INFERRED.match(name)) or start in buffers:
            pieces.append(text[position:start])
            position = end
            continue
        if start not in edits:
            continue
        gate, gate_pins = gates[edits[start]]
        index = len(wires)
        wire = f"ungated_d_{index}"
        output = reference(pins["QN"])
        if not output:
            output = f"ungated_q_{index}"
            wires.append(f"  wire {output};")
        wires.append(f"  wire {wire};")
        added.append(f"  assign {wire} = ({reference(gate_pins['ENA'])} | {reference(gate_pins['SE'])}) ? "
                     f"{reference(pins['D'])} : ~{output};")
        statement = text[start:end]
        statement = PIN.sub(lambda pin: {"CLK": f".CLK({reference(gate_pins['CLK'])})",
                                         "D": f".D({wire})",
                                         "QN": f".QN({output})"}.get(pin.group(1), pin.group(0)), statement)
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    header = re.search(r"\bmodule\s+\w+\s*\([^;]*;", result)
    end = result.rfind("endmodule")
    if header is None or end < 0 or result.count("endmodule") != 1:
        fail("the netlist must hold exactly one module")
    result = (result[:header.end()] + "\n" + "\n".join(wires) + result[header.end():end] + "\n".join(added) + "\n"
              + result[end:])
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print(f"ungate-clocks: {len(gates)} clock gates and {len(buffers)} clock buffers behind them removed, "
          f"{len(edits)} registers given enables")


if __name__ == "__main__":
    main()
