"""Scan flop swap: every DFFHQN becomes the SDFH of its drive and flavour."""

import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow")
import settings  # noqa: E402

source, target = sys.argv[1:3]
values = settings.load()
exempt = settings.tcl_list(values["scan_exempt"])
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan_en drives nothing, so the scan flops would have no enable")

# SDFH comes in x1 to x4 and DFFHQN in x1 to x3, so the drive carries over
plain_flop = re.compile(r"^DFFHQN(x[1-3])_ASAP7_75t_(L|SL|R)$")
swapped = 0
kept = []
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    if not match:
        continue
    name = inst.getName()
    if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in exempt):
        kept.append(name)
        continue
    master = database.findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {term: inst.findITerm(term).getNet() for term in ("D", "CLK", "QN")}

    # The register keeps its instance name, so equivalence can pair it
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, master, name)
    for term, net in nets.items():
        if net is not None:
            scan_flop.findITerm(term).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"scan flops: {swapped} swapped, {len(kept)} kept plain")
for name in kept:
    print(f"  plain: {name}")
odb.write_db(database, target)
