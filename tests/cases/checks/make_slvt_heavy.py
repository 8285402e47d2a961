import sys

import odb

# Three cells in four of the trial tree go to their SLVT twins, which puts the
# share of SLVT cells over the limit.
source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
swapped = 0
for index, inst in enumerate(db.getChip().getBlock().getInsts()):
    name = inst.getMaster().getName()
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL") if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R")) else None
    if twin is not None and index % 4 != 0 and inst.getMaster().getType() == "CORE":
        inst.swapMaster(twin)
        swapped += 1
odb.write_db(db, target)
print(f"TRIAL DONE: {swapped} cells swapped to SLVT")
