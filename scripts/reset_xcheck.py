#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
CLOCK_GATE_MODEL = ROOT / "scripts" / "models" / "icg_asap7.v"
CLOCK_GATE_CELL = "ICGx2_ASAP7_75t_L"
BAD_PATCH = ROOT / "tests" / "cases" / "reset_xcheck_bad.patch"
SIM_TIMEOUT_S = 900


class CheckError(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


# KIT SRAM MODEL
# Icarus rejects the edge-sensitive path delay in the specify block, so the
# block is dropped from a build copy. The write is made a plain store, as the
# sign-off simulation does, because the kit model ORs new data into the row.
def kit_sram_model(build):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's fakeram_256x128 model can't be found")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "fakeram_256x128.v"
    if not source.is_file():
        raise CheckError(f"missing {source}")
    text = source.read_text()

    text, specify_blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text, or_writes = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                              "mem[addr_in] <= wd_in;", text)
    if specify_blocks != 1 or or_writes != 1:
        raise CheckError(f"{source} no longer matches the expected text (specify {specify_blocks}, write {or_writes})")

    copy = build / "fakeram_256x128.v"
    copy.write_text(text)
    return copy


def rtl_sources(source_root):
    design = json.loads((source_root / "design.json").read_text())
    files = [source_root / name for name in design["files"]]
    files += sorted((source_root / "rtl" / "models").glob("*.sv"))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing source files: " + " ".join(missing))
    return files


def cell_model_files(paths):
    files = []
    for name in paths:
        path = Path(name)
        if path.is_dir():
            files += sorted(p for p in path.iterdir() if p.suffix in (".v", ".sv"))
        elif path.is_file():
            files.append(path)
        else:
            raise CheckError(f"missing cell model path {path}")
    return files


def defines_module(files, module):
    pattern = re.compile(rf"^\s*module\s+{re.escape(module)}\b", re.M)
    return any(pattern.search(path.read_text(errors="replace")) for path in files)


# SIMULATION
# Returns "pass" or "unknown". A tool that is missing, fails or times out
# raises CheckError, so it can never read as a pass.
def simulate(sources, build, label):
    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{label}.vvp"
    compile_log = build / f"{label}.compile.log"
    sim_log = build / f"{label}.sim.log"

    command = [tool("iverilog"), "-g2012", "-s", BENCH_TOP, "-o", str(image)]
    command += [str(path) for path in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr).strip()[-3000:])
        raise CheckError(f"iverilog exited with {result.returncode} ({compile_log})")

    command = [tool("vvp"), "-n", str(image)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp timed out after {SIM_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    sim_log.write_text(output)

    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode} ({sim_log})")

    unknowns = [line for line in output.splitlines() if line.startswith("XCHECK UNKNOWN")]
    passed = any(line.strip() == "XCHECK PASS" for line in output.splitlines())
    failed = any(line.startswith("XCHECK FAIL") for line in output.splitlines())
    if unknowns or failed:
        return "unknown"
    if not passed:
        raise CheckError(f"the testbench ended without a verdict ({sim_log})")
    return "pass"


def rtl_run(source_root, build, label):
    sources = rtl_sources(source_root)
    sources += [kit_sram_model(build), CLOCK_GATE_MODEL, BENCH]
    return simulate(sources, build, label)


# BUS WRAPPER
# A netlist written after splitnets -ports has one port per bit (\name[3]),
# which the testbench's vector connections can't reach. Such a top is renamed
# in a build copy and wrapped in a module of the original name with buses.
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
SPLIT_PORT = re.compile(r"^\\(\w+)\[(\d+)\]$")


def bus_wrapper(path, build, top="context_engine"):
    text = path.read_text()
    module = re.search(rf"^module\s+{top}\s*\(.*?^endmodule", text, re.S | re.M)
    if module is None:
        return path
    declarations = PORT_DECLARATION.findall(module.group(0))
    if not any(SPLIT_PORT.match(name) for _, _, _, name in declarations):
        return path

    buses = {}
    bits = []
    for direction, msb, lsb, name in declarations:
        split = SPLIT_PORT.match(name)
        if split:
            base, index = split.group(1), int(split.group(2))
            low, high = buses.get(base, (direction, index, index))[1:]
            buses[base] = (direction, min(low, index), max(high, index))
            bits.append((name, f"{base}[{index}]"))
        else:
            buses[name] = (direction, int(lsb) if msb else None, int(msb) if msb else None)
            bits.append((name, name))

    lines = [f"module {top} ({', '.join(buses)});"]
    for base, (direction, low, high) in buses.items():
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{base};")
    connections = [f"    .{name} ({signal})" for name, signal in bits]
    lines.append(f"  {top}_netlist netlist (")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]

    copy = build / f"{path.stem}.wrapped.v"
    renamed = re.sub(rf"^module\s+{top}\b", f"module {top}_netlist", text, count=1, flags=re.M)
    copy.write_text(renamed + "\n" + "\n".join(lines))
    return copy


def netlist_run(netlists, cell_paths, build):
    netlist_files = [Path(name) for name in netlists]
    for path in netlist_files:
        if not path.is_file():
            raise CheckError(f"missing netlist {path}")
    netlist_files = [bus_wrapper(path, build) for path in netlist_files]
    cells = cell_model_files(cell_paths)

    sources = netlist_files + cells
    sources += sorted((ROOT / "rtl" / "models").glob("*.sv"))
    sources.append(kit_sram_model(build))
    if not defines_module(cells, CLOCK_GATE_CELL):
        sources.append(CLOCK_GATE_MODEL)
    sources.append(BENCH)
    return simulate(sources, build, "netlist")


# SELF-TEST
# The deliberate bug goes into a copy of the RTL under build, never into rtl/.
def self_test(source_root, build):
    copy = build / "self_test"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(source_root / "rtl", copy / "rtl")
    shutil.copy(source_root / "design.json", copy / "design.json")

    command = [tool("patch"), "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(BAD_PATCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise CheckError(f"{BAD_PATCH.name} does not apply")

    return rtl_run(copy, build, "self_test")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of context_engine in Icarus.")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist file instead of the RTL (repeat for each file)")
    parser.add_argument("--cell-models", action="append", default=[],
                        help="cell model file or folder for a netlist run (repeatable)")
    parser.add_argument("--source-root", default=str(ROOT),
                        help="folder with design.json and rtl/ (default: this checkout)")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "reset_xcheck"))
    parser.add_argument("--self-test", action="store_true",
                        help="apply the deliberate bug to a copy and expect the check to fail")
    args = parser.parse_args()
    build = Path(os.path.abspath(args.build))
    build.mkdir(parents=True, exist_ok=True)

    source_root = Path(args.source_root).resolve()
    try:
        if args.self_test:
            outcome = self_test(source_root, build)
            if outcome == "unknown":
                print("SELF-TEST PASS: the check caught the deliberate bug")
                return 0
            print("SELF-TEST FAIL: the check passed a design with a flop left unreset")
            return 1

        if args.netlist:
            outcome = netlist_run(args.netlist, args.cell_models, build)
        else:
            outcome = rtl_run(source_root, build, "rtl")
    except CheckError as error:
        label = "SELF-TEST" if args.self_test else "RESET XCHECK"
        print(f"{label} ERROR: {error}")
        return 2

    if outcome == "pass":
        print("RESET XCHECK PASS")
        return 0
    print("RESET XCHECK FAIL: control outputs unknown after reset")
    return 1


if __name__ == "__main__":
    sys.exit(main())
