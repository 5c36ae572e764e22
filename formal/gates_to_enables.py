#!/usr/bin/env python3
"""Turn each library clock gate of a flat netlist (JSON) into enables on the flip-flops it clocks."""

import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"gates_to_enables: {message}", file=sys.stderr)
    sys.exit(1)


def bits_in_use(module):
    used = set()
    for net in module["netnames"].values():
        used.update(bit for bit in net["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            used.update(bit for bit in bits if isinstance(bit, int))
    return used


def convert(name, module):
    cells = module["cells"]
    gates = {cell_name: cell for cell_name, cell in cells.items() if cell["type"] == GATE_CELL}
    next_bit = max(bits_in_use(module), default=1) + 1
    flops = 0

    for gate_name, gate in gates.items():
        pins = gate["connections"]
        if sorted(pins) != ["CLK", "ENA", "GCLK", "SE"] or any(len(bits) != 1 for bits in pins.values()):
            fail(f"{name}: {gate_name} has unexpected pins {sorted(pins)}")
        gated_clock = pins["GCLK"][0]
        enable = next_bit
        next_bit += 1

        # the latch holds ENA | SE through the high phase, so the flip-flops take the value before the edge
        cells[f"{gate_name}$enable_or"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        module["netnames"][f"{gate_name}$enable"] = {"hide_name": 1, "bits": [enable], "attributes": {}}

        readers = 0
        for cell_name, cell in cells.items():
            for port, bits in list(cell["connections"].items()):
                if gated_clock not in bits or cell is gate:
                    continue
                if cell["type"] != "$dff" or port != "CLK":
                    fail(f"{name}: gated clock of {gate_name} reaches {cell['type']} {cell_name} pin {port}")
                if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
                    fail(f"{name}: {cell_name} takes the falling edge of {gate_name}")
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["connections"]["CLK"] = pins["CLK"]
                cell["connections"]["EN"] = [enable]
                cell["port_directions"]["EN"] = "input"
                readers += 1
        for port_name, port in module["ports"].items():
            if gated_clock in port["bits"]:
                fail(f"{name}: gated clock of {gate_name} leaves by port {port_name}")
        if readers == 0:
            fail(f"{name}: {gate_name} clocks no flip-flop")
        flops += readers
        del cells[gate_name]

    return len(gates), flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--expect-gates", type=int, required=True,
                        help="number of clock gates the design must hold")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        design = json.load(handle)
    total_gates = 0
    for name, module in design["modules"].items():
        if name == GATE_CELL:
            continue
        gates, flops = convert(name, module)
        total_gates += gates
        print(f"{name}: {gates} clock gates became enables on {flops} flip-flop cells")
    design["modules"].pop(GATE_CELL, None)
    if total_gates != arguments.expect_gates:
        fail(f"found {total_gates} clock gates, expected {arguments.expect_gates}")
    with open(arguments.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
