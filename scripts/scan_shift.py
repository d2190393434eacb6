#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 10.0
RING_PHASE_NS = 3.7
FLOP_DELAY_NS = 0.02
PATTERN_BITS = 96
OPENROAD_TIMEOUT_S = 600
SIM_TIMEOUT_S = 5400

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCKS = ("core_clk", "ring_clk")


class CheckError(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the kit's Verilog models can't be found")
    return Path(home)


# NETLIST FROM THE DATABASE
# Port buffering can leave a port's old net name on an inner net, which
# write_verilog would write as the port bit itself. Such nets are renamed first.
def write_netlist(odb, path):
    if not odb.is_file():
        raise CheckError(f"missing {odb}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.unlink(missing_ok=True)
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb.resolve()}}}\n"
                      "set block [ord::get_db_block]\n"
                      "foreach net [$block getNets] {\n"
                      "  set port [$block findBTerm [$net getName]]\n"
                      "  if {$port ne \"NULL\" && [$port getNet] ne $net} { $net rename [$net getName]_inner }\n"
                      "}\n"
                      f"write_verilog {{{path.resolve()}}}\n")
    command = [tool("openroad"), "-no_init", "-exit", str(script)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=OPENROAD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"write_verilog of {odb} timed out")
    if result.returncode != 0 or not path.is_file():
        raise CheckError(f"write_verilog of {odb} failed:\n{(result.stdout + result.stderr).strip()[-2000:]}")
    return path


