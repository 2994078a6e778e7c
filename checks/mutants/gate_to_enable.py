#!/usr/bin/env python3
import argparse
import json
import sys

ICG = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]

    # every signal bit number in use, to number the new ones after them
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    for cell in cells.values():
        used += [bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    # gate output bit -> (clock bit, enable bit)
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != ICG:
            continue
        connections = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + "$enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]},
        }
        gates[connections["GCLK"][0]] = (connections["CLK"][0], enable)
        del cells[name]

    # a register on a gated clock loads on the gate's clock when the gate is open
    converted = 0
    for name, cell in cells.items():
        if "CLK" not in cell.get("connections", {}):
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        if cell["type"] not in FLOPS:
            sys.exit(f"gate_to_enable: {name} ({cell['type']}) on a gated clock is not handled")
        source_clock, enable = gates[clock]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [source_clock]
        cell["connections"]["EN"] = [enable]
        converted += 1

    # nothing else may use a gated clock
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port != "CLK" and any(bit in gates for bit in bits):
                sys.exit(f"gate_to_enable: gated clock read by {name}.{port}")
    for name, net in module["netnames"].items():
        if name in module["ports"] and any(bit in gates for bit in net["bits"]):
            sys.exit(f"gate_to_enable: gated clock on port {name}")

    # every register is then on one clock
    clocks = {tuple(cell["connections"]["CLK"]) for cell in cells.values() if cell["type"] in ("$dff", "$dffe")}
    if len(clocks) != 1:
        sys.exit(f"gate_to_enable: registers on {len(clocks)} clocks")

    json.dump(design, open(args.output, "w"))
    print(f"gate_to_enable: {len(gates)} clock gates, {converted} registers given enables")


if __name__ == "__main__":
    main()
