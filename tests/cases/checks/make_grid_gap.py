import sys

import odb

source, target, partition, net_name = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
inst = block.findInst(partition)
if inst is None:
    sys.exit(f"make_grid_gap: no instance {partition}")

# the vias from the partition's highest M6 pin strap to M7 are taken out
transform = inst.getTransform()
straps = []
for mpin in inst.getMaster().findMTerm(net_name).getMPins():
    for box in mpin.getGeometry():
        if box.getTechLayer().getName() == "M6":
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            straps.append((min(c.x() for c in corners), min(c.y() for c in corners), max(c.x() for c in corners), max(c.y() for c in corners)))
left, low, right, high = max(straps, key=lambda strap: strap[1])
removed = 0
for swire in block.findNet(net_name).getSWires():
    for box in list(swire.getWires()):
        via = box.getBlockVia() or box.getTechVia() if box.isVia() else None
        if via is None or via.getBottomLayer().getName() != "M6":
            continue
        if box.xMin() < right and left < box.xMax() and box.yMin() < high and low < box.yMax():
            odb.dbSBox.destroy(box)
            removed += 1
if removed == 0:
    sys.exit("make_grid_gap: no via found on the strap")
odb.write_db(db, target)
print(f"make_grid_gap: {removed} vias removed from {partition} {net_name}; TRIAL DONE")
