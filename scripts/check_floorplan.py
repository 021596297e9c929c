#!/usr/bin/env python3
"""Holds a placed cfr and the layout flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_util import (ORIENTS, component_box, find_macros, read_def, read_lef, tcl_settings,  # noqa: E402
                         unescape, utilization)

# TARGETS
TARGET_UTILIZATION = 0.56
LARGEST_TOLERANCE = 0.02
HALO_UM = 10.0
SIGNAL_LAYERS = "met1-met4"
PIN_LAYERS = {"met1", "met2", "met3", "met4"}
WIRE_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
CHAINS = [("core_clk", 8), ("reg_clk", 1)]
ROW_GAPS_UM = [40.0, 40.0, 80.0, 40.0, 40.0]     # core edge, macro, macro, macro, macro, core edge
BAND_UM = (50.0, 70.0)                          # about 60 um outside each row
GAP_SLACK_UM = 0.5                              # macros snap to the site grid
SIDES = [
    (r"^(in_|core_clk$|core_rst_n$)", "west"),
    (r"^out_", "east"),
    (r"^(cap_in_|test_mode$|scan_)", "south"),
    (r"^(cap_out_|reg_)", "north"),
]
BUFFER = r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate|__dlymetal|__clkdlybuf"
INVERTER = r"__(clk)?inv(lp)?_\d+$|__bufinv_\d+$"


class Check:
    def __init__(self, listed=None):
        self.failed = 0
        self.listed = listed or {}
        self.missed = set()

    def item(self, group, ok, text, key=None):
        if not ok and key is not None and key in self.listed:
            print(f"FAIL {group}: {text} (listed: {self.listed[key]})")
            self.missed.add(key)
            return
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failed += 1


def read_listed(path, prefix):
    """Misses that stay on purpose: rows of the project's list that start with the prefix, with their reasons."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or not text.startswith(prefix):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise SystemExit(f"{path}:{number}: a listed miss needs a reason")
            listed[fields[0][len(prefix):]] = fields[1]
    return listed


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, (terms, _) in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                else:
                    master = design["components"][inst][0]
                    if masters[master]["pins"].get(pin) == "OUTPUT":
                        self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst][0]

    def source(self, inst, pin, clock=False):
        """What drives a pin through buffers and inverters (and clock gates on clocks), with the count of
        inversions on the way."""
        net = self.net_of.get((inst, pin))
        inversions = 0
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return inst, pin, inversions % 2
            master = self.master(inst)
            pins = self.masters[master]["pins"]
            if re.search(BUFFER, master):
                net = self.net_of.get((inst, "A"))
            elif re.search(INVERTER, master):
                net = self.net_of.get((inst, "A"))
                inversions += 1
            elif clock and "GCLK" in pins and "CLK" in pins:
                net = self.net_of.get((inst, "CLK"))
            else:
                return inst, pin, inversions % 2
        return None


# CHECKS
def check_settings(check, settings):
    group = "settings"
    check.item(group, float(settings["target_utilization"]) == TARGET_UTILIZATION,
               f"target utilization {settings['target_utilization']} (target {TARGET_UTILIZATION})")
    check.item(group, float(settings["utilization_tolerance"]) <= LARGEST_TOLERANCE,
               f"utilization tolerance {settings['utilization_tolerance']} (at most {LARGEST_TOLERANCE})")
    check.item(group, float(settings["macro_halo"]) >= HALO_UM, f"macro halo {settings['macro_halo']} um")
    check.item(group, settings["signal_layers"] == SIGNAL_LAYERS, f"signal layers {settings['signal_layers']}")
    supply = [settings[key] for key in ("rail_layer", "strap_layer", "top_strap_layer")]
    check.item(group, supply == ["met1", "met4", "met5"], f"supply rails, straps and top straps on {', '.join(supply)}")
    chains = settings["scan_chains"].split()
    wanted = [str(v) for pair in CHAINS for v in pair]
    check.item(group, chains == wanted, f"scan chains {' '.join(chains)}")
    pattern = settings["scan_first_stage_pattern"]
    check.item(group, bool(re.search(pattern, "u_sync.u_meta")) and not re.search(pattern, "u_sync.u_hold"),
               f"first synchronizer stage pattern {pattern}")


