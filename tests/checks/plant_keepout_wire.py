# Plants one signal wire in the keep-out of a copy of a database, to show that the floorplan check finds it.
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
metal3 = tech.findLayer("Metal3")

# KEEP-OUT BOX
boxes = [obstruction.getBBox() for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer() == metal3]
if len(boxes) != 1:
    sys.exit(f"PLANT found {len(boxes)} Metal3 obstructions, not the keep-out's one")
box = boxes[0]
x = (box.xMin() + box.xMax()) // 2
y = (box.yMin() + box.yMax()) // 2

# WIRE ACROSS ITS CENTRE
net = odb.dbNet_create(block, "bad_keepout_wire")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(metal3, "ROUTED")
encoder.addPoint(x - 25000, y)
encoder.addPoint(x + 25000, y)
encoder.end()
odb.write_db(db, sys.argv[2])
print(f"PLANTED a Metal3 wire in the keep-out of {sys.argv[2]} at ({(x - 25000) / 1000}, {y / 1000}) to ({(x + 25000) / 1000}, {y / 1000})")
