"""Partition macro placement from the floorplan rules."""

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
unit = block.getDbUnitsPerMicron()


def dbu(microns):
    return int(round(microns * unit))


found = macros_by_role(block, values)

# Core and grid
core = block.getCoreArea()
width = core.xMax()
grid_y = dbu(settings.number(values, "macro_grid_y"))
lane_column = dbu(settings.number(values, "lane_column_width"))
centre_gap = dbu(settings.number(values, "centre_gap"))


def size(role):
    master = found[role].getMaster()
    return master.getWidth(), master.getHeight()


def below(y):
    return (y // grid_y) * grid_y


def above(y):
    return -((-y) // grid_y) * grid_y


south_y = above(core.yMin())


# Pair lists flush with the west and east edges, pins facing in
# Each column's two macros stand closer than two halos, so that no short
# row is left between them, cut off from the straps.
list_width, list_height = size("list_lane0_first")
north_list_y = above(south_y + list_height)
places = {
    "list_lane0_first": (0, south_y, "MY"),
    "list_lane0_second": (0, north_list_y, "MY"),
    "list_lane1_first": (width - list_width, south_y, "R0"),
    "list_lane1_second": (width - list_width, north_list_y, "R0"),
}

# Direction copies in the south half, pins facing their lane's column
copy_width = size("copy_lane0")[0]
places["copy_lane0"] = (list_width + lane_column, south_y, "R0")
places["copy_lane1"] = (width - list_width - lane_column - copy_width, south_y, "MY")

# Kernel table and row state at the north edge of the centre, facing each other
table_width, table_height = size("kernel_table")
state_height = size("row_state")[1]
centre = width // 2
places["kernel_table"] = (centre - centre_gap // 2 - table_width, below(core.yMax() - table_height), "MY")
places["row_state"] = (centre + centre_gap // 2, below(core.yMax() - state_height), "R0")

# Placement with keep-outs
halo = dbu(settings.number(values, "macro_halo"))
for role, (x, y, orientation) in places.items():
    inst = found[role]
    inst.setOrient(orientation)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    if inst.getHalo() is None:
        odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"{role:18s} {plain(inst.getName()):40s} {orientation:4s} "
          f"({box.xMin() / unit:.3f}, {box.yMin() / unit:.3f}) "
          f"({box.xMax() / unit:.3f}, {box.yMax() / unit:.3f})")

odb.write_db(database, target)
