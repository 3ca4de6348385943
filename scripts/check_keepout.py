import os
import sys

import odb

low_layers = {"M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4"}


# The keep-out holds no cell, and no wire or via of any net below M5, over its
# 30 x 30 um at the core's northeast corner and on to the die's corner.
def keepout(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    return core.xMax() - round(30.0 * dbu), core.yMax() - round(30.0 * dbu), die.xMax(), die.yMax()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["DATABASE"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = keepout(block)

    def inside(box):
        return box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1

    failures = []
    cells = [inst.getName() for inst in block.getInsts() if inside(inst.getBBox())]
    if cells:
        failures.append(f"{len(cells)} cells in the keep-out, first {cells[:3]}")

    wires = 0
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            wires += 1
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            found = False
            while not found and paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layer = via.getBottomLayer()
                    else:
                        layer = path_shape.layer
                    if layer.getName() in low_layers and inside(shape.getBox()):
                        failures.append(f"net {net.getName()} on {layer.getName()}")
                        found = True
                        break
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in low_layers and inside(box):
                    failures.append(f"supply {net.getName()} on {layer.getName()}")
                    break
        shapes += 1

    if wires == 0:
        print("check_keepout: FAIL, the database holds no routed wire")
        sys.exit(1)
    print(f"keep-out x {x0 / dbu:.3f} to {x1 / dbu:.3f}, y {y0 / dbu:.3f} to {y1 / dbu:.3f} um; {wires} routed nets read")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_keepout: {len(failures)} failed")
        sys.exit(1)
    print("check_keepout: no cell, and no wire below M5, in the keep-out")


if __name__ == "__main__":
    main()
