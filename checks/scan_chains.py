#!/usr/bin/env python3
"""Traces the scan chains of a level's netlist and writes the shift testbench's chain table and DUT instance."""

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]")

SCAN_FLOP = "sg13g2_sdfrbp_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"

# Cells that pass the scan data on unchanged or inverted, with their input and output pins
PASSING = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_1$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]


def passing_cell(cell):
    for pattern, input_pin, output_pin, inverts in PASSING:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}


def read_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_net(tokens, position):
    """One net expression: a name, a bit of a bus, a constant or a concatenation, as a list of bit names."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_net(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return [name], position


def parse_modules(path):
    tokens = read_tokens(path)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = 1
            if statement and statement[0] == "[":
                width = int(statement[1]) - int(statement[3]) + 1
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                module.widths[name] = width
                if token == "input":
                    module.inputs.append(name)
                elif token == "output":
                    module.outputs.append(name)
            position = end + 1
        elif module is not None and token not in (";", "assign"):
            cell = token
            name = tokens[position + 1]
            position += 2
            require(tokens[position] == "(", f"{path}: unexpected text after {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                require(tokens[position] == ".", f"{path}: {name} connects pins by position")
                pin = tokens[position + 1]
                position += 3
                bits, position = parse_net(tokens, position)
                pins[pin] = bits
                position += 1
                if tokens[position] == ",":
                    position += 1
            module.instances[name] = (cell, pins)
            position = tokens.index(";", position) + 1
        else:
            require(token != "assign", f"{path}: assign statements are not traced")
            position += 1
    return modules


def port_bits(module, name):
    width = module.widths[name]
    if width == 1 and name not in ("scan_in", "scan_out"):
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def require(condition, message):
    if not condition:
        print(f"scan chains: FAIL {message}")
        sys.exit(1)


def trace(module, blocks):
    """Chain records of every scan_in bit, following the data from flop to flop."""
    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            for net in bits:
                loads.setdefault(net, []).append((name, cell, pin))

    scan_out = {net: index for index, net in enumerate(port_bits(module, "scan_out"))}
    chains = []
    for chain, start in enumerate(port_bits(module, "scan_in")):
        net = start
        length = 0
        latches = 0
        flops = []
        while True:
            # Next scan element behind this net, through buffers and inverters
            found = []
            inverted_at = {net: False}
            pending = [net]
            while pending:
                current = pending.pop()
                if current in scan_out:
                    found.append(("port", current, inverted_at[current]))
                for name, cell, pin in loads.get(current, []):
                    passing = passing_cell(cell)
                    if passing and pin == passing[0]:
                        output = module.instances[name][1][passing[1]][0]
                        if output not in inverted_at:
                            inverted_at[output] = inverted_at[current] ^ passing[2]
                            pending.append(output)
                    elif (cell == SCAN_FLOP and pin == "SCD") or (cell == LOCKUP_LATCH and pin == "D"):
                        found.append((name, current, inverted_at[current]))
                    elif cell in blocks and pin == "scan_in":
                        found.append((name, current, inverted_at[current]))
            require(len(found) == 1, f"chain {chain}: {len(found)} scan elements follow net {net} after {length} flops")
            name, found_net, inverted = found[0]
            require(not inverted, f"chain {chain}: inverted between net {net} and {name}")
            if name == "port":
                require(scan_out[found_net] == chain, f"chain {chain} ends at scan_out[{scan_out[found_net]}]")
                break
            cell, pins = module.instances[name]
            if cell == SCAN_FLOP:
                length += 1
                flops.append(name)
                net = pins["Q"][0]
            elif cell == LOCKUP_LATCH:
                latches += 1
                net = pins["Q"][0]
            else:
                # A partition: its chain of the same bit continues out of its scan_out
                bits = pins["scan_in"]
                bit = len(bits) - 1 - bits.index(found_net)
                block = blocks[cell][bit]
                length += block["length"]
                latches += block["latches"]
                flops.append(f"{name}/chain {bit}")
                net = pins["scan_out"][len(bits) - 1 - bit]
            require(length <= 100000, f"chain {chain} loops")
        chains.append({"chain": chain, "length": length, "latches": latches, "first": flops[0] if flops else "",
                       "last": flops[-1] if flops else "", "elements": flops})
    return chains


def write_harness(module, chains, folder):
    lengths = [chain["length"] for chain in chains]
    with open(f"{folder}/scan_chains.svh", "w") as table:
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        table.write(f"localparam int LONGEST = {max(lengths)};\n")
        table.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")

    driven = {"core_clk": "core_clk", "ring_clk": "ring_clk", "core_rst_n": "core_rst_n",
              "ring_rst_n": "ring_rst_n", "test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in"}
    with open(f"{folder}/scan_dut.svh", "w") as instance:
        instance.write(f"{module.name} dut (\n")
        connections = []
        for port in module.inputs:
            connections.append(f"  .{port}({driven.get(port, chr(39) + '0')})")
        for port in module.outputs:
            connections.append(f"  .{port}({'scan_out' if port == 'scan_out' else ''})")
        instance.write(",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=chains.json of a partition")
    parser.add_argument("--chains", type=int, required=True, help="chains of the level's own flops")
    parser.add_argument("--stitch-log", help="the stitch stage's log, whose summary must agree")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    require(os.path.isfile(arguments.netlist), f"no netlist {arguments.netlist}")
    modules = parse_modules(arguments.netlist)
    require(arguments.top in modules, f"{arguments.netlist} has no module {arguments.top}")
    module = modules[arguments.top]
    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name] = json.load(open(path))["chains"]

    chains = trace(module, blocks)
    own = [chain for chain in chains if not any("/chain" in element for element in chain["elements"])]
    own_flops = sum(chain["length"] for chain in own)
    scan_flops = sum(1 for cell, _ in module.instances.values() if cell == SCAN_FLOP)
    own_latches = sum(chain["latches"] for chain in own)
    lengths = [chain["length"] for chain in own]
    print(f"scan chains: {arguments.top} has {len(chains)} chains, {len(own)} of its own flops")
    for chain in chains:
        print(f"scan chains: chain {chain['chain']:2d} {chain['length']:5d} flops {chain['latches']} lockup latches")

    # Every scan flop on exactly one own chain, the own chains balanced
    require(len(own) == arguments.chains, f"{len(own)} chains of the level's own flops, not {arguments.chains}")
    on_chains = [element for chain in own for element in chain["elements"]]
    require(len(set(on_chains)) == len(on_chains), "a flop lies on two chains")
    require(own_flops == scan_flops, f"{own_flops} of {scan_flops} scan flops lie on the chains")
    require(max(lengths) - min(lengths) <= 1, f"own chains of {min(lengths)} to {max(lengths)} flops")
    if arguments.stitch_log:
        summary = f"{scan_flops} flops in {arguments.chains} chains of {min(lengths)} to {max(lengths)}, {own_latches} lockup latches"
        stitched = [line for line in open(arguments.stitch_log) if "scan stitch:" in line]
        require(stitched and summary in stitched[-1], f"stitch log says '{stitched[-1].strip() if stitched else ''}', netlist has {summary}")

    with open(f"{arguments.out}/chains.json", "w") as record:
        json.dump({"top": arguments.top, "chains": chains}, record, indent=1)
    write_harness(module, chains, arguments.out)
    print(f"scan chains: PASS {scan_flops} flops in {len(own)} own chains of {min(lengths)} to {max(lengths)}, "
          f"{own_latches} lockup latches")


if __name__ == "__main__":
    main()