# NETLIST READING
# The netlists that write_verilog gives are flat within each module: port and
# wire declarations, cell instances with named connections, and assigns. Every
# net is kept as one bit, named as written (bus[3] and \bus[3] alike).
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (bit name, direction) in order
        self.nets = set()
        self.cells = {}                 # instance name -> (type, {pin bit: net bit})
        self.assigns = []               # (left bit, right bit)
        self.bus_pins = {}              # cell type -> pins connected as a whole bus
        self.port_widths = {}           # vector port -> its bit indices, most significant first


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens_of(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise CheckError(f"{self.source}: expected {value or kind}, found {item[1]!r} near token {self.position}")
        self.position += 1
        return item

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False

    def range_bits(self):
        if not self.accept("["):
            return None
        high = self.take("number")[1]
        self.take("symbol", ":")
        low = self.take("number")[1]
        self.take("symbol", "]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # One expression as a list of bits, most significant first
    def expression(self, widths):
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression(widths)
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        kind, value = self.take()
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if kind != "name":
            raise CheckError(f"{self.source}: unexpected {value!r} in a connection")
        if self.accept("["):
            index = self.take("number")[1]
            self.take("symbol", "]")
            return [f"{value}[{index}]"]
        if value in widths:
            return [f"{value}[{index}]" for index in widths[value]]
        return [value]

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name")[1])
        self.take("symbol", "(")
        while not self.accept(")"):
            self.take()
        self.take("symbol", ";")
        widths = {}
        directions = {}
        while True:
            kind, word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bits = self.range_bits()
                while True:
                    name = self.take("name")[1]
                    names = [f"{name}[{index}]" for index in bits] if bits else [name]
                    if bits:
                        widths[name] = bits
                    module.nets.update(names)
                    if word != "wire":
                        if bits:
                            module.port_widths[name] = bits
                        for bit in names:
                            directions[bit] = word
                            module.ports.append((bit, word))
                    if self.accept(";"):
                        break
                    self.take("symbol", ",")
            elif word == "assign":
                left = self.expression(widths)
                self.take("symbol", "=")
                right = self.expression(widths)
                self.take("symbol", ";")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                cell_type = word
                name = self.take("name")[1]
                pins = {}
                self.take("symbol", "(")
                while not self.accept(")"):
                    self.take("symbol", ".")
                    pin = self.take("name")[1]
                    self.take("symbol", "(")
                    bits = [] if self.peek() == ("symbol", ")") else self.expression(widths)
                    self.take("symbol", ")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        module.bus_pins.setdefault(cell_type, set()).add(pin)
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    self.accept(",")
                self.take("symbol", ";")
                module.cells[name] = (cell_type, pins)
            else:
                raise CheckError(f"{self.source}: unexpected {word!r} in module {module.name}")
        return module

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing netlist {path}")
        modules.update(Parser(path.read_text(), path).modules())
    return modules


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise CheckError(f"module {requested} is not in the netlists")
        return requested
    used = {cell_type for module in modules.values() for cell_type, _ in module.cells.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top among {sorted(tops)}: give --top")
    return tops[0]


# CONNECTIVITY
class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        port_directions = dict(module.ports)
        for bit, direction in module.ports:
            if direction == "output":
                self.outputs.setdefault(bit, []).append(bit)
            else:
                self.drivers[bit] = ("port", bit)
        for name, (cell_type, pins) in module.cells.items():
            block = blocks.get(cell_type)
            for pin, net in pins.items():
                if block is not None:
                    output = dict(block.ports).get(pin) == "output"
                else:
                    output = pin in KIT_OUTPUTS or (not cell_type.endswith(("_R", "_L", "_SL")) and pin.startswith("rd_out"))
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))
            self.drivers[left] = ("=", right)
        self.port_directions = port_directions


# CHAIN TRACE
# From a net, the next element of a chain is reached through buffers and
# inverters: a scan flop's SI, a block's scan_in pin, or a scan_out port.
# Exactly one must be found. Each scan flop inverts, since SDFH has only QN.
class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.blocks = {name: module for name, module in modules.items() if name != top}
        self.levels = {name: Level(module, self.blocks) for name, module in modules.items()}
        self.top = top
        self.block_chains = {}
        self.roots = {}

    def next_elements(self, level, net, inverted, seen):
        found = []
        if net in seen or net.startswith("1'b"):
            return found
        seen.add(net)
        for bit in level.outputs.get(net, []):
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if match:
                found.append(("port", int(match.group(1)), inverted))
        for name, pin in level.loads.get(net, []):
            if name == "=":
                found += self.next_elements(level, pin, inverted, seen)
                continue
            cell_type, pins = level.module.cells[name]
            if SCAN_FLOP.match(cell_type) and pin == "SI":
                found.append(("flop", name, inverted))
            elif (BUFFER.match(cell_type) or INVERTER.match(cell_type)) and pin == "A" and "Y" in pins:
                found += self.next_elements(level, pins["Y"], inverted ^ bool(INVERTER.match(cell_type)), seen)
            elif cell_type in self.blocks:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", (name, int(match.group(1))), inverted))
        return found

    # Returns (flops, inversions, end, problem) for the chain from scan_in[index]
    def walk(self, module_name, index):
        level = self.levels[module_name]
        net = f"scan_in[{index}]"
        if net not in level.port_directions:
            return [], 0, None, f"no port scan_in[{index}]"
        flops = []
        inversions = 0
        visited = set()
        where = f"at scan_in[{index}]"
        while True:
            found = self.next_elements(level, net, False, set())
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(str(item[1]) for item in found)
                return flops, inversions, None, f"{len(flops)} flops, then {what} {where}"
            kind, item, inverted = found[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, item, None
            if kind == "flop":
                if item in visited:
                    return flops, inversions, None, f"loop at {item}"
                visited.add(item)
                flops.append(item)
                where = f"after {item}"
                inversions += 1
                net = level.module.cells[item][1].get("QN") or level.module.cells[item][1].get("Q")
                if net is None:
                    return flops, inversions, None, f"{item} drives nothing"
                continue
            name, inner = item
            cell_type, pins = level.module.cells[name]
            inner_flops, inner_inversions, inner_end, problem = self.block_chain(cell_type, inner)
            if problem:
                return flops, inversions, None, f"{name} chain {inner}: {problem}"
            if inner_end != inner:
                return flops, inversions, None, f"{name} chain {inner} ends at scan_out[{inner_end}]"
            flops += [f"{name}/{flop}" for flop in inner_flops]
            inversions += inner_inversions
            net = pins.get(f"scan_out[{inner}]")
            where = f"after {name} scan_out[{inner}]"
            if net is None:
                return flops, inversions, None, f"{name} scan_out[{inner}] is unconnected"

    def block_chain(self, module_name, index):
        key = (module_name, index)
        if key not in self.block_chains:
            self.block_chains[key] = self.walk(module_name, index)
        return self.block_chains[key]

    # Clock port that a register's clock pin comes from, through the tree's
    # buffers, inverters and clock gates, and up through a block's clock pin.
    def clock_root(self, module_name, net):
        key = (module_name, net)
        if key in self.roots:
            return self.roots[key]
        level = self.levels[module_name]
        root = None
        driver = level.drivers.get(net)
        if driver is None:
            root = "undriven"
        elif driver[0] == "port":
            root = driver[1]
        elif driver[0] == "=":
            root = self.clock_root(module_name, driver[1])
        else:
            cell_type, pins = level.module.cells[driver[0]]
            if BUFFER.match(cell_type) or INVERTER.match(cell_type):
                root = self.clock_root(module_name, pins.get("A", "undriven"))
            elif CLOCK_GATE.match(cell_type):
                root = self.clock_root(module_name, pins.get("CLK", "undriven"))
            else:
                root = f"{driver[0]} ({cell_type})"
        self.roots[key] = root
        return root

    def flop_clock(self, path):
        parts = path.split("/")
        module_name = self.top
        blocks = []
        for part in parts[:-1]:
            blocks.append((module_name, part))
            module_name = self.levels[module_name].module.cells[part][0]
        cell_type, pins = self.levels[module_name].module.cells[parts[-1]]
        root = self.clock_root(module_name, pins.get("CLK", "undriven"))
        while blocks and root in self.levels[module_name].port_directions:
            outer, instance = blocks.pop()
            net = self.levels[outer].module.cells[instance][1].get(root)
            root = self.clock_root(outer, net) if net else "unconnected"
            module_name = outer
        return root

    def all_flops(self, module_name, prefix=""):
        flops = []
        for name, (cell_type, _) in self.levels[module_name].module.cells.items():
            if SCAN_FLOP.match(cell_type) or PLAIN_FLOP.match(cell_type):
                flops.append(prefix + name)
            elif cell_type in self.blocks:
                flops += self.all_flops(cell_type, f"{prefix}{name}/")
        return flops


def trace_chains(modules, top):
    tracer = Tracer(modules, top)
    level = tracer.levels[top]
    indices = sorted(int(m.group(1)) for bit, _ in level.module.ports
                     for m in [re.fullmatch(r"scan_in\[(\d+)\]", bit)] if m)
    if not indices:
        raise CheckError(f"{top} has no scan_in port")
    chains = []
    for index in indices:
        flops, inversions, end, problem = tracer.walk(top, index)
        clocks = sorted({tracer.flop_clock(flop) for flop in flops})
        if problem is None and end != index:
            problem = f"ends at scan_out[{end}]"
        chains.append({"index": index, "flops": flops, "inverted": inversions % 2, "clocks": clocks,
                       "problem": problem})
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    every_flop = tracer.all_flops(top)
    off_chains = [flop for flop in every_flop if flop not in on_chains]
    ring_flops = [flop for flop in every_flop if tracer.flop_clock(flop) == "ring_clk"]
    return chains, off_chains, len(every_flop), ring_flops


# KIT MODELS
# Build copies of the kit's RVT models. Icarus rejects their ifnone
# edge-sensitive paths, so those lines go. Register outputs get a 20 ps delay,
# because the clock tree has none in simulation and a late leaf would
# otherwise clock in its neighbour's new value.
def kit_models(build):
    folder = flow_home() / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        raise CheckError(f"the kit's standard-cell models are incomplete in {folder}")
    copies = []
    delayed = 0
    for source in sources:
        text = source.read_text()
        text = re.sub(r"^\s*ifnone\s*\(.*$", "", text, flags=re.M)
        if "_SEQ_" in source.name:
            text, delayed = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY_NS}) (\2, ", text, flags=re.M)
        copy = build / "models" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    if delayed < 20:
        raise CheckError(f"the kit's register models no longer match the expected text ({delayed} outputs delayed)")
    return copies


# SRAM models: the project's own where the kit ships a stub, else the kit's,
# without its specify block.
def macro_models(cell_types, build):
    kit = flow_home() / "platforms" / "asap7" / "verilog"
    copies = []
    for cell_type in sorted(cell_types):
        candidates = [ROOT / "rtl" / "models" / f"{cell_type}.sv", kit / f"{cell_type}.v", kit / f"{cell_type}.sv"]
        source = next((path for path in candidates if path.is_file()), None)
        if source is None:
            raise CheckError(f"no model for macro {cell_type}")
        if source.parent == kit:
            copy = build / "models" / source.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.S | re.M))
            source = copy
        copies.append(source)
    return copies


