#!/usr/bin/env -S openroad -python -no_splash -exit
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Run from the project's root after placement:
    openroad -python -no_splash -exit scripts/check_floorplan.py qeq_partition
Options: --settings FILE and --build DIR replace flow/LEVEL.tcl and build/LEVEL,
and --stage 3_gpl reads the database after global placement and scan
stitching instead of 3_place.
"""

import argparse
import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow")
import settings  # noqa: E402
from roles import find_pin, find_port, macros_by_role, plain  # noqa: E402

# The specification's targets
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
SCAN_CHAINS = 8
ORIENTATIONS = {"R0", "R180", "MX", "MY"}
ROUTING_LAYERS = {"qeq_partition": ("M1", "M6"), "damselfly_qeq": ("M1", "M7")}
PIN_EDGES = {
    "qeq_partition": {
        "north": ["clk", "rst_n", "pr_*", "sc_*", "pt_*", "scan_out*"],
        "south": ["db_*", "rv_*", "scan_en", "scan_in*"],
    },
    "damselfly_qeq": {
        "west": ["pair_*", "clk", "rst_n"],
        "east": ["charge_*"],
        "south": ["link_*", "scan_en", "scan_in*"],
        "north": ["reduce_*", "scan_out*"],
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(PIN_EDGES))
parser.add_argument("--settings")
parser.add_argument("--build")
parser.add_argument("--stage", default="3_place", choices=["3_gpl", "3_place"])
arguments = parser.parse_args()
level = arguments.level
values = settings.load(arguments.settings or f"flow/{level}.tcl")
build = arguments.build or f"build/{level}"

failures = 0


def report(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


placed_database = load(f"{build}/{arguments.stage}.odb")
block = placed_database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def microns(value):
    return value / unit


# Utilization at the floorplan: cells and macros over the core, taps aside
if level == "qeq_partition":
    floorplan = load(f"{build}/2_floorplan.odb").getChip().getBlock()
    floorplan_core = floorplan.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in floorplan.getInsts()
               if inst.getMaster().getType() in ("CORE", "BLOCK"))
    utilization = 100.0 * area / (floorplan_core.dx() * floorplan_core.dy())
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{utilization:.1f}% at the floorplan, target {UTILIZATION_PCT}% "
           f"within {UTILIZATION_TOLERANCE_PCT}%")

# Macros: keep-outs and orientations
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
bad = [f"{plain(inst.getName())} {inst.getOrient()}" for inst in macros
       if inst.getOrient() not in ORIENTATIONS]
report("macro_orientation", not bad and macros, "; ".join(bad) or f"{len(macros)} macros in R0, R180, MX or MY")
halo_wanted = int(round(float(values["macro_halo"]) * unit))
bad = []
for inst in macros:
    halo = inst.getHalo()
    if inst.getMaster().getName() in settings.tcl_list(values["sram_masters"]) and (
            halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < halo_wanted):
        bad.append(plain(inst.getName()))
report("macro_keepout", not bad, ", ".join(bad) or f"every SRAM has a halo of {microns(halo_wanted)} um")


def pins_side(inst):
    """Which side of the macro its signal pins lie on, as placed."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2
          for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    mean = sum(xs) / len(xs)
    return "east" if mean > centre else "west"


# Macros where the floorplan puts them
if level == "qeq_partition":
    found = macros_by_role(block, values)
    middle = (core.yMin() + core.yMax()) / 2
    expected = {
        "list_lane0_first": ("west column", "east"),
        "list_lane0_second": ("west column", "east"),
        "list_lane1_first": ("east column", "west"),
        "list_lane1_second": ("east column", "west"),
        "copy_lane0": ("south half", "west"),
        "copy_lane1": ("south half", "east"),
        "kernel_table": ("north half", None),
        "row_state": ("north half", None),
    }
    for role, (where, facing) in expected.items():
        inst = found[role]
        box = inst.getBBox()
        placed = {
            "west column": box.xMin() == core.xMin(),
            "east column": box.xMax() == core.xMax(),
            "south half": box.yMax() <= middle + 5 * unit,
            "north half": box.yMin() >= middle - 5 * unit,
        }[where]
        side = pins_side(inst)
        report(f"macro_place {role}", placed and (facing is None or side == facing),
               f"{plain(inst.getName())} in the {where}"
               f"{'' if placed else ' NOT'}, pins facing {side}"
               f"{'' if facing in (None, side) else f' (must face {facing})'}")

