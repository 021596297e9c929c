#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist, NetlistError, plain
from check_targets import FLOP, MACRO, output_pins

CLOCK_GATE = r"__s?dlclkp_\d+$"
TIE = r"__conb_\d+$"


class ConeError(Exception):
    pass


def tcl_word(text):
    if re.fullmatch(r"[\w.$\[\]:/-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


class Cones:
    def __init__(self, netlist, prefix):
        self.netlist = netlist
        self.prefix = prefix
        self.cells = {}
        self.nets = {}
        self.boundary = set()

    def new_name(self, name):
        text = plain(name)
        hierarchy, _, leaf = text.rpartition(".")
        leaf = re.sub(r"\W", "_", leaf).strip("_")
        return f"{hierarchy}.{self.prefix}_{leaf}" if hierarchy else f"{self.prefix}_{leaf}"

    def reference(self, net):
        """How the layout finds a net of the new netlist: its boundary driver, or a net that the patch creates."""
        if net in ("1'b0", "1'h0"):
            return ["const", "0"]
        if net in ("1'b1", "1'h1"):
            return ["const", "1"]
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise ConeError(f"net {plain(net)} has no driver")
        cell, pin = driver
        if cell == "PORT":
            self.boundary.add(("port", pin))
            return ["port", plain(pin)]
        master = self.netlist.cells[cell]
        if re.search(FLOP, master) or re.search(MACRO, master) or re.search(CLOCK_GATE, master):
            self.boundary.add((plain(cell), pin))
            return ["driver", plain(cell), pin]
        if re.search(TIE, master):
            return ["const", "1" if pin == "HI" else "0"]
        self.copy(cell)
        return ["new", self.nets[net]]

    def copy(self, cell):
        if cell in self.cells:
            return
        master = self.netlist.cells[cell]
        name = self.new_name(cell)
        outputs = output_pins(master)
        pins = self.netlist.pins[cell]
        self.cells[cell] = (name, master, {})
        for pin, net in pins.items():
            if pin in outputs:
                self.nets[net] = self.new_name(net) if not net.startswith("1'") else None
        connections = self.cells[cell][2]
        for pin, net in sorted(pins.items()):
            if pin in outputs:
                connections[pin] = ["new", self.nets[net]]
            else:
                connections[pin] = self.reference(net)


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed registers as a layout patch.")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--new", action="append", default=[], help="a new register, by its name in the netlist")
    parser.add_argument("--changed", action="append", default=[],
                        help="a register of the layout whose next state changes, by its name in the netlist")
    parser.add_argument("--sibling", required=True,
                        help="an existing register on the same clock and reset as the new ones")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="the patch, as Tcl lists")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        netlist.connect(output_pins)
        by_plain = netlist.by_plain
        sibling = by_plain.get(options.sibling)
        if sibling is None:
            raise ConeError(f"no register {options.sibling}")
        cones = Cones(netlist, options.prefix)
        registers = []
        wanted_registers = [(wanted, True) for wanted in options.new] + [(wanted, False) for wanted in options.changed]
        if not wanted_registers:
            raise ConeError("no register given")
        for wanted, new in wanted_registers:
            name = by_plain.get(wanted)
            if name is None:
                raise ConeError(f"no register {wanted}")
            master = netlist.cells[name]
            if not re.search(FLOP, master):
                raise ConeError(f"{wanted} is a {master}, not a flop")
            pins = netlist.pins[name]
            connections = {}
            for pin, net in sorted(pins.items()):
                if pin in ("CLK", "RESET_B", "SET_B") and not new:
                    continue
                if pin in ("CLK", "RESET_B", "SET_B"):
                    # The layout takes these from the sibling, a leaf of the same clock and reset trees.
                    if netlist.pins[sibling].get(pin) != net:
                        raise ConeError(f"{wanted}.{pin} is not on the net of {options.sibling}.{pin}")
                    connections[pin] = ["sibling", plain(sibling), pin]
                elif pin in output_pins(master):
                    if new:
                        connections[pin] = ["output", plain(net)]
                else:
                    connections[pin] = cones.reference(net)
            registers.append((plain(name), master if new else "changed", connections))
    except (NetlistError, ConeError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    with open(options.out, "w") as out:
        print(f"# from scripts/eco_cones.py on {options.netlist}: the fan-in cones of "
              f"{len(registers)} registers, {len(cones.cells)} cells", file=out)
        print("set eco_registers {", file=out)
        for name, master, connections in registers:
            pins = " ".join(f"{pin} {{{' '.join(tcl_word(word) for word in ref)}}}"
                            for pin, ref in connections.items())
            print(f"    {{{tcl_word(name)} {master} {{{pins}}}}}", file=out)
        print("}", file=out)
        print("set eco_cells {", file=out)
        for cell in sorted(cones.cells, key=lambda name: cones.cells[name][0]):
            name, master, connections = cones.cells[cell]
            pins = " ".join(f"{pin} {{{' '.join(tcl_word(word) for word in ref)}}}"
                            for pin, ref in connections.items())
            print(f"    {{{tcl_word(name)} {master} {{{pins}}}}}", file=out)
        print("}", file=out)
    boundary = sorted(cones.boundary)
    print(f"eco_cones: {len(registers)} registers, {len(cones.cells)} cells, {len(boundary)} boundary pins")
    for cell, pin in boundary:
        print(f"eco_cones: boundary {cell} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
