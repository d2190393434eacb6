#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

# Planned cells of each level's own logic, from the specification
PLANNED_CELLS = {
    "simd_slice": 23000,
    "context_engine": 37000,
}
MARGIN = 1.5

# CELL CLASSES
# Buffers and ties are left out of the logic count, as in the sign-off figure
# logic_cells. Physical cells appear only in netlists written after placement.
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d+xp67)$")
TIE = re.compile(r"^TIE(HI|LO)x1$")
FLOP = re.compile(r"^(DFF\w+|SDF[HL]x\d+)$")
LATCH = re.compile(r"^D[HL]Lx\d+$")
CLOCK_GATE = re.compile(r"^ICGx\w+$")
PHYSICAL = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAP\w*)$")
GENERIC_FLOP = re.compile(r"^\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DFFSR|DFFSRE)\w*_$")
GENERIC_LATCH = re.compile(r"^\$_(DLATCH|DLATCHSR)\w*_$")


class CheckError(Exception):
    pass


def classify(cell_type):
    match = KIT_CELL.match(cell_type)
    if match:
        base = match.group("base")
        if BUFFER.match(base):
            return "buffer"
        if TIE.match(base):
            return "tie"
        if PHYSICAL.match(base):
            return "physical"
        if FLOP.match(base):
            return "flop"
        if LATCH.match(base):
            return "latch"
        if CLOCK_GATE.match(base):
            return "clock_gate"
        return "logic"
    if cell_type.startswith("$"):
        if GENERIC_FLOP.match(cell_type):
            return "flop"
        if GENERIC_LATCH.match(cell_type):
            return "latch"
        return "generic"
    return "macro"