# SIMULATION COPY OF THE NETLISTS
# The kit models cover RVT only, and the three thresholds share their logic,
# so each LVT and SLVT cell is read as its RVT twin. The scan enable buffers
# carry the name of their own output net, which Verilog forbids, so those
# instances are renamed.
def simulation_netlist(path, build):
    text = path.read_text()
    text = re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)
    modules = Parser(text, path).modules()
    for module in modules.values():
        for name in set(module.cells) & module.nets:
            token = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
            text = re.sub(rf"^(\s*\w+\s+){re.escape(token)}(\s*\()", rf"\g<1>{name}_cell\2", text, count=1, flags=re.M)
    copy = build / f"{path.stem}.sim.v"
    copy.write_text(text)
    return copy, modules


# A block master whose bus pins the top connects as buses, while its own
# netlist has one port per bit, gets a wrapper with bus ports.
def bus_wrapper(block, used_pins, build):
    ports = dict(block.ports)
    if all(pin in ports or pin in block.port_widths for pin in used_pins):
        return None
    buses = {}
    for bit, direction in block.ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module {block.name} ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {block.name}_bits bits (")
    connections = []
    for bit, _ in block.ports:
        connections.append(f"    .\\{bit} ({bit})" if "[" in bit else f"    .{bit}({bit})")
    lines += [",\n".join(connections), "  );", "endmodule", ""]
    wrapper = build / f"{block.name}_wrapper.v"
    wrapper.write_text("\n".join(lines))
    return wrapper


def port_token(bit):
    return f"\\{bit} " if "[" in bit else bit


def write_bench(top, chains, build, seed):
    generator = random.Random(seed)
    lines = [f"`timescale 1ns/10ps", "module scan_shift_tb;",
             "  reg core_clk = 1'b0;", "  reg ring_clk = 1'b0;", "  reg scan_en = 1'b1;",
             f"  always #{SHIFT_PERIOD_NS / 2} core_clk = ~core_clk;",
             f"  initial begin #{RING_PHASE_NS}; forever #{SHIFT_PERIOD_NS / 2} ring_clk = ~ring_clk; end", ""]
    ports = dict(top.ports)
    total = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        clock = chain["clocks"][0]
        bits = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(PATTERN_BITS - 4)]
        pattern = "".join(str(bit) for bit in reversed(bits))
        total = max(total, length + PATTERN_BITS + 4)
        lines += [
            f"  // CHAIN {index}",
            f"  reg [{PATTERN_BITS - 1}:0] pattern_{index} = {PATTERN_BITS}'b{pattern};",
            f"  reg chain_in_{index} = 1'b0;",
            f"  wire chain_out_{index};",
            f"  integer cycle_{index} = 0;",
            f"  integer checked_{index} = 0;",
            f"  integer errors_{index} = 0;",
            f"  integer first_error_{index} = -1;",
            f"  always @(negedge {clock}) begin",
            f"    if (cycle_{index} >= {length} && cycle_{index} < {length + PATTERN_BITS}) begin",
            f"      checked_{index} = checked_{index} + 1;",
            f"      if (chain_out_{index} !== (pattern_{index}[cycle_{index} - {length}] ^ 1'b{chain['inverted']})) begin",
            f"        errors_{index} = errors_{index} + 1;",
            f"        if (first_error_{index} < 0) first_error_{index} = cycle_{index};",
            "      end",
            "    end",
            f"    chain_in_{index} <= (cycle_{index} < {PATTERN_BITS}) ? pattern_{index}[cycle_{index}] : 1'b0;",
            f"    cycle_{index} = cycle_{index} + 1;",
            "  end", ""]

    def signal_of(bit, direction):
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", bit)
        if bit in CLOCKS or bit == "scan_en":
            return bit
        if match and any(chain["index"] == int(match.group(2)) for chain in chains):
            return f"chain_{match.group(1)}_{match.group(2)}"
        return "1'b0" if direction == "input" else ""

    # A vector port is connected whole, bit by bit in a concatenation, with
    # a spare wire for each output bit that the bench does not read.
    connections = []
    done = set()
    for bit, direction in top.ports:
        base = bit.split("[")[0]
        if base in top.port_widths:
            if base in done:
                continue
            done.add(base)
            parts = []
            for index in top.port_widths[base]:
                signal = signal_of(f"{base}[{index}]", direction)
                if not signal:
                    signal = f"spare_{base}_{index}"
                    lines.append(f"  wire {signal};")
                parts.append(signal)
            connections.append(f"    .{base}({{{', '.join(parts)}}})")
        else:
            connections.append(f"    .{port_token(bit)}({signal_of(bit, direction)})")
    lines += [f"  {top.name} dut (", ",\n".join(connections), "  );", ""]

    lines.append("  initial begin")
    lines.append(f"    #({SHIFT_PERIOD_NS * (total + 2)});")
    for chain in chains:
        index = chain["index"]
        lines.append(f'    $display("SCAN CHAIN {index} checked %0d errors %0d first_error %0d", '
                     f"checked_{index}, errors_{index}, first_error_{index});")
    lines += ['    $display("SCAN SIMULATION DONE");', "    $finish;", "  end", "endmodule", ""]
    bench = build / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