def check_utilization(check, design, masters, settings):
    cells, rows = utilization(design, masters)
    share = cells / rows
    tolerance = min(float(settings["utilization_tolerance"]), LARGEST_TOLERANCE)
    check.item("utilization", abs(share - TARGET_UTILIZATION) <= tolerance,
               f"{share:.4f} ({cells:.0f} um2 of cells and taps over {rows:.0f} um2 of rows, "
               f"target {TARGET_UTILIZATION} +- {tolerance})", key="utilization")


def check_keepouts(check, design, masters, macros):
    halos = []
    for name in macros:
        x0, y0, x1, y1 = component_box(design, masters, name)
        halos.append((name, (x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM)))
    intruders = []
    for name, (master, location) in design["components"].items():
        if masters[master]["class"] == "BLOCK" or location is None:
            continue
        box = component_box(design, masters, name)
        for macro, halo in halos:
            if box[0] < halo[2] and box[2] > halo[0] and box[1] < halo[3] and box[3] > halo[1]:
                intruders.append(f"{unescape(name)} in the halo of {unescape(macro)}")
    check.item("keep-outs", not intruders, f"{len(intruders)} cells inside a {HALO_UM} um macro halo"
               + "".join(f"\n    {text}" for text in intruders[:20]))
    unplaced = [unescape(n) for n, (_, location) in design["components"].items() if location is None]
    check.item("placement", not unplaced,
               f"{len(unplaced)} unplaced cells" + "".join(f"\n    {n}" for n in unplaced[:20]))


