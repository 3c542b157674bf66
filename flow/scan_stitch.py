"""Scan stitching by location after global placement.

The scan flops are cut into one vertical strip per chain, west to east, and
each chain runs up its strip in bands, turning at each end of a band. At the
top level a chain passes through the partitions first, in the order that the
settings give, and then through the top's own flops.
"""

import re
import sys

import odb

sys.path.insert(0, "flow")
import settings  # noqa: E402
from roles import find_pin, find_port, plain  # noqa: E402

source, target, record = sys.argv[1:4]
values = settings.load()
chains = int(values["scan_chains"])
blocks = settings.tcl_list(values.get("scan_blocks", ""))
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
band = int(round(float(values["scan_band"]) * block.getDbUnitsPerMicron()))


def port_net(name):
    bterm = find_port(block, name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{name}_net")
        bterm.connect(net)
    return net


def output_net(iterm):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{plain(iterm.getInst().getName())}_{iterm.getMTerm().getName()}_scan")
        iterm.connect(net)
    return net


def sweep(net):
    """Remove a net left with no load, and the driver that fed only it."""
    while net is not None and not net.getBTerms():
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads:
            return
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(inst.getMaster().isBlock() or inst.getMaster().isSequential()
               or len([iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]) > 1
               for inst in drivers):
            return
        upstream = None
        for inst in drivers:
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
            upstream = next((n for n in inputs if n is not None), None)
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = upstream


def connect_output(bterm_name, net):
    bterm = find_port(block, bterm_name)
    old = bterm.getNet()
    if old is not None and old.getId() == net.getId():
        return
    bterm.disconnect()
    bterm.connect(net)
    # A net left with the port's name would be the port itself in the
    # netlist written from the layout (at the top, partition 0's scan_out
    # joined scan_out there, past the top's own segment).
    if old is not None and old.getName() == bterm_name and (old.getITerms() or old.getBTerms()):
        name = re.sub(r"\W", "_", bterm_name).strip("_") + "_inner"
        if block.findNet(name) is not None:
            raise SystemExit(f"net {name} exists already")
        old.rename(name)
    sweep(old)


def connect_input(iterm, net):
    old = iterm.getNet()
    if old is not None and old.getId() == net.getId():
        return
    if old is not None:
        iterm.disconnect()
        sweep(old)
    iterm.connect(net)


# Scan flops in strips, each climbing in bands that alternate direction
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
flops.sort(key=lambda inst: inst.getLocation()[0])
strips = [flops[len(flops) * k // chains:len(flops) * (k + 1) // chains] for k in range(chains)]


def climbing(inst):
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


# Chain lengths inside the partitions, from their own stitching
lengths = {}
if blocks:
    with open(values["scan_block_record"]) as handle:
        for text in handle:
            match = re.match(r"chain (\d+) .* length (\d+)", text)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))

lines = [f"# Scan chains, written by flow/scan_stitch.py for {plain(block.getName())}"]

for k, strip in enumerate(strips):
    strip.sort(key=climbing)
    net = port_net(f"scan_in[{k}]")
    length = 0

    # At the top a chain passes through the partitions first, so that every
    # partition pin keeps its RTL net and only the scan ports change. The
    # own segment then runs down the strip's west half from partition 0 and
    # back up its east half to the scan_out ports.
    for name in blocks:
        inst = block.findInst(name)
        connect_input(find_pin(inst, f"scan_in[{k}]"), net)
        net = output_net(find_pin(inst, f"scan_out[{k}]"))
        length += lengths[k]
    if blocks:
        middle = sorted(inst.getLocation()[0] for inst in strip)[len(strip) // 2]
        down = [inst for inst in strip if inst.getLocation()[0] < middle]
        up = [inst for inst in strip if inst.getLocation()[0] >= middle]
        strip = down[::-1] + up
    for inst in strip:
        connect_input(inst.findITerm("SI"), net)
        net = output_net(inst.findITerm("QN"))
    length += len(strip)
    connect_output(f"scan_out[{k}]", net)
    lines.append(f"chain {k} scan_in[{k}] scan_out[{k}] length {length} inverting {length % 2}")
    lines.extend(f"  {name} chain {k}" for name in blocks)
    lines.extend(f"  {plain(inst.getName())}" for inst in strip)
    print(lines[-len(strip) - len(blocks) - 1])

with open(record, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Shift-enable tiles
# Where the settings ask for it, the loads of scan_en are grouped by square
# tiles and each tile gets a buffer of its own at the loads' centre, so that
# the tree that repair_design builds above the tiles has only the tile
# buffers to reach. Left to repair_design alone, the tree's buffers served
# loads far apart (a median of 19 loads over 74 um), and its wires were 12%
# of the partition's and crossed the partial-sum banks (run P14).
if values.get("scan_enable_tile_um"):
    tile = int(round(float(values["scan_enable_tile_um"]) * block.getDbUnitsPerMicron()))
    master = database.findMaster(values["scan_enable_tile_buffer"])
    if master is None:
        raise SystemExit(f"no master {values['scan_enable_tile_buffer']}")
    enable = find_port(block, "scan_en").getNet()
    supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    if None in supplies.values():
        raise SystemExit("no VDD or VSS net for the tile buffers")
    tiles = {}
    for iterm in list(enable.getITerms()):
        if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
            continue
        box = iterm.getInst().getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        tiles.setdefault((x // tile, y // tile), []).append((iterm, x, y))
    buffered = 0
    loads = 0
    for (column, row), members in sorted(tiles.items()):
        if len(members) < 2:
            continue
        name = f"scan_en_tile_{column}_{row}"
        buffer = odb.dbInst_create(block, master, name)
        tile_net = odb.dbNet_create(block, f"{name}_net")
        x = sum(member[1] for member in members) // len(members)
        y = sum(member[2] for member in members) // len(members)
        buffer.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
        buffer.setPlacementStatus("PLACED")
        for iterm in buffer.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                iterm.connect(supplies[kind])
            elif iterm.isInputSignal():
                iterm.connect(enable)
            elif iterm.isOutputSignal():
                iterm.connect(tile_net)
        for iterm, _, _ in members:
            iterm.disconnect()
            iterm.connect(tile_net)
        buffered += 1
        loads += len(members)
    print(f"scan_en: {buffered} tile buffers of {values['scan_enable_tile_um']} um for {loads} loads")

odb.write_db(database, target)
