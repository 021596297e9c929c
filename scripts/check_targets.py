#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, plain  # noqa: E402

# CELL CLASSES (sky130_fd_sc_hd)
PHYSICAL = r"__(tapvpwrvgnd|fill|decap|lpflow_decapkapwr|diode)_\d+$"
MACRO = r"^sky130_sram_"
FLOP = r"__s?e?df\w*_\d+$"
BUFFER = r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w*_\d+$|__dlymetal\w*_\d+$|__clkdlybuf\w*_\d+$"
INVERTER = r"__(clk)?inv(lp)?_\d+$|__bufinv_\d+$"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# CAPTURE BUS
CAPTURE_STAGES = 3
CAPTURE_CLOCK = "core_clk"
CAPTURE_BITS = [(f"cap_in_data[{i}]", f"cap_out_data[{i}]") for i in range(128)] + [
    ("cap_in_valid", "cap_out_valid"), ("cap_in_frame", "cap_out_frame")]


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, group, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failed += 1


def output_pins(cell):
    if re.search(MACRO, cell):
        return {f"dout{port}[{bit}]" for port in (0, 1) for bit in range(32)} | {"dout0", "dout1"}
    return OUTPUT_PINS


# CELL COUNT
def read_components(path):
    """Master and placement status of every component of a DEF."""
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                if inside:
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            components.append((words[1], words[2], status))
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path}: {declared} components declared, {len(components)} read")
    return components


def check_cells(check, def_path, limits_path, planned):
    with open(limits_path, "rb") as handle:
        ceiling = tomllib.load(handle)["cells"]
    components = read_components(def_path)
    unplaced = [name for name, _, status in components if status not in ("PLACED", "FIXED", "COVER")]
    macros = [master for _, master, _ in components if re.search(MACRO, master)]
    physical = [master for _, master, _ in components if re.search(PHYSICAL, master)]
    cells = [master for _, master, _ in components if not re.search(MACRO, master) and not re.search(PHYSICAL, master)]
    flops = sum(1 for master in cells if re.search(FLOP, master))
    buffers = sum(1 for master in cells if re.search(BUFFER, master) or re.search(INVERTER, master))

    check.item("placement", not unplaced, f"{len(components)} components, {len(unplaced)} not placed"
               + (f" ({', '.join(plain(name) for name in unplaced[:5])})" if unplaced else ""))
    print(f"cells: {len(cells)} placed ({flops} flops, {buffers} buffers and inverters), besides {len(physical)} "
          f"taps, fill, decap and diodes and {len(macros)} macros")
    print(f"cells: {len(cells) / planned:.3f} times the planned {planned}")
    check.item("cells", len(cells) <= ceiling, f"{len(cells)} placed cells against the ceiling of {ceiling}")


# CAPTURE PIPE
def follow(netlist, net, inversions=0):
    """The pins and ports that a net reaches through buffers and inverters, each with the count of inversions
    on the way. Timing repair splits a long wire with pairs of inverters as well as with buffers, and antenna
    repair hangs diodes on it, which carry no signal."""
    reached = []
    for inst, pin in netlist.loads.get(net, []):
        cell = netlist.cells.get(inst, "")
        if inst != "PORT" and pin == "DIODE" and re.search(r"__diode_\d+$", cell):
            continue
        if inst != "PORT" and pin == "A" and re.search(BUFFER, cell):
            reached += follow(netlist, netlist.pins[inst].get("X"), inversions)
        elif inst != "PORT" and pin == "A" and re.search(INVERTER, cell):
            reached += follow(netlist, netlist.pins[inst].get("Y"), inversions + 1)
        else:
            reached.append((inst, pin, inversions % 2))
    return reached


def clock_source(netlist, inst):
    """The port that clocks a flop, through buffers and an even number of inverters, or what stops the trace."""
    net = netlist.pins[inst].get("CLK")
    inversions = 0
    for _ in range(100):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven net {net}"
        source, pin = driver
        if source == "PORT":
            return pin if inversions % 2 == 0 else f"inverted {pin}"
        cell = netlist.cells[source]
        if re.search(BUFFER, cell):
            net = netlist.pins[source].get("A")
        elif re.search(INVERTER, cell):
            net = netlist.pins[source].get("A")
            inversions += 1
        else:
            return f"{plain(source)} ({cell})"
    return "a loop"