def check_macros(check, design, masters, settings, rows):
    delay_lines, tables = find_macros(design, masters, settings)
    blocks = [n for n, (m, _) in design["components"].items() if masters[m]["class"] == "BLOCK"]
    known = set(delay_lines.values()) | set(tables.values())
    check.item("macros", len(delay_lines) == 4 and len(tables) == 6 and set(blocks) == known,
               f"{len(delay_lines)} delay lines, {len(tables)} pulse tables, {len(blocks)} macros in all")
    if len(delay_lines) != 4 or len(tables) != 6:
        return None
    site_x0, site_y0, site_width, row_height = rows
    die = [v / design["units"] for v in design["die"]]
    middle_y = (die[1] + die[3]) / 2
    middle_x = (die[0] + die[2]) / 2
    south = [delay_lines[(1, 0)], tables[(1, 0)], tables[(2, 0)], delay_lines[(2, 0)]]
    north = [delay_lines[(1, 1)], tables[(1, 1)], tables[(2, 1)], delay_lines[(2, 1)]]
    for row, names, orient, above in (("south", south, "R0", False), ("north", north, "MX", True)):
        boxes = [component_box(design, masters, n) for n in names]
        for name, box in zip(names, boxes):
            turned = ORIENTS[design["components"][name][1][2]]
            check.item("orientation", turned == orient, f"{unescape(name)} {turned} in the {row} row (target {orient})")
            check.item("rows", ((box[1] + box[3]) / 2 > middle_y) == above, f"{unescape(name)} in the {row} half")
        order = [b[0] for b in boxes]
        check.item("rows", order == sorted(order), f"{row} row west to east: delay line, table, table, delay line")
    # channels at both ends of every macro, and the bands outside the rows
    core = (site_x0, site_y0, max(x + count * step for _, x, _, count, step in design["rows"]) / design["units"],
            max(y for _, _, y, _, _ in design["rows"]) / design["units"] + row_height)
    for row, names in (("south", south), ("north", north)):
        boxes = [component_box(design, masters, n) for n in names]
        edges = [core[0]] + [v for b in boxes for v in (b[0], b[2])] + [core[2]]
        gaps = [edges[2 * k + 1] - edges[2 * k] for k in range(5)]
        short = [f"{g:.2f}" for g, want in zip(gaps, ROW_GAPS_UM) if g < want - GAP_SLACK_UM]
        check.item("channels", not short, f"{row} row gaps {', '.join(f'{g:.2f}' for g in gaps)} um "
                   f"(at least {', '.join(f'{w:g}' for w in ROW_GAPS_UM)})")
        band = min(b[1] for b in boxes) - core[1] if row == "south" else core[3] - max(b[3] for b in boxes)
        check.item("channels", BAND_UM[0] <= band <= BAND_UM[1], f"{row} band {band:.2f} um (about 60)")
    for name, west in ((tables[(1, 2)], True), (tables[(2, 2)], False)):
        box = component_box(design, masters, name)
        gap = box[0] - core[0] if west else core[2] - box[2]
        check.item("channels", gap >= ROW_GAPS_UM[0] - GAP_SLACK_UM,
                   f"{unescape(name)} {gap:.2f} um from the core edge (at least {ROW_GAPS_UM[0]:g})")
    for name, west in ((tables[(1, 2)], True), (tables[(2, 2)], False)):
        box = component_box(design, masters, name)
        turned = ORIENTS[design["components"][name][1][2]]
        check.item("orientation", turned in ("R0", "MX", "MY", "R180"), f"{unescape(name)} {turned}, not rotated")
        check.item("rows", ((box[0] + box[2]) / 2 < middle_x) == west,
                   f"{unescape(name)} on the {'west' if west else 'east'} side")
    for name in south + north + [tables[(1, 2)], tables[(2, 2)]]:
        box = component_box(design, masters, name)
        on_grid = abs(((box[0] - site_x0) / site_width) - round((box[0] - site_x0) / site_width)) < 1e-3 and \
            abs(((box[1] - site_y0) / row_height) - round((box[1] - site_y0) / row_height)) < 1e-3
        check.item("grid", on_grid, f"{unescape(name)} at {box[0]:.3f} {box[1]:.3f} on the placement grid")
    return south, north, tables[(1, 2)], tables[(2, 2)]


def check_pins(check, design, masters, ring):
    units = design["units"]
    die = [v / units for v in design["die"]]
    south, north, west_table, east_table = ring
    box = lambda name: component_box(design, masters, name)
    wrong = []
    located = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        located[name] = (x, y)
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        side = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
        if side != edge:
            wrong.append(f"{name} on the {edge} edge (target {side})")
        if pin["layer"] not in PIN_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    check.item("pin sides", not wrong, f"{len(located)} ports placed, {len(wrong)} off their side or layer"
               + "".join(f"\n    {text}" for text in wrong[:30]))

    # lanes below and above the side tables
    misplaced = []
    for prefix, table in (("in_", box(west_table)), ("out_", box(east_table))):
        for name, (x, y) in located.items():
            match = re.fullmatch(prefix + r"(data|valid|phase)\[(\d+)\]", name)
            if not match:
                continue
            lane = int(match.group(2)) // 32 if match.group(1) == "data" else int(match.group(2))
            if (lane == 0 and y > table[1]) or (lane == 1 and y < table[3]):
                misplaced.append(f"{name} at y {y:.2f}, lane {lane}")
    check.item("pin sides", not misplaced, "lane 0 ports below the side tables, lane 1 above"
               + "".join(f"\n    {text}" for text in misplaced[:20]))

    # capture bus at the middle channel, in and out at the same x
    channel = (box(south[1])[2], box(south[2])[0])
    pairs = [(n, n.replace("cap_in_", "cap_out_")) for n in located if n.startswith("cap_in_")]
    skew = [f"{a} at x {located[a][0]:.2f}, {b} at {located.get(b, (None,))[0]}" for a, b in pairs
            if b not in located or abs(located[a][0] - located[b][0]) > 0.5]
    mean = sum(located[a][0] for a, _ in pairs) / max(1, len(pairs))
    check.item("pin sides", not skew and channel[0] < mean < channel[1],
               f"capture bus centred at x {mean:.2f} in the channel {channel[0]:.2f} to {channel[1]:.2f}, "
               f"{len(skew)} bits out of line" + "".join(f"\n    {text}" for text in skew[:10]))

    # register port and test pins at the west end, clock and reset at the west middle
    far = [n for n, (x, _) in located.items() if re.match(r"^(reg_|scan_|test_mode$)", n) and x > box(south[0])[2]]
    check.item("pin sides", not far, f"register port and test pins at the west end, {len(far)} beyond it")
    tall = [n for n in ("core_clk", "core_rst_n")
            if n in located and not box(west_table)[1] <= located[n][1] <= box(west_table)[3]]
    check.item("pin sides", not tall, "core_clk and core_rst_n level with the west side table")


