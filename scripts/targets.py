#!/usr/bin/env python3
"""Utilization, channel widths and SLVT share of a placed or final level."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("qeq_partition", "damselfly_qeq")

# The specification's targets
UTILIZATION_START_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 32.0
SELFTEST_MOVE_UM = 3.0

DESCRIPTION = """\
Measures the targets that the sign-off command leaves to the project:

  utilization  qeq_partition only: standard-cell and macro area over the core
               area, at the floorplan (54% start, within 2 points) and at the
               stage of --odb (reported, no limit)
  channels     damselfly_qeq only: the gap between the outlines of
               neighbouring partitions along the strip, at most 12 um
  slvt_share   both levels: cells whose master ends in _ASAP7_75t_SL over
               all standard cells, at most 32%

Taps, fillers and decaps count in neither utilization nor the SLVT share,
and the partitions are macros at the top. Each level is held to the 32% on
its own, which also bounds the share over both levels together.
"""

EPILOG = """\
Exit status 1 when a figure is over its limit, a database is missing or
can't be read, or the level's objects are not found. The last line is PASS
or FAIL.

--selftest runs the channel check on a scratch copy of the top's database
in which u_partition_0 has moved 3 um north, so that channel c01 is wider
than 12 um. It must FAIL.

The script runs under plain python3 and starts itself again inside
'openroad -python' for OpenDB.
"""


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"missing database {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, str(path))
    except Exception as error:
        fail(f"can't read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"can't read {path}: no block in the database")
    return database.getChip().getBlock()


def is_standard_cell(master):
    """Logic cells only: no macros, taps, fillers, decaps or antenna cells."""
    kind = master.getType()
    name = master.getName()
    return (kind.startswith("CORE") and kind not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
            and not re.match(r"(TAPCELL|FILLER|DECAP)", name))


def utilization(block):
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().isBlock() or is_standard_cell(inst.getMaster()))
    core = block.getCoreArea()
    return 100.0 * area / (core.dx() * core.dy())


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--odb", type=Path, help="database of the stage to measure (default build/LEVEL/6_final.odb)")
    parser.add_argument("--floorplan-odb", type=Path,
                        help="partition database at the floorplan (default build/qeq_partition/2_floorplan.odb)")
    parser.add_argument("--selftest", action="store_true",
                        help="move a partition 3 um in a scratch copy of the top's database; must FAIL")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/targets",
                        help="scratch folder (default build/own_checks/targets)")
    arguments = parser.parse_args()
    started = time.time()

    if odb is None:
        if shutil.which("openroad") is None:
            fail("openroad is not on the path")
        command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]]
        status = subprocess.run(command, cwd=ROOT).returncode
        if status not in (0, 1):
            fail(f"openroad stopped with status {status}, so a database could not be read")
        sys.exit(status)

    level = arguments.level
    stage = (arguments.odb or ROOT / f"build/{level}/6_final.odb").resolve()
    if arguments.selftest:
        if level != "damselfly_qeq":
            fail("--selftest moves a partition, so it needs the top level")
        scratch = arguments.out.resolve() / "selftest"
        scratch.mkdir(parents=True, exist_ok=True)
        block = load(stage)
        unit = block.getDbUnitsPerMicron()
        moved = block.findInst("u_partition_0")
        if moved is None:
            fail("no u_partition_0 in the top's database")
        # A FIRM instance can't move, so it is placed, moved and fixed again
        status = moved.getPlacementStatus()
        x, y = moved.getLocation()
        moved.setPlacementStatus("PLACED")
        moved.setLocation(x, y + int(round(SELFTEST_MOVE_UM * unit)))
        moved.setPlacementStatus(status)
        copy = scratch / f"{stage.stem}_moved.odb"
        odb.write_db(block.getDataBase(), str(copy))
        print(f"selftest: u_partition_0 moved {SELFTEST_MOVE_UM} um north in {copy}")
        stage = copy

    block = load(stage)
    unit = block.getDbUnitsPerMicron()
    print(f"level {level}, database {stage}")
    failures = 0

    def report(name, value, limit, passed):
        nonlocal failures
        failures += passed is False
        verdict = {True: "pass", False: "FAIL", None: "info"}[passed]
        print(f"{name:34} {value:34} {limit:22} {verdict}")

    print(f"{'figure':34} {'value':34} {'limit':22} result")

    # Utilization at the floorplan and at this stage
    if level == "qeq_partition":
        floorplan_path = (arguments.floorplan_odb or ROOT / "build/qeq_partition/2_floorplan.odb").resolve()
        start = utilization(load(floorplan_path))
        report("utilization at the floorplan", f"{start:.1f}%",
               f"{UTILIZATION_START_PCT:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}",
               abs(start - UTILIZATION_START_PCT) <= UTILIZATION_TOLERANCE_PCT)
        report(f"utilization at {stage.stem}", f"{utilization(block):.1f}%", "none", None)

    # Channels between neighbouring partitions, south to north
    if level == "damselfly_qeq":
        partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "qeq_partition"),
                            key=lambda inst: inst.getBBox().yMin())
        if len(partitions) != 4:
            fail(f"{len(partitions)} partitions in the top's database, not 4")
        for lower, upper in zip(partitions, partitions[1:]):
            gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / unit
            low_index = lower.getName()[-1]
            high_index = upper.getName()[-1]
            name = f"channel c{min(low_index, high_index)}{max(low_index, high_index)}"
            report(name, f"{gap:.2f} um",
                   f"0 to {CHANNEL_MAX_UM:.0f} um", 0 < gap <= CHANNEL_MAX_UM)

    # SLVT share of the standard cells
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
    if not cells:
        fail("no standard cells in the database")
    slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
    share = 100.0 * slvt / len(cells)
    report("slvt_share", f"{share:.1f}% ({slvt} of {len(cells)} cells)", f"at most {SLVT_MAX_PCT:.0f}%",
           share <= SLVT_MAX_PCT)

    print(f"time: {time.time() - started:.0f} s")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