def is_scan_out_gate(netlist, inst, scan_out):
    """An AND gate whose output reaches a scan output port: the end of a chain, not logic on the bus."""
    if not netlist.cells[inst].startswith("sky130_fd_sc_hd__and2_"):
        return False
    reached = follow(netlist, netlist.pins[inst].get("X"))
    return bool(reached) and all(kind == "PORT" and pin.startswith(scan_out + "[") for kind, pin, _ in reached)


def trace_bit(netlist, source, target, scan_out):
    """The flops from a capture input to its output, or the fault that stops the trace."""
    flops = []
    net = source
    while True:
        reached = follow(netlist, net)
        inverted = [(inst, pin) for inst, pin, odd in reached if odd and pin != "SCD"]
        if inverted:
            inst, pin = inverted[0]
            return flops, f"{plain(net)} reaches {plain(inst)}.{pin} inverted"
        data = [(inst, pin) for inst, pin, _ in reached
                if inst != "PORT" and pin == "D" and re.search(FLOP, netlist.cells[inst])]
        ports = [pin for inst, pin, _ in reached if inst == "PORT"]
        # scan stitching reaches the next flop's scan input, and a chain's last flop its scan out gate
        other = [(inst, pin) for inst, pin, _ in reached if inst != "PORT" and (inst, pin) not in data
                 and pin != "SCD" and not is_scan_out_gate(netlist, inst, scan_out)]
        if other:
            inst, pin = other[0]
            return flops, f"{plain(net)} drives {plain(inst)}.{pin} ({netlist.cells[inst]})"
        if ports and data:
            return flops, f"{plain(net)} drives both {', '.join(ports)} and a flop"
        if ports:
            if ports != [target]:
                return flops, f"{plain(net)} reaches {', '.join(ports)}"
            return flops, None
        if len(data) != 1:
            return flops, f"{plain(net)} drives {len(data)} flop inputs"
        inst = data[0][0]
        if inst in flops:
            return flops, f"{plain(inst)} twice on the path"
        flops.append(inst)
        net = netlist.pins[inst].get("Q")
        if net is None:
            return flops, f"{plain(inst)} has no Q"


def chain_members(path):
    members = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and not words[0].startswith("#"):
                members.add(words[0])
    if not members:
        raise ValueError(f"{path}: no flop")
    return members


def check_capture(check, netlist, chains, scan_out):
    stages = {}
    faults = []
    owner = {}
    for source, target in CAPTURE_BITS:
        if source not in netlist.driver or target not in netlist.loads:
            faults.append(f"{source} or {target} is no port")
            continue
        flops, fault = trace_bit(netlist, source, target, scan_out)
        if fault is None and len(flops) != CAPTURE_STAGES:
            fault = f"{len(flops)} flops"
        for inst in flops:
            if inst in owner:
                fault = fault or f"{plain(inst)} also serves {owner[inst]}"
            owner[inst] = source
            clock = clock_source(netlist, inst)
            if clock != CAPTURE_CLOCK:
                fault = fault or f"{plain(inst)} is clocked from {clock}"
            if chains is not None and plain(inst) not in chains:
                fault = fault or f"{plain(inst)} is in no scan chain"
        if fault:
            faults.append(f"{source} to {target}: {fault}")
        stages[len(flops)] = stages.get(len(flops), 0) + 1
    for fault in faults[:10]:
        print(f"  {fault}")
    counts = ", ".join(f"{bits} with {count} flops" for count, bits in sorted(stages.items()))
    check.item("capture", not faults, f"{len(CAPTURE_BITS)} capture bits traced ({counts}), "
               f"{len(faults)} faults; each through {CAPTURE_STAGES} flops on {CAPTURE_CLOCK}, buffers only between"
               + (", every flop in a scan chain" if chains is not None else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the targets of cfr that sign-off does not measure.")
    parser.add_argument("--def", dest="def_path", required=True, help="the placed or final layout")
    parser.add_argument("--netlist", required=True, help="its netlist")
    parser.add_argument("--chains", help="its scan chain file; without it, chain membership goes unchecked")
    parser.add_argument("--limits", required=True, help="the locked limits, whose 'cells' is the ceiling")
    parser.add_argument("--planned", type=int, required=True, help="the planned cell count")
    parser.add_argument("--scan-out", default="scan_out")
    options = parser.parse_args()

    check = Check()
    try:
        check_cells(check, options.def_path, options.limits, options.planned)
        netlist = Netlist(options.netlist)
        netlist.connect(output_pins)
        chains = chain_members(options.chains) if options.chains else None
        check_capture(check, netlist, chains, options.scan_out)
    except (OSError, KeyError, ValueError, NetlistError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL check_targets: {error}")
        return 1
    print(f"targets: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
