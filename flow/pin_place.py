"""Pin placement by edge, each group of pins beside the logic that it serves."""

import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow")
import settings  # noqa: E402
from roles import macros_by_role, plain  # noqa: E402

source, target = sys.argv[1:3]
values = settings.load()
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
found = macros_by_role(block, values) if values.get("macro_roles") else {}
pitch_tracks = int(values["pin_pitch_tracks"])
depth = int(round(float(values["pin_depth"]) * unit))


def natural(name):
    """Bus bits in index order: pt_data[2] before pt_data[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", plain(name))]


def edge_layer(edge):
    return tech.findLayer(values["pin_layer_vertical" if edge in ("north", "south") else "pin_layer_horizontal"])


def free_tracks(edge):
    """Track positions along the edge, less those under supply straps."""
    layer = edge_layer(edge)
    grid = block.findTrackGrid(layer)
    along_x = edge in ("north", "south")
    tracks = grid.getGridX() if along_x else grid.getGridY()
    low, high = (die.xMin(), die.xMax()) if along_x else (die.yMin(), die.yMax())
    clearance = layer.getSpacing() + layer.getWidth() // 2
    blocked = []
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if along_x:
                    blocked.append((box.xMin() - clearance, box.xMax() + clearance))
                else:
                    blocked.append((box.yMin() - clearance, box.yMax() + clearance))
    return [track for track in tracks
            if low + clearance <= track <= high - clearance
            and not any(start < track < end for start, end in blocked)]


def anchor_position(edge, anchor):
    """The point along the edge that a group centres on."""
    along_x = edge in ("north", "south")
    if anchor == "centre":
        return (die.xMin() + die.xMax()) // 2 if along_x else (die.yMin() + die.yMax()) // 2
    if anchor in found:
        box = found[anchor].getBBox()
        return (box.xMin() + box.xMax()) // 2 if along_x else (box.yMin() + box.yMax()) // 2
    return int(round(float(anchor) * unit))


def make_pin(bterm, edge, track):
    layer = edge_layer(edge)
    half = layer.getWidth() // 2
    if edge == "north":
        box = (track - half, die.yMax() - depth, track + half, die.yMax())
    elif edge == "south":
        box = (track - half, die.yMin(), track + half, die.yMin() + depth)
    elif edge == "west":
        box = (die.xMin(), track - half, die.xMin() + depth, track + half)
    else:
        box = (die.xMax() - depth, track - half, die.xMax(), track + half)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


# Groups in order of the settings: edge, port patterns, anchor
groups = settings.tcl_list(values["pin_groups"])
bterms = list(block.getBTerms())
assigned = set()
tracks = {}
taken = {}
for group in groups:
    edge, patterns, anchor = settings.tcl_list(group)
    members = [bterm for bterm in bterms
               if bterm.getName() not in assigned
               and bterm.getSigType() not in ("POWER", "GROUND")
               and any(fnmatch.fnmatchcase(plain(bterm.getName()), pattern)
                       for pattern in settings.tcl_list(patterns))]
    members.sort(key=lambda bterm: natural(bterm.getName()))
    if not members:
        sys.exit(f"pin group {edge} {patterns} matches no port")
    if edge not in tracks:
        tracks[edge] = free_tracks(edge)
        taken[edge] = set()
    line = tracks[edge]

    # Spread groups share the edge out evenly, one pin to each share
    if anchor == "spread":
        low, high = line[0], line[-1]
        wanted = [low + (high - low) * (2 * index + 1) // (2 * len(members))
                  for index in range(len(members))]
        for bterm, point in zip(members, wanted):
            index = min((i for i in range(len(line)) if i not in taken[edge]),
                        key=lambda i: abs(line[i] - point))
            taken[edge].update(range(index - pitch_tracks + 1, index + pitch_tracks))
            make_pin(bterm, edge, line[index])
            assigned.add(bterm.getName())
        continue

    # Band groups spread evenly over a stretch of the edge, given in um from
    # the die's origin, one pin to each share, in bus-bit order
    if anchor.startswith("band"):
        _, low_um, high_um = anchor.split()
        low, high = int(round(float(low_um) * unit)), int(round(float(high_um) * unit))
        if not any(low <= track <= high for track in line):
            sys.exit(f"pin group {edge} {patterns}: band {low_um} to {high_um} um holds no track")
        wanted = [low + (high - low) * (2 * index + 1) // (2 * len(members))
                  for index in range(len(members))]
        placed = []
        for bterm, point in zip(members, wanted):
            free = [i for i in range(len(line))
                    if low <= line[i] <= high
                    and all(j not in taken[edge] for j in range(i - pitch_tracks + 1, i + pitch_tracks))]
            if not free:
                sys.exit(f"pin group {edge} {patterns}: {len(members)} pins, "
                         f"band {low_um} to {high_um} um full after {len(placed)}")
            index = min(free, key=lambda i: abs(line[i] - point))
            taken[edge].update(range(index - pitch_tracks + 1, index + pitch_tracks))
            make_pin(bterm, edge, line[index])
            assigned.add(bterm.getName())
            placed.append(line[index])
        print(f"{edge:6s} {patterns:28s} {len(members):4d} pins "
              f"{min(placed) / unit:8.3f} to {max(placed) / unit:8.3f} um (band)")
        continue

    # Other groups run in order from a start chosen to centre them on the anchor
    span = len(members) * pitch_tracks
    centre = anchor_position(edge, anchor)
    middle = min(range(len(line)), key=lambda i: abs(line[i] - centre))
    start = max(0, min(middle - span // 2, len(line) - span))
    slots = []
    for direction in (1, -1):
        index = start if direction == 1 else start - 1
        while len(slots) < len(members) and 0 <= index < len(line):
            if all(i not in taken[edge] for i in range(index - pitch_tracks + 1, index + pitch_tracks)):
                slots.append(index)
                taken[edge].update(range(index - pitch_tracks + 1, index + pitch_tracks))
            index += direction
    if len(slots) < len(members):
        sys.exit(f"pin group {edge} {patterns}: {len(members)} pins, room for {len(slots)}")
    for bterm, index in zip(members, sorted(slots)):
        make_pin(bterm, edge, line[index])
        assigned.add(bterm.getName())
    print(f"{edge:6s} {patterns:28s} {len(members):4d} pins "
          f"{line[min(slots)] / unit:8.3f} to {line[max(slots)] / unit:8.3f} um")

missing = [plain(bterm.getName()) for bterm in bterms
           if bterm.getName() not in assigned and bterm.getSigType() not in ("POWER", "GROUND")]
if missing:
    sys.exit("ports in no pin group: " + ", ".join(missing[:20]))
odb.write_db(database, target)
