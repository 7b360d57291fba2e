#!/usr/bin/env python3
"""Core reset skew on a flat netlist"""

import argparse
import json
import sys
from collections import defaultdict

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
    "$_MUX_", "$_NMUX_",
}
FLOP = "$_DFF_P_"


def fail(message):
    print(f"axi_reset_skew: {message}")
    sys.exit(1)


def bit_names(module):
    """List the public names of each net bit."""
    names = defaultdict(list)
    for name, net in sorted(module["netnames"].items()):
        if net.get("hide_name", 0):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{offset}]")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("skewed")
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True)
    parser.add_argument("--no-skew", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")
    cells = module["cells"]
    ports = module["ports"]
    for port in (args.clock, args.reset):
        if port not in ports or len(ports[port]["bits"]) != 1:
            fail(f"{args.top} has no one-bit port {port}")
    clock = ports[args.clock]["bits"][0]
    reset = ports[args.reset]["bits"][0]

    # Accept single-bit gates and rising-edge flops on the one clock
    for name, cell in cells.items():
        if cell["type"] == FLOP:
            if cell["connections"]["C"] != [clock]:
                fail(f"flop {name} is not on {args.clock}")
        elif cell["type"] not in GATES:
            fail(f"cell {name} of type {cell['type']} is neither a gate nor a {FLOP} flop")

    # Map drivers and readers of every bit
    driver = {}
    readers = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "output":
                    driver[bit] = name
                elif cell["type"] != FLOP:
                    readers[bit].append(name)

    # Find the bits that depend on the reset through gates alone
    depends = {reset}
    queue = [reset]
    while queue:
        bit = queue.pop()
        for name in readers[bit]:
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    continue
                for out in bits:
                    if out not in depends:
                        depends.add(out)
                        queue.append(out)

    names = bit_names(module)
    flops = sorted(name for name, cell in cells.items() if cell["type"] == FLOP)
    skewed = [name for name in flops if cells[name]["connections"]["D"][0] in depends]
    count = len(skewed)
    print(f"axi_reset_skew: {len(flops)} flop bits, {count} of them on {args.reset}")

    outputs = []
    for port, info in sorted(ports.items()):
        if info["direction"] == "output" and any(bit in depends for bit in info["bits"]):
            outputs.append(port)
    for port in outputs:
        print(f"axi_reset_skew: output {port} depends on {args.reset} through gates alone and is not skewed")

    with open(args.report, "w") as handle:
        for index, name in enumerate(skewed):
            handle.write(f"{index} {' = '.join(names[cells[name]['connections']['Q'][0]]) or name}\n")

    if args.no_skew:
        print("axi_reset_skew: skew left out, every flop sees the reset at the same edge")
    elif count:
        next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                           for bit in bits if isinstance(bit, int))
        next_bit = max(next_bit, 1 + max(bit for net in module["netnames"].values()
                                         for bit in net["bits"] if isinstance(bit, int)))

        def new_bits(width):
            nonlocal next_bit
            bits = list(range(next_bit, next_bit + width))
            next_bit += width
            return bits

        def add_cell(name, kind, connections, directions, parameters=None):
            cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
                           "port_directions": directions, "connections": connections}

        def add_net(name, bits):
            module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

        # Make the late choices, the reset of the edge before, and a reset copy per flop bit
        # A copy is the reset or, at a falling edge only, the reset of the edge before: reset | late & previous.
        late = new_bits(count)
        previous = new_bits(1)[0]
        copies = new_bits(count)
        add_net("skew_late", late)
        add_net("skew_previous", [previous])
        add_net("skew_core_rst_n", copies)
        add_cell("$skew$late", "$anyseq", {"Y": late}, {"Y": "output"}, {"WIDTH": format(count, "032b")})
        add_cell("$skew$previous", FLOP, {"C": [clock], "D": [reset], "Q": [previous]},
                 {"C": "input", "D": "input", "Q": "output"})
        for index in range(count):
            held = new_bits(1)[0]
            add_cell(f"$skew$held${index}", "$_AND_", {"A": [late[index]], "B": [previous], "Y": [held]},
                     {"A": "input", "B": "input", "Y": "output"})
            add_cell(f"$skew$copy${index}", "$_OR_", {"A": [reset], "B": [held], "Y": [copies[index]]},
                     {"A": "input", "B": "input", "Y": "output"})

        # Copy each flop bit's gates on the reset and feed them its own reset copy
        copied = 0
        for index, name in enumerate(skewed):
            mapped = {reset: copies[index]}

            def copy(bit):
                nonlocal copied
                if bit in mapped:
                    return mapped[bit]
                if bit not in depends:
                    return bit
                source = cells[driver[bit]]
                connections = {}
                for port, bits in source["connections"].items():
                    if source["port_directions"][port] == "output":
                        connections[port] = new_bits(len(bits))
                        for old, new in zip(bits, connections[port]):
                            mapped[old] = new
                    else:
                        connections[port] = [copy(input_bit) for input_bit in bits]
                add_cell(f"$skew${index}${driver[bit]}", source["type"], connections,
                         dict(source["port_directions"]), dict(source["parameters"]))
                copied += 1
                return mapped[bit]

            cells[name]["connections"]["D"] = [copy(cells[name]["connections"]["D"][0])]
        print(f"axi_reset_skew: {count} reset copies drive {copied} copied gates")

    with open(args.skewed, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