# NETLIST READING
# A Verilog netlist goes through Yosys into its JSON form. Cells whose type is
# not defined in the netlist stay as they are, so kit cells need no library.
def load_netlist(path):
    if path.suffix == ".json":
        return json.loads(path.read_text())
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys not found on PATH")
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "netlist.json"
        script = f"read_verilog -sv {path}; write_json {output}"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not output.is_file():
            raise CheckError(f"yosys could not read {path}:\n{(result.stdout + result.stderr).strip()[-2000:]}")
        return json.loads(output.read_text())


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise CheckError(f"module {requested} is not in the netlist")
        return requested
    instantiated = {cell["type"] for module in modules.values() for cell in module.get("cells", {}).values()}
    tops = [name for name in modules if name not in instantiated
            and not modules[name].get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top module among {sorted(tops)}: give --top")
    return tops[0]


def is_black_box(module):
    attributes = module.get("attributes", {})
    return bool(attributes.get("blackbox")) or bool(attributes.get("whitebox"))


# Leaf cells of the top, counted through every level of hierarchy that the
# netlist defines. Black boxes and macros count as instances, not cells.
def count_cells(modules, top):
    counts = Counter()
    stack = [(top, 1)]
    while stack:
        name, multiplier = stack.pop()
        for cell in modules[name].get("cells", {}).values():
            cell_type = cell["type"]
            if cell_type in modules and not is_black_box(modules[cell_type]):
                stack.append((cell_type, multiplier))
            else:
                counts[cell_type] += multiplier
    return counts


def tally(counts):
    classes = Counter()
    macros = Counter()
    for cell_type, number in counts.items():
        kind = classify(cell_type)
        classes[kind] += number
        if kind == "macro":
            macros[cell_type] += number
    logic_cells = sum(classes[kind] for kind in ("logic", "flop", "latch", "clock_gate", "generic"))
    total_cells = logic_cells + classes["buffer"] + classes["tie"]
    return classes, macros, logic_cells, total_cells


# UNITS
# A netlist that keeps its units as modules gives a row for each instance,
# counted through every level below it.
def print_unit_row(label, counts):
    classes, _, logic_cells, total_cells = tally(counts)
    print(f"  {label:<40} {logic_cells:>8} {total_cells:>8} {classes['flop']:>8} {classes['clock_gate']:>6}")


def print_units(modules, name, path, depth):
    print_unit_row("  " * depth + path, count_cells(modules, name))
    own = Counter()
    children = []
    for instance, cell in sorted(modules[name].get("cells", {}).items()):
        cell_type = cell["type"]
        if cell_type in modules and not is_black_box(modules[cell_type]):
            children.append((instance, cell_type))
        else:
            own[cell_type] += 1
    if children and own:
        print_unit_row("  " * (depth + 1) + "(own cells)", own)
    for instance, cell_type in children:
        print_units(modules, cell_type, instance, depth + 1)


def report(netlist, top, plan, units=False):
    modules = load_netlist(netlist)["modules"]
    top = find_top(modules, top)
    if plan is None:
        if top not in PLANNED_CELLS:
            raise CheckError(f"no planned size for {top}: give --plan")
        plan = PLANNED_CELLS[top]
    classes, macros, logic_cells, total_cells = tally(count_cells(modules, top))
    limit = int(MARGIN * plan)

    rows = [
        ("planned cells", plan),
        ("limit (1.5 x plan)", limit),
        ("logic cells", logic_cells),
        ("total cells", total_cells),
        ("buffers", classes["buffer"]),
        ("tie cells", classes["tie"]),
        ("flops", classes["flop"]),
        ("latches", classes["latch"]),
        ("clock gates", classes["clock_gate"]),
        ("unmapped generic cells", classes["generic"]),
        ("physical cells (not counted)", classes["physical"]),
    ]
    print(f"SIZE {top} ({netlist})")
    for label, value in rows:
        print(f"  {label:<30} {value:>8}")
    for cell_type, number in sorted(macros.items()):
        print(f"  {'instances of ' + cell_type:<30} {number:>8}")
    if units:
        print(f"  {'instance':<40} {'logic':>8} {'total':>8} {'flops':>8} {'gates':>6}")
        print_units(modules, top, top, 0)

    misses = []
    if logic_cells > limit:
        misses.append(f"logic cells {logic_cells} > {limit}")
    if total_cells > limit:
        misses.append(f"total cells {total_cells} > {limit}")
    return {"logic": logic_cells, "total": total_cells, "flops": classes["flop"],
            "clock_gates": classes["clock_gate"], "misses": misses}


# SELF-TEST
# A tiny netlist of 20 gates, one flop, one clock gate, two buffers and a tie
# must fail against a plan of 10 cells and pass against a plan of 20.
def self_test():
    lines = ["module tiny (input clk, input a, input b, output y);",
             "  wire [21:0] n;",
             "  wire gated, q, one;",
             "  assign n[0] = a;",
             "  assign n[1] = b;"]
    for index in range(20):
        lines.append(f"  NAND2xp5_ASAP7_75t_L g{index} (.A(n[{index}]), .B(n[{index + 1}]), .Y(n[{index + 2}]));")
    lines += ["  ICGx2_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(gated));",
              "  DFFHQNx1_ASAP7_75t_L flop (.CLK(gated), .D(n[21]), .QN(q));",
              "  BUFx2_ASAP7_75t_L buffer0 (.A(q), .Y(y0));",
              "  BUFx2_ASAP7_75t_L buffer1 (.A(y0), .Y(y));",
              "  TIEHIx1_ASAP7_75t_L tie (.H(one));",
              "endmodule"]
    with tempfile.TemporaryDirectory() as folder:
        netlist = Path(folder) / "tiny.v"
        netlist.write_text("\n".join(lines) + "\n")
        bad = report(netlist, None, 10)
        good = report(netlist, None, 20)

    expected = {"logic": 22, "total": 25, "flops": 1, "clock_gates": 1}
    figures = {key: bad[key] for key in expected}
    if figures != expected:
        print(f"SELF-TEST FAIL: counted {figures}, expected {expected}")
        return 1
    if not bad["misses"]:
        print("SELF-TEST FAIL: the oversized netlist passed")
        return 1
    if good["misses"]:
        print("SELF-TEST FAIL: the netlist failed against a plan it meets")
        return 1
    print("SELF-TEST PASS: the oversized netlist failed, with " + "; ".join(bad["misses"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cell count of a synthesized netlist against the planned size.")
    parser.add_argument("netlist", nargs="?", help="Yosys JSON (.json) or Verilog netlist")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--plan", type=int, help="planned cells (default: the specification's figure for the top)")
    parser.add_argument("--units", action="store_true", help="also count each instance below the top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test()
        if not args.netlist:
            parser.error("a netlist is needed")
        netlist = Path(args.netlist)
        if not netlist.is_file():
            raise CheckError(f"missing {netlist}")
        result = report(netlist, args.top, args.plan, args.units)
    except CheckError as error:
        print(f"SIZE ERROR: {error}")
        return 2

    if result["misses"]:
        print("SIZE FAIL: " + "; ".join(result["misses"]))
        return 1
    print("SIZE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
