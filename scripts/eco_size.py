#!/usr/bin/env python3
import argparse
import copy
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class CheckError(Exception):
    pass


# DEF READING
# Components with their master and placement, the text of the pins and
# special nets, and each net's connections, use and routing.
class Layout:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.components = {}
        self.pins = ""
        self.special_nets = ""
        self.nets = {}
        self.read(path)
        self.index()

    def read(self, path):
        if not path.is_file():
            raise CheckError(f"missing {path}")
        section = None
        statement = []
        sections = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
        special_lines = []
        pin_lines = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in sections:
                        section = words[0]
                    elif words[0] in ("DIEAREA", "ROW"):
                        self.header.append(" ".join(words))
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "PINS":
                    pin_lines.append(" ".join(words))
                    continue
                if section == "SPECIALNETS":
                    special_lines.append(" ".join(words))
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.net(statement)
                statement = []
        if not self.components or not self.nets:
            raise CheckError(f"{path}: no COMPONENTS or NETS section read")
        self.pins = "\n".join(pin_lines)
        self.special_nets = "\n".join(special_lines)

    def component(self, words):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{self.path}: unparsed component {' '.join(words[:6])}")
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if status in words:
                at = words.index(status)
                place = " ".join(words[at:at + 6]) if status != "UNPLACED" else status
        self.components[name] = (master, place)

    def net(self, words):
        if words[0] != "-":
            raise CheckError(f"{self.path}: unparsed net {' '.join(words[:6])}")
        name = words[1]
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        rest = words[at:]
        use = rest[rest.index("USE") + 1] if "USE" in rest else "SIGNAL"
        wired = [index for index, word in enumerate(rest) if word in ("ROUTED", "FIXED", "COVER")]
        routing = " ".join(rest[wired[0]:]) if wired else ""
        self.nets[name] = {"pins": sorted(pins), "use": use, "routing": routing}

    def index(self):
        self.net_of = {}
        self.pins_on = {}
        for name, net in self.nets.items():
            self.pins_on[name] = net["pins"]
            for pin in net["pins"]:
                self.net_of[pin] = name

    def master(self, instance):
        return self.components.get(instance, ("", None))[0]

    def placed_cells(self):
        return [name for name, (master, _) in self.components.items()
                if STANDARD_CELL.search(master) and not FILL.match(master)]


# SCAN CHAINS
# From each scan_in port, through buffers and inverters, to the next scan
# flop's SI, and on from its QN, until a scan_out port.
def scan_successors(layout, net, seen):
    found = []
    for instance, pin in layout.pins_on.get(net, []):
        if instance == "PIN":
            if pin.startswith("scan_out"):
                found.append(("PIN", pin))
            continue
        master = layout.master(instance)
        if pin == "SI" and SCAN_FLOP.match(master):
            found.append((instance, pin))
        elif BUFFER.match(master) and pin == "A" and instance not in seen:
            seen.add(instance)
            output = layout.net_of.get((instance, "Y"))
            if output:
                found.extend(scan_successors(layout, output, seen))
    return found


def scan_chains(layout):
    chains = {}
    ports = sorted(pin for instance, pin in layout.net_of if instance == "PIN" and pin.startswith("scan_in"))
    if not ports:
        raise CheckError(f"{layout.path}: no scan_in port")
    for port in ports:
        chain = []
        net = layout.net_of[("PIN", port)]
        while True:
            following = scan_successors(layout, net, set())
            if len(following) != 1:
                raise CheckError(f"{layout.path}: chain from {port} forks or stops after "
                                 f"{chain[-1] if chain else port} ({len(following)} successors)")
            instance, pin = following[0]
            if instance == "PIN":
                chains[port] = (chain, pin)
                break
            if instance in chain or len(chain) > len(layout.components):
                raise CheckError(f"{layout.path}: chain from {port} loops at {instance}")
            chain.append(instance)
            net = layout.net_of.get((instance, "QN"))
            if net is None:
                raise CheckError(f"{layout.path}: {instance} has no QN net")
    return chains


# CLOCK TREE
# Every clock net's connections, with the flops' clock pins apart, so that
# a new flop may join a leaf while the tree's own cells stay as they were.
def clock_tree(layout):
    tree = {}
    for name, net in layout.nets.items():
        if net["use"] != "CLOCK":
            continue
        cells = []
        sinks = []
        for instance, pin in net["pins"]:
            if pin == "CLK" and FLOP.match(layout.master(instance)):
                sinks.append(instance)
            else:
                cells.append((instance, pin))
        tree[name] = (cells, sinks)
    return tree


