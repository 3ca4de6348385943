import os
import sys

import odb

from check_keepout import keepout, low_layers

failures = 0


def check(condition, message):
    global failures
    if condition:
        print(f"pass  {message}")
    else:
        print(f"FAIL  {message}")
        failures += 1


def microns(rectangle):
    return "x {:.3f} to {:.3f}, y {:.3f} to {:.3f} um".format(*[value / dbu for value in (
        rectangle[0], rectangle[2], rectangle[1], rectangle[3])])


# keep-out region of the final database, as the keep-out check takes it
design = odb.dbDatabase.create()
odb.read_db(design, os.environ["DATABASE"])
block = design.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x0, y0, x1, y1 = keepout(block)
region = (x0 - die.xMin(), y0 - die.yMin(), x1 - die.xMin(), y1 - die.yMin())
width = die.dx()
height = die.dy()

# abstract as delivered
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["TECH_LEF"])
odb.read_lef(abstract, os.environ["LEF"])
master = abstract.findMaster("mgc")
if master is None:
    print(f"FAIL  no macro mgc in {os.environ['LEF']}")
    sys.exit(1)
if abstract.getTech().getDbUnitsPerMicron() != dbu:
    print("FAIL  the LEF and the database differ in database units")
    sys.exit(1)

obstructions = {}
for box in master.getObstructions():
    if box.getTechLayer() is not None:
        obstructions.setdefault(box.getTechLayer().getName(), []).append(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# The outline is cut along every edge of the obstructions and of the region,
# and each piece is either covered or open, so the comparison is exact.
def open_pieces(rectangles):
    xs = sorted({0, width, region[0], region[2]} | {r[0] for r in rectangles} | {r[2] for r in rectangles})
    ys = sorted({0, height, region[1], region[3]} | {r[1] for r in rectangles} | {r[3] for r in rectangles})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left < 0 or bottom < 0 or right > width or top > height:
                continue
            if not any(r[0] <= left and r[2] >= right and r[1] <= bottom and r[3] >= top for r in rectangles):
                pieces.append((left, bottom, right, top))
    return pieces


def within(piece, rectangle):
    return (rectangle[0] <= piece[0] and piece[2] <= rectangle[2]
            and rectangle[1] <= piece[1] and piece[3] <= rectangle[3])


def area(pieces):
    return sum((p[2] - p[0]) * (p[3] - p[1]) for p in pieces) / dbu / dbu


def extent(pieces):
    if not pieces:
        return "none"
    return microns((min(p[0] for p in pieces), min(p[1] for p in pieces),
                    max(p[2] for p in pieces), max(p[3] for p in pieces)))


region_area = (region[2] - region[0]) * (region[3] - region[1]) / dbu / dbu
print(f"keep-out and strips {microns(region)}, {region_area:.3f} um2")
# Layers above the block's own power grid belong to the chip's bumps.
top = max(box.getTechLayer().getRoutingLevel() for net in block.getNets() for swire in net.getSWires()
          for box in swire.getWires() if box.getTechLayer() is not None)
layers = [layer for layer in abstract.getTech().getLayers() if 0 < layer.getRoutingLevel() <= top]
print(f"routing layers {layers[0].getName()} to {layers[-1].getName()}, up to the block's power grid")
for layer in layers:
    name = layer.getName()
    pieces = open_pieces(obstructions.get(name, []))
    if name in low_layers:
        outside = [p for p in pieces if not within(p, region)]
        closed = region_area - area([p for p in pieces if within(p, region)])
        check(not outside and closed == 0,
              f"{name} opening {extent(pieces)}, {area(outside):.3f} um2 of it outside the region, "
              f"{closed:.3f} um2 of the region obstructed")
    else:
        check(not pieces, f"{name} opening {extent(pieces)}, {area(pieces):.3f} um2")

# pins below M5 in the region would take the monitor's tracks
crossing = []
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if (layer is not None and layer.getName() in low_layers and box.xMax() > region[0]
                    and box.xMin() < region[2] and box.yMax() > region[1] and box.yMin() < region[3]):
                crossing.append(mterm.getName())
check(not crossing, f"LEF pins below M5 in the region {sorted(set(crossing))[:5]}")

if failures:
    print(f"check_lef_keepout: {failures} failed")
    sys.exit(1)
print("check_lef_keepout: all passed")
