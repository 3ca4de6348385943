import os
import odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()
tech = db.getTech()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()
x = core.xMax() - 10 * dbu
y = core.yMax() - 20 * dbu
# an M3 wire 10 um inside the keep-out on a net of its own
net = odb.dbNet_create(block, "keepout_probe")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tech.findLayer("M3"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 2 * dbu)
encoder.end()
odb.write_db(db, os.environ["OUTPUT"])