def simulate(top_name, netlists, chains, build, label, seed=1):
    build.mkdir(parents=True, exist_ok=True)
    sources = []
    modules = {}
    for path in netlists:
        copy, found = simulation_netlist(path, build)
        sources.append(copy)
        modules.update(found)
    top = modules[top_name]

    # Block masters written apart from the top
    for block_name, pins in top.bus_pins.items():
        if block_name not in modules:
            continue
        wrapper = bus_wrapper(modules[block_name], pins, build)
        if wrapper is not None:
            index = next(i for i, path in enumerate(sources) if re.search(
                rf"^module\s+{block_name}\b", path.read_text(), re.M))
            renamed = re.sub(rf"^module\s+{block_name}\b", f"module {block_name}_bits",
                             sources[index].read_text(), count=1, flags=re.M)
            sources[index].write_text(renamed)
            sources.append(wrapper)

    models = kit_models(build)
    defined = set()
    for path in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    cell_types = {cell_type for module in modules.values() for cell_type, _ in module.cells.values()}
    macros = {cell_type for cell_type in cell_types - defined - set(modules) if "_ASAP7_" not in cell_type}
    unknown = sorted(cell_types - defined - set(modules) - macros)
    if unknown:
        raise CheckError("no kit model for " + ", ".join(unknown[:10]))
    models += macro_models(macros, build)

    bench = write_bench(top, chains, build, seed)
    image = build / f"{label}.vvp"
    command = [tool("iverilog"), "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
    command += [str(path) for path in sources + models]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build / f"{label}.compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr).strip()[-3000:])
        raise CheckError(f"iverilog exited with {result.returncode} ({build / (label + '.compile.log')})")

    try:
        result = subprocess.run([tool("vvp"), "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                                timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp timed out after {SIM_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    (build / f"{label}.sim.log").write_text(output)
    if result.returncode != 0 or "SCAN SIMULATION DONE" not in output:
        raise CheckError(f"the simulation ended without its report ({build / (label + '.sim.log')})")
    outcome = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) checked (\d+) errors (\d+) first_error (-?\d+)", output, re.M):
        outcome[int(match.group(1))] = tuple(int(match.group(n)) for n in (2, 3, 4))
    if set(outcome) != {chain["index"] for chain in chains}:
        raise CheckError("the simulation did not report every chain")
    return outcome


# ONE RUN
# Returns the list of misses; an empty list is a pass.
def run(netlists, top_name, build, label, lengths_from=None):
    modules = read_netlists(netlists)
    top_name = find_top(modules, top_name)
    chains, off_chains, flop_count, ring_flops = trace_chains(modules, top_name)

    misses = []
    print(f"SCAN SHIFT {top_name}: {len(chains)} chains, {flop_count} flops ({', '.join(str(p) for p in netlists)})")
    for chain in chains:
        clocks = "/".join(chain["clocks"]) or "none"
        state = chain["problem"] or "scan_in to scan_out"
        print(f"  chain {chain['index']:>2}: {len(chain['flops']):>5} flops on {clocks}, "
              f"{'inverted' if chain['inverted'] else 'true'}, {state}")
        if chain["problem"]:
            misses.append(f"chain {chain['index']} is broken: {chain['problem']}")
        elif len(chain["clocks"]) != 1 or chain["clocks"][0] not in CLOCKS:
            misses.append(f"chain {chain['index']} is clocked by {clocks}")
    ring_chains = [chain["index"] for chain in chains if "ring_clk" in chain["clocks"]]
    if ring_flops and not ring_chains:
        misses.append(f"{len(ring_flops)} ring_clk flops and no ring_clk chain")
    if off_chains:
        misses.append(f"{len(off_chains)} flops on no chain, for example {off_chains[0]}")
    print(f"  flops on no chain: {len(off_chains)}")

    if lengths_from is not None:
        for chain in chains:
            chain.update({key: lengths_from[chain["index"]][key] for key in ("flops", "inverted", "clocks")})
    runnable = [chain for chain in chains if chain["flops"] and len(chain["clocks"]) == 1
                and chain["clocks"][0] in CLOCKS and (lengths_from is not None or not chain["problem"])]
    if not runnable:
        misses.append("no chain can be simulated")
        return misses, chains
    skipped = sorted({chain["index"] for chain in chains if not chain["problem"]}
                     - {chain["index"] for chain in runnable})
    if skipped:
        misses.append(f"chains {skipped} not simulated")

    outcome = simulate(top_name, netlists, runnable, build, label)
    for chain in runnable:
        checked, errors, first = outcome[chain["index"]]
        verdict = "intact" if checked == PATTERN_BITS and errors == 0 else f"{errors} of {checked} bits wrong from cycle {first}"
        print(f"  shift {chain['index']:>2}: {PATTERN_BITS} bits through {len(chain['flops'])} flops, {verdict}")
        if checked != PATTERN_BITS or errors:
            misses.append(f"chain {chain['index']}: {verdict}")
    return misses, chains


# SELF-TEST
# The SI connections of a flop early in one chain and one in the next are
# swapped in a copy of the level's netlist. Both the trace and a simulation
# with the intact netlist's chain lengths must then fail.
def broken_copy(netlist, top_name, chains, build):
    text = netlist.read_text()
    picks = []
    for chain in [chain for chain in chains if chain["flops"] and "/" not in chain["flops"][0]][:2]:
        picks.append(chain["flops"][min(10, len(chain["flops"]) - 1)])
    if len(picks) != 2:
        raise CheckError("the self-test needs two chains with flops of the top's own")
    spans = []
    for name in picks:
        token = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
        match = re.search(rf"^\s*\w+\s+{re.escape(token)}\s*\((.*?)\);", text, re.S | re.M)
        pin = re.search(r"\.SI\((.*?)\)", match.group(1)) if match else None
        if pin is None:
            raise CheckError(f"cannot find the SI connection of {name}")
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    copy = build / f"{netlist.stem}.broken.v"
    copy.write_text(text)
    print(f"self-test: SI of {picks[0]} and {picks[1]} swapped in {copy}")
    return copy


def self_test(netlists, top_name, build):
    modules = read_netlists(netlists)
    top_name = find_top(modules, top_name)
    chains = trace_chains(modules, top_name)[0]
    intact = {chain["index"]: chain for chain in chains}
    top_netlist = next(path for path in netlists if re.search(rf"^module\s+{top_name}\b", path.read_text(), re.M))
    broken = broken_copy(top_netlist, top_name, chains, build)
    others = [path for path in netlists if path != top_netlist]
    misses, _ = run([broken] + others, top_name, build, "self_test", lengths_from=intact)
    traced = any("broken" in miss or "ends at" in miss for miss in misses)
    simulated = any(re.match(r"chain \d+: \d+ of", miss) for miss in misses)
    print(f"self-test: trace {'failed' if traced else 'passed'}, simulation {'failed' if simulated else 'passed'}")
    return traced and simulated


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's netlist in Icarus.")
    parser.add_argument("--odb", help="database after scan stitching, written to Verilog in the build folder")
    parser.add_argument("--netlist", help="Verilog netlist instead of --odb")
    parser.add_argument("--partition-odb", action="append", default=[],
                        help="database of a block that the level instantiates (repeatable)")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="netlist of a block that the level instantiates (repeatable)")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--build", help="build folder (default: build/checks/scan_shift/NAME)")
    parser.add_argument("--self-test", action="store_true",
                        help="break one chain in a copy and expect the check to fail")
    args = parser.parse_args()
    if bool(args.odb) == bool(args.netlist):
        parser.error("give exactly one of --odb and --netlist")

    level = Path(args.odb or args.netlist)
    build = Path(os.path.abspath(args.build or ROOT / "build" / "checks" / "scan_shift" / f"{level.parent.name}_{level.stem}"))
    build.mkdir(parents=True, exist_ok=True)
    label = "SELF-TEST" if args.self_test else "SCAN SHIFT"
    try:
        netlists = [write_netlist(level, build / f"{level.stem}.v") if args.odb else level]
        for odb in args.partition_odb:
            odb = Path(odb)
            netlists.append(write_netlist(odb, build / f"{odb.stem}_partition.v"))
        netlists += [Path(path) for path in args.partition_netlist]

        if args.self_test:
            if self_test(netlists, args.top, build):
                print("SELF-TEST PASS: the broken chain failed the trace and the simulation")
                return 0
            print("SELF-TEST FAIL: the broken chain was not caught by both the trace and the simulation")
            return 1
        misses, _ = run(netlists, args.top, build, "shift")
    except CheckError as error:
        print(f"{label} ERROR: {error}")
        return 2

    if misses:
        for miss in misses:
            print(f"SCAN SHIFT FAIL: {miss}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