# Partitions upright along the strip, with narrow channels between them
CHANNEL_MAX_UM = 12.0
if level == "damselfly_qeq":
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "qeq_partition"),
                        key=lambda inst: inst.getBBox().yMin())
    bad = [plain(inst.getName()) for inst in partitions if inst.getOrient() != "R0"]
    report("partition_orientation", len(partitions) == 4 and not bad,
           f"{len(partitions)} partitions, not R0: {', '.join(bad) or 'none'}")
    gaps = [microns(upper.getBBox().yMin() - lower.getBBox().yMax())
            for lower, upper in zip(partitions, partitions[1:])]
    report("channels", gaps and max(gaps) <= CHANNEL_MAX_UM and min(gaps) > 0,
           "channels of " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, at most {CHANNEL_MAX_UM}")

# Pins on their edges
layers = {"north": values["pin_layer_vertical"], "south": values["pin_layer_vertical"],
          "west": values["pin_layer_horizontal"], "east": values["pin_layer_horizontal"]}
for edge, patterns in PIN_EDGES[level].items():
    members = [bterm for bterm in block.getBTerms()
               if any(fnmatch.fnmatchcase(plain(bterm.getName()), pattern) for pattern in patterns)]
    bad = []
    for bterm in members:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        on_edge = boxes and all({
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
        }[edge] and box.getTechLayer().getName() == layers[edge] for box in boxes)
        if not on_edge:
            bad.append(plain(bterm.getName()))
    report(f"pins {edge}", members and not bad,
           f"{len(bad)} of {len(members)} off the edge: {', '.join(bad[:8])}" if bad
           else f"{len(members)} pins on {layers[edge]}")

# Registers: scan flops everywhere but the synchronizer
exempt = settings.tcl_list(values["scan_exempt"])
plain_flops = [plain(inst.getName()) for inst in block.getInsts()
               if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
bad = [name for name in plain_flops if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt)]
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
report("scan_flops", not bad and scan_flops,
       f"{len(bad)} plain flops off scan: {', '.join(bad[:8])}" if bad
       else f"{len(scan_flops)} scan flops, {len(plain_flops)} plain ({', '.join(plain_flops) or 'none'})")


# Scan chains: each scan_in reaches its scan_out through scan flops and blocks
def next_stops(net, chain):
    """Scan inputs on a net, looking through buffers and inverters."""
    stops = []
    todo = [(net, 0)]
    while todo:
        current, inversions = todo.pop()
        for bterm in current.getBTerms():
            if plain(bterm.getName()) == f"scan_out[{chain}]":
                stops.append(("out", None, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            term = iterm.getMTerm().getName()
            if name.startswith("SDF") and term == "SI":
                stops.append(("flop", inst, inversions))
            elif inst.getMaster().isBlock() and plain(term) == f"scan_in[{chain}]":
                stops.append(("block", inst, inversions))
            elif re.match(r"^(BUF|INV|HB)", name):
                output = next(i for i in inst.getITerms() if i.isOutputSignal())
                if output.getNet() is not None:
                    todo.append((output.getNet(), inversions + name.startswith("INV")))
    return stops


visited = set()
for chain in range(SCAN_CHAINS):
    bterm = find_port(block, f"scan_in[{chain}]")
    net = bterm.getNet() if bterm else None
    length = 0
    blocks_passed = 0
    ended = False
    problem = "no scan_in port" if bterm is None else ""
    while net is not None and not ended and not problem:
        stops = next_stops(net, chain)
        if len(stops) != 1:
            problem = f"{len(stops)} next stages after {length} flops"
            break
        kind, inst, _ = stops[0]
        if kind == "out":
            ended = True
            break
        # A flop belongs to one chain, a partition to every chain once
        key = inst.getId() if kind == "flop" else (inst.getId(), chain)
        if key in visited:
            problem = f"loop at {plain(inst.getName())}"
        else:
            visited.add(key)
            if kind == "flop":
                length += 1
                net = inst.findITerm("QN").getNet()
            else:
                blocks_passed += 1
                net = find_pin(inst, f"scan_out[{chain}]").getNet()
    report(f"scan_chain {chain}", ended,
           f"scan_in[{chain}] to scan_out[{chain}] through {length} flops"
           + (f" and {blocks_passed} partitions" if blocks_passed else "")
           + (f", broken: {problem}" if problem else ""))
unchained = [inst for inst in scan_flops if inst.getId() not in visited]
report("scan_coverage", not unchained,
       f"{len(unchained)} scan flops on no chain" if unchained else "every scan flop is on a chain")

# Routing layers from the settings
# Signals may start on M2 and leave M1 to the cells' own pins.
low, high = ROUTING_LAYERS[level]
bottom, top = values["min_routing_layer"], values["max_routing_layer"]
report("routing_layers", bottom in (low, "M2") and top == high,
       f"settings route {bottom} to {top}, the level allows {low} to {high}")

# Supplies
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            wanted = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                unconnected.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
pins = {name: bool(block.findNet(name) and block.findNet(name).getBTerms()) for name in ("VDD", "VSS")}
report("supplies", not unconnected and all(pins.values()),
       f"{len(unconnected)} supply pins off VDD and VSS: {', '.join(unconnected[:6])}" if unconnected
       else f"every supply pin on VDD or VSS, block pins {'on both' if all(pins.values()) else 'MISSING'}")

print(f"{'FAILED' if failures else 'PASSED'}: {failures} of the checks failed")
sys.exit(1 if failures else 0)