def compare(base, eco, limits):
    failures = []
    figures = {}

    # CELLS
    base_cells = set(base.placed_cells())
    eco_cells = set(eco.placed_cells())
    added = sorted(eco_cells - base_cells)
    removed = sorted(base_cells - eco_cells)
    common = base_cells & eco_cells
    resized = sorted(name for name in common if base.components[name][0] != eco.components[name][0])
    moved = sorted(name for name in common if base.components[name][1] != eco.components[name][1])
    figures.update(placed_cells=len(base_cells), cells_added=len(added), cells_removed=len(removed),
                   cells_resized=len(resized), cells_moved=len(moved))
    figures["cells_moved_pct"] = round(100.0 * len(moved) / len(base_cells), 3)
    if len(added) > limits.max_added:
        failures.append(f"{len(added)} cells added, at most {limits.max_added}")
    if figures["cells_moved_pct"] > limits.max_moved_pct:
        failures.append(f"{len(moved)} cells moved ({figures['cells_moved_pct']}%), at most {limits.max_moved_pct}%")
    if removed:
        failures.append(f"{len(removed)} cells removed, first {removed[0]}")
    if resized:
        failures.append(f"{len(resized)} cells resized, first {resized[0]}")
    base_fill = {name for name, (master, _) in base.components.items() if FILL.match(master)}
    eco_fill = {name for name, (master, _) in eco.components.items() if FILL.match(master)}
    figures.update(fill_removed=len(base_fill - eco_fill), fill_added=len(eco_fill - base_fill))

    # MACROS, PINS, GRID AND OUTLINE
    macros = [name for name, (master, _) in base.components.items() if not STANDARD_CELL.search(master)]
    figures["macros"] = len(macros)
    for name in macros:
        if eco.components.get(name) != base.components[name]:
            failures.append(f"macro {name} changed: {base.components[name]} to {eco.components.get(name)}")
    if base.pins != eco.pins:
        failures.append("the PINS section changed")
    if base.special_nets != eco.special_nets:
        failures.append("the power grid (SPECIALNETS) changed")
    if base.header != eco.header:
        failures.append("the die area or rows changed")

    # CLOCK TREE
    base_tree = clock_tree(base)
    eco_tree = clock_tree(eco)
    joined = {}
    for name, (cells, sinks) in base_tree.items():
        if name not in eco_tree:
            failures.append(f"clock net {name} is gone")
            continue
        eco_cells_on, eco_sinks = eco_tree[name]
        if eco_cells_on != cells:
            failures.append(f"clock tree cells on {name} changed")
        if set(sinks) - set(eco_sinks):
            failures.append(f"flops left clock net {name}: {sorted(set(sinks) - set(eco_sinks))[:3]}")
        new_sinks = sorted(set(eco_sinks) - set(sinks))
        if new_sinks:
            joined[name] = new_sinks
            if any(sink not in added for sink in new_sinks):
                failures.append(f"existing flops joined clock net {name}")
    for name in set(eco_tree) - set(base_tree):
        failures.append(f"new clock net {name}")
    for name in set(base_tree) & set(eco_tree):
        for instance, _ in base_tree[name][0]:
            if base.components.get(instance) != eco.components.get(instance):
                failures.append(f"clock tree cell {instance} changed")
    new_flops = sorted(name for name in added if FLOP.match(eco.components[name][0]))
    figures["flops_added"] = len(new_flops)
    figures["clock_leaves_joined"] = len(joined)
    if len(joined) > 1:
        failures.append(f"new flops spread over {len(joined)} clock nets")
    if sorted(sink for sinks in joined.values() for sink in sinks) != new_flops:
        failures.append("a new flop is on no existing clock leaf")

    # SCAN CHAINS
    base_chains = scan_chains(base)
    eco_chains = scan_chains(eco)
    restitched = []
    if sorted(base_chains) != sorted(eco_chains):
        failures.append("the scan ports changed")
    for port, (chain, end) in base_chains.items():
        if port not in eco_chains:
            continue
        eco_chain, eco_end = eco_chains[port]
        if eco_end != end:
            failures.append(f"chain from {port} ends at {eco_end}, not {end}")
        if eco_chain == chain:
            continue
        kept = [flop for flop in eco_chain if flop not in new_flops]
        inserted = [index for index, flop in enumerate(eco_chain) if flop in new_flops]
        contiguous = bool(inserted) and inserted == list(range(inserted[0], inserted[-1] + 1))
        if kept != chain or not contiguous:
            failures.append(f"chain from {port} changed beyond one insertion")
            continue
        first = inserted[0]
        before = eco_chain[first - 1] if first else port
        after = eco_chain[inserted[-1] + 1] if inserted[-1] + 1 < len(eco_chain) else end
        restitched.append(f"{port}: {before} -> {', '.join(eco_chain[first:inserted[-1] + 1])} -> {after}")
    figures["scan_restitches"] = len(restitched)
    chained = sorted(flop for port in eco_chains for flop in eco_chains[port][0] if flop in new_flops)
    if chained != new_flops:
        failures.append(f"new flops outside the scan chains: {sorted(set(new_flops) - set(chained))}")
    if len(restitched) > 1:
        failures.append(f"{len(restitched)} chains restitched, at most one")

    # NETS
    changed_pins = sorted(name for name in set(base.nets) & set(eco.nets)
                          if base.nets[name]["pins"] != eco.nets[name]["pins"])
    new_nets = sorted(set(eco.nets) - set(base.nets))
    rerouted = sorted(name for name in set(base.nets) & set(eco.nets)
                      if base.nets[name]["routing"] != eco.nets[name]["routing"])
    figures.update(nets_new=len(new_nets), nets_with_changed_pins=len(changed_pins), nets_rerouted=len(rerouted),
                   nets_rerouted_unchanged=len(set(rerouted) - set(changed_pins)))
    return figures, failures, {"added": added, "moved": moved, "restitched": restitched, "joined": joined,
                               "rerouted_unchanged": sorted(set(rerouted) - set(changed_pins))}