def check_chains(check, design, masters, settings, chain_file, spares):
    netlist = Netlist(design, masters)
    by_plain = {unescape(n): n for n in design["components"]}
    chains = []
    with open(chain_file) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                               "length": int(words[5]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    wanted = [clock for clock, count in CHAINS for _ in range(count)]
    check.item("chains", [c["clock"] for c in chains] == wanted,
               f"{len(chains)} chains on {' '.join(c['clock'] for c in chains)}")

    # Spare flops stay out of the chains with their scan inputs tied; the spare check holds them.
    spare_flops = {n for n, (m, _) in design["components"].items() if "SCD" in masters[m]["pins"] and n in spares}
    if spares:
        check.item("chains", len(spare_flops) > 0, f"{len(spare_flops)} spare flops of the spare plan, out of the chains")
    scan_flops = {n for n, (m, _) in design["components"].items()
                  if "SCD" in masters[m]["pins"] and n not in spare_flops}
    plain_flops = [unescape(n) for n, (m, _) in design["components"].items()
                   if re.search(r"__e?df[a-z]+_\d+$", m)]
    check.item("chains", not plain_flops, f"{len(plain_flops)} flops without scan"
               + "".join(f"\n    {n}" for n in plain_flops[:10]))
    seen = {}
    pattern = settings["scan_first_stage_pattern"]
    for chain in chains:
        faults = []
        flops = []
        for plain in chain["flops"]:
            name = by_plain.get(plain)
            if name is None or name not in scan_flops:
                faults.append(f"{plain} is no scan flop of the layout")
                continue
            if name in seen:
                faults.append(f"{plain} is also in chain {seen[name]}")
            seen[name] = chain["index"]
            flops.append(name)
        if len(flops) != chain["length"]:
            faults.append(f"{len(flops)} flops listed, {chain['length']} stated")
        for name in flops:
            clock = netlist.source(name, "CLK", clock=True)
            if clock is None or clock[:2] != ("PIN", chain["clock"]):
                faults.append(f"{unescape(name)} clocked from {clock}")
        # the scan path may be buffered or pass an even number of inverters
        previous = ("PIN", chain["in"], 0)
        for name in flops:
            source = netlist.source(name, "SCD")
            if source != previous:
                faults.append(f"{unescape(name)} SCD from {source}, not {previous}")
            previous = (name, "Q", 0)
        if flops and re.search(pattern, unescape(flops[-1])):
            faults.append(f"ends on the first synchronizer stage {unescape(flops[-1])}")
        gate = netlist.source("PIN", chain["out"])
        if gate is None or gate[0] == "PIN" or gate[2] or not re.search(r"__and2_", netlist.master(gate[0])):
            faults.append(f"{chain['out']} is not driven by an and2 ({gate})")
        else:
            inputs = {netlist.source(gate[0], "A"), netlist.source(gate[0], "B")}
            if flops and inputs != {previous, ("PIN", "test_mode", 0)}:
                faults.append(f"{chain['out']} gate reads {inputs}")
        check.item("chains", not faults, f"chain {chain['index']} on {chain['clock']}, {len(flops)} flops"
                   + "".join(f"\n    {text}" for text in faults[:10]))
    # scan enable of every flop and clock gate, through its buffer tree
    enables = [n for n, (m, _) in design["components"].items()
               if "SCE" in masters[m]["pins"] and n not in spare_flops]
    stray = [unescape(n) for n in enables if netlist.source(n, "SCE") != ("PIN", "scan_en", 0)]
    check.item("chains", not stray, f"{len(enables)} scan enables on scan_en, {len(stray)} elsewhere"
               + "".join(f"\n    {n}" for n in stray[:10]))
    missing = [unescape(n) for n in scan_flops if n not in seen]
    check.item("chains", not missing, f"{len(scan_flops)} scan flops, {len(missing)} in no chain"
               + "".join(f"\n    {n}" for n in missing[:10]))
    for clock, count in CHAINS:
        lengths = [len(c["flops"]) for c in chains if c["clock"] == clock]
        if count > 1 and lengths:
            check.item("chains", max(lengths) - min(lengths) <= 1,
                       f"{clock} chains {min(lengths)} to {max(lengths)} long")


def check_layers(check, design):
    wrong = sorted({f"{net} {layer} {shape}" for net, layer, width, shape in design["special"]
                    if width > 0 and not (layer in ("met4", "met5") or (layer == "met1" and shape == "FOLLOWPIN")
                                          or (layer in ("met2", "met3") and shape == "DRCFILL"))})
    check.item("layers", not wrong, "supply wires on met4 and met5, met1 rails and via pads"
               + "".join(f"\n    {text}" for text in wrong[:10]))
    signal = sorted({layer for terms, layers in design["nets"].values() for layer in layers} - WIRE_LAYERS)
    check.item("layers", not signal, f"signal wires on met1 to met4 ({', '.join(signal) or 'none above'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed design")
    parser.add_argument("--util-def", help="design after the scan swap, before repair (default: --def)")
    parser.add_argument("--chains", required=True, help="scan chain file of the flow")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spares", help="the spare stage's plan, whose flops stay out of the chains")
    parser.add_argument("--listed", help="the project's list of misses that stay; only the utilization may be listed")
    parser.add_argument("--listed-prefix", default="floorplan:", help="the prefix of this layout's rows in the list")
    args = parser.parse_args()

    check = Check(read_listed(args.listed, args.listed_prefix) if args.listed else {})
    masters = read_lef(args.lef)
    settings = tcl_settings(args.settings)
    design = read_def(args.def_file, nets=True)
    util_design = read_def(args.util_def) if args.util_def else design

    check_settings(check, settings)
    check_utilization(check, util_design, masters, settings)
    units = design["units"]
    first = min(design["rows"], key=lambda r: (r[2], r[1]))
    site_height = min(m["size"][1] for m in masters.values() if m["class"] == "CORE" and m["size"][1] > 0)
    rows = (first[1] / units, first[2] / units, first[4] / units, site_height)
    ring = check_macros(check, design, masters, settings, rows)
    if ring:
        macros = [n for n, (m, _) in design["components"].items() if masters[m]["class"] == "BLOCK"]
        check_keepouts(check, design, masters, macros)
        check_pins(check, design, masters, ring)
    spares = set()
    if args.spares:
        with open(args.spares) as handle:
            spares = {line.split()[1] for line in handle if line.startswith("cell ")}
        check.item("inputs", bool(spares), f"{len(spares)} spare cells in {args.spares}")
    check_chains(check, design, masters, settings, args.chains, spares)
    check_layers(check, design)
    for key in sorted(set(check.listed) - check.missed):
        print(f"NOTE {key}: listed as a miss, but it passed")
    listed = f", listed: {', '.join(sorted(check.missed))}" if check.missed else ""
    print(f"{check.failed} failed{listed}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
