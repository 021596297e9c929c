#!/usr/bin/env python3
"""Sorts the clock nets and cells of a routed cfr layout into the classes that the clock picture draws."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_util import component_box, read_def  # noqa: E402

# CLOCK STRUCTURE
CORE_CLOCK = "core_clk"
REGISTER_CLOCK = "reg_clk"
KINDS = {
    "trunk": (r"^clk_trunk_\d+$", r"__clkbuf_\d+$"),
    "tree": (r"^clk(buf|inv)_", r"__clk(buf|inv)_\d+$"),
    "delay": (r"^clk_delay_\d+$", r"__(clkbuf|clkdlybuf4s\d+|dlygate4sd\d|buf)_\d+$"),
    "gate": (r"(^|\.)u_(clock|port[01]|hold|rdata)_gate\.u_gate$", r"__s?dlclkp_\d+$"),
}
PASSING = r"__(clk)?(buf|inv|bufinv|bufbuf|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$|__s?dlclkp_|__mux|__clkmux"
CLASSES = ("trunk", "tree", "gate", "leaf", REGISTER_CLOCK)


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Size, class and each pin's direction and use of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "clock_pins": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    masters[name]["clock_pins"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# CONNECTIVITY
class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads = {}
        self.output = {}
        self.port_net = {}
        self.input_net = {}
        for net, (terms, _) in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                master = self.master(inst)
                if master["pins"].get(pin) == "OUTPUT":
                    self.output.setdefault(inst, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        if inst not in self.design["components"]:
            raise LayoutError(f"{inst} is connected but not placed as a component")
        name = self.design["components"][inst][0]
        if name not in self.masters:
            raise LayoutError(f"{inst}: master {name} is in no LEF")
        return self.masters[name]

    def kind(self, inst, pin):
        """trunk, tree, delay or gate for a cell that passes the clock on, sink for a register or SRAM clock pin,
        antenna for a diode."""
        master_name = self.design["components"][inst][0]
        master = self.master(inst)
        for kind, (name_pattern, master_pattern) in KINDS.items():
            if re.search(name_pattern, inst.replace("\\", "")):
                if not re.search(master_pattern, master_name):
                    raise LayoutError(f"unknown clock cell {inst} ({master_name}): a {kind} name on another cell")
                return kind
        if re.search(PASSING, master_name):
            raise LayoutError(f"unknown clock cell {inst} ({master_name}) at pin {pin}")
        if master["class"].startswith("BLOCK") or pin in master["clock_pins"]:
            return "sink"
        if "ANTENNACELL" in master["class"]:
            return "antenna"
        raise LayoutError(f"unknown clock cell {inst} ({master_name}): the clock reaches its pin {pin}")

    def tree(self, port):
        """Every net and cell below a clock port, with the cell kinds, the nets' drivers and each net's sink
        count."""
        if port not in self.port_net:
            raise LayoutError(f"no net on the port {port}")
        cells = {}
        driver = {self.port_net[port]: None}
        sinks = {}
        front = [self.port_net[port]]
        while front:
            following = []
            for net in front:
                sinks[net] = 0
                for inst, pin in self.loads.get(net, []):
                    kind = self.kind(inst, pin)
                    if kind == "sink":
                        sinks[net] += 1
                    elif kind != "antenna":
                        if inst in cells:
                            raise LayoutError(f"{inst} is reached twice below {port}")
                        cells[inst] = kind
                        self.input_net[inst] = net
                        for output in self.output.get(inst, []):
                            driver[output] = inst
                            following.append(output)
            front = following
        return cells, driver, sinks


# CLASSES
def classify(layout):
    """Class of every clock net and cell. The register port's tree is one class. Below core_clk the trunk comes
    first, then each clock gate with its delay buffer and all below it, then the nets that reach a sink and the
    buffers that drive them, and the rest is the tree."""
    cells, driver, sinks = layout.tree(CORE_CLOCK)
    trunk_cells = sorted(inst for inst, kind in cells.items() if kind == "trunk")
    gates = sorted(inst for inst, kind in cells.items() if kind == "gate")
    if not trunk_cells:
        raise LayoutError(f"{CORE_CLOCK} has no trunk buffer")
    if not gates:
        raise LayoutError(f"{CORE_CLOCK} has no clock gate")
    port_net = layout.port_net[CORE_CLOCK]
    for inst in trunk_cells:
        source = driver[layout.input_net[inst]]
        if source is not None and cells[source] != "trunk":
            raise LayoutError(f"the trunk buffer {inst} hangs below {source}")
    net_class = {}
    cell_class = {}

    # Trunk
    net_class[port_net] = "trunk"
    for net, source in driver.items():
        if source is not None and cells[source] == "trunk":
            net_class[net] = "trunk"
    for inst in trunk_cells:
        cell_class[inst] = "trunk"

    # Gate branches
    front = list(gates)
    while front:
        following = []
        for inst in front:
            cell_class[inst] = "gate"
            for net in layout.output.get(inst, []):
                net_class[net] = "gate"
                following += [load for load, _ in layout.loads.get(net, []) if load in cells]
        front = following
    for inst, kind in cells.items():
        if kind == "delay":
            cell_class[inst] = "gate"
            for net in layout.output.get(inst, []):
                net_class.setdefault(net, "gate" if sinks[net] == 0 else "leaf")

    # Leaves and tree
    for net, source in driver.items():
        if net not in net_class:
            net_class[net] = "leaf" if sinks[net] else "tree"
        if source is not None and source not in cell_class:
            cell_class[source] = net_class[net]

    # Register port
    register_cells, register_driver, register_sinks = layout.tree(REGISTER_CLOCK)
    for net in register_driver:
        if net in net_class:
            raise LayoutError(f"{net} is below both {CORE_CLOCK} and {REGISTER_CLOCK}")
        net_class[net] = REGISTER_CLOCK
    for inst in register_cells:
        cell_class[inst] = REGISTER_CLOCK
    sinks.update(register_sinks)
    cells.update(register_cells)
    return net_class, cell_class, cells, sinks


def stray_clock_cells(layout, cell_class):
    """Clock cells by name that no clock reaches."""
    names = [inst for inst in layout.design["components"]
             if any(re.search(pattern, inst.replace("\\", "")) for pattern, _ in KINDS.values())]
    return sorted(inst for inst in names if inst not in cell_class)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.layout, nets=True)
        layout = Layout(design, masters)
        net_class, cell_class, kinds, sinks = classify(layout)
        stray = stray_clock_cells(layout, cell_class)
        if stray:
            raise LayoutError(f"{len(stray)} clock cells are on no clock: {' '.join(stray[:10])}")
    except (LayoutError, OSError) as error:
        sys.exit(f"clock_classes: {args.layout}: {error}")

    # One line a net or cell, by class, cells with their kind and centre in um.
    lines = []
    for name in CLASSES:
        for net in sorted(net for net, value in net_class.items() if value == name):
            lines.append(f"{name} net {net}\n")
        for inst in sorted(inst for inst, value in cell_class.items() if value == name):
            box = component_box(design, masters, inst)
            if box is None:
                sys.exit(f"clock_classes: {args.layout}: the clock cell {inst} is not placed")
            lines.append(f"{name} cell {inst} {kinds[inst]} {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f}\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    for name in CLASSES:
        nets = [net for net, value in net_class.items() if value == name]
        count = sum(1 for value in cell_class.values() if value == name)
        reached = sum(sinks[net] for net in nets)
        print(f"clock_classes: {name:8s} {len(nets):5d} nets {count:5d} cells {reached:6d} sinks")


if __name__ == "__main__":
    main()