def report(figures, failures, details, verbose=True):
    if verbose:
        for name, value in figures.items():
            print(f"{name} {value}")
        for name in details["added"]:
            print(f"added {name}")
        for line in details["restitched"]:
            print(f"restitched {line}")
        for net, sinks in details["joined"].items():
            print(f"clock leaf {net} joined by {', '.join(sinks)}")
        for name in details["rerouted_unchanged"]:
            print(f"rerouted without a change of pins: {name}")
    for failure in failures:
        print(f"ECO SIZE FAIL: {failure}")
    if not failures:
        print("ECO SIZE PASS")


# SELF-TEST
# Each damaged copy of the ECO layout must fail, and the undamaged one pass.
def self_test(base, eco, limits):
    figures, failures, _ = compare(base, eco, limits)
    if failures:
        raise CheckError("the self-test needs a passing ECO layout: " + "; ".join(failures))

    def moved_macro(layout):
        name = next(name for name, (master, _) in layout.components.items() if not STANDARD_CELL.search(master))
        master, place = layout.components[name]
        words = place.split()
        words[2] = str(int(words[2]) + 54)
        layout.components[name] = (master, " ".join(words))

    def moved_cells(layout):
        count = int(figures["placed_cells"] * limits.max_moved_pct / 100.0) + 1
        for name in sorted(layout.placed_cells())[:count]:
            master, place = layout.components[name]
            words = place.split()
            words[2] = str(int(words[2]) + 54)
            layout.components[name] = (master, " ".join(words))

    def too_many_added(layout):
        for index in range(limits.max_added + 1 - figures["cells_added"]):
            layout.components[f"self_test_buffer_{index}"] = ("BUFx2_ASAP7_75t_R", "PLACED ( 0 0 ) N ;")

    def second_restitch(layout):
        chains = scan_chains(layout)
        first, second = chains[sorted(chains)[-1]][0][10:12]
        first_net = layout.net_of[(first, "SI")]
        second_net = layout.net_of[(second, "SI")]
        for name, old, new in ((first_net, first, second), (second_net, second, first)):
            layout.nets[name]["pins"] = sorted((new, "SI") if pin == (old, "SI") else pin
                                               for pin in layout.nets[name]["pins"])
        layout.index()

    def grid_changed(layout):
        layout.special_nets = layout.special_nets.replace("( 217572 69048 )", "( 217572 69096 )", 1) + " "

    def clock_buffer_moved(layout):
        tree = clock_tree(layout)
        name = next(instance for cells, _ in tree.values() for instance, pin in cells
                    if instance != "PIN" and pin in OUTPUTS)
        master, place = layout.components[name]
        words = place.split()
        words[3] = str(int(words[3]) + 270)
        layout.components[name] = (master, " ".join(words))

    damages = [moved_macro, moved_cells, too_many_added, second_restitch, grid_changed, clock_buffer_moved]
    caught = 0
    for damage in damages:
        damaged = copy.deepcopy(eco)
        damage(damaged)
        try:
            _, damaged_failures, _ = compare(base, damaged, limits)
        except CheckError as error:
            damaged_failures = [str(error)]
        if damaged_failures:
            caught += 1
            print(f"self-test {damage.__name__}: fails as it must ({damaged_failures[0]})")
        else:
            print(f"self-test {damage.__name__}: PASSED A DAMAGED LAYOUT")
    if caught != len(damages):
        raise CheckError(f"the self-test caught {caught} of {len(damages)} damaged layouts")
    print(f"ECO SIZE SELF-TEST PASS: {caught} of {len(damages)} damaged layouts fail")


def main():
    parser = argparse.ArgumentParser(description="Cells added and moved by a layout ECO, and the parts it must keep.")
    parser.add_argument("--base", required=True, help="DEF of the database the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved-pct", type=float, default=2.0)
    parser.add_argument("--self-test", action="store_true", help="damage copies of the ECO layout, each of which must fail")
    limits = parser.parse_args()
    try:
        base = Layout(Path(limits.base))
        eco = Layout(Path(limits.eco))
        if limits.self_test:
            self_test(base, eco, limits)
            return 0
        figures, failures, details = compare(base, eco, limits)
    except CheckError as error:
        print(f"ECO SIZE FAIL: {error}")
        return 1
    report(figures, failures, details)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
