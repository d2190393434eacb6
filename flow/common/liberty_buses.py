#!/usr/bin/env python3
"""Group the bit pins of a written timing view into Liberty buses.

OpenROAD writes a bus bit as a pin of its own (pin("rf_rd_data[0]")) when
the partition's netlist has split its bus ports. A netlist that connects the
partition by bus then finds no bus on the cell, and OpenSTA fails while
linking it. This rewrites the view in place with a type group per bus width
and a bus group around the bits of each port. Bus groups that the writer
made itself are kept as they are.
"""

import re
import sys
from collections import OrderedDict

BUS = re.compile(r'^\s*bus\s*\(')
PIN = re.compile(r'^(\s*)pin\("([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]"\)\s*\{')
DIRECTION = re.compile(r"direction\s*:\s*(\w+)\s*;")


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"unbalanced braces from line {start + 1}")


def main(path):
    with open(path) as handle:
        lines = handle.read().split("\n")

    # BIT PINS
    cell_line = next((i for i, line in enumerate(lines) if line.lstrip().startswith("cell (")), None)
    if cell_line is None:
        sys.exit(f"{path}: no cell group")
    cell_end = block_end(lines, cell_line)
    buses = OrderedDict()
    index = cell_line + 1
    kept = []
    written = 0
    while index < cell_end:
        if BUS.match(lines[index]):
            end = block_end(lines, index)
            kept.extend(lines[index:end + 1])
            written += 1
            index = end + 1
            continue
        match = PIN.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        end = block_end(lines, index)
        name, bit = match.group(2), int(match.group(3))
        body = lines[index:end + 1]
        direction = DIRECTION.search("\n".join(body))
        if direction is None:
            sys.exit(f"{path}: pin {name}[{bit}] has no direction")
        bus = buses.setdefault(name, {"direction": direction.group(1), "bits": {}})
        if bus["direction"] != direction.group(1):
            sys.exit(f"{path}: bus {name} mixes directions")
        bus["bits"][bit] = body
        if len(bus["bits"]) == 1:
            kept.append(None)
        index = end + 1
    if not buses and not written:
        sys.exit(f"{path}: no bus bits found")
    if not buses:
        print(f"{path}: {written} buses grouped by the writer, no loose bits")
        return

    # BUS GROUPS
    types = OrderedDict()
    cell_body = []
    placed = 0
    order = list(buses.items())
    for line in kept:
        if line is not None:
            cell_body.append(line)
            continue
        name, bus = order[placed]
        placed += 1
        bits = sorted(bus["bits"])
        if bits != list(range(len(bits))):
            sys.exit(f"{path}: bus {name} has bits {bits[0]} to {bits[-1]} with gaps")
        width = len(bits)
        type_name = f"bus_{width - 1}_0"
        types[type_name] = width
        cell_body.append(f"    bus({name}) {{")
        cell_body.append(f"      bus_type : {type_name};")
        cell_body.append(f"      direction : {bus['direction']};")
        for bit in reversed(bits):
            cell_body.extend("  " + line for line in bus["bits"][bit])
        cell_body.append("    }")

    type_lines = []
    for type_name, width in types.items():
        type_lines += [
            f"  type ({type_name}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    out = lines[:cell_line] + type_lines + [lines[cell_line]] + cell_body + lines[cell_end:]
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    print(f"{path}: {len(buses)} buses grouped, {sum(len(b['bits']) for b in buses.values())} bits")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: liberty_buses.py VIEW.lib")
    main(sys.argv[1])
