# Removes the routed wires of the named nets from a database, so that the next detailed route routes them
# again from their global routes. Run by openroad -python with INPUT, OUTPUT and NETS (names separated by
# spaces, as OpenDB spells them); fails on a name that is not a net or a net that has no wire.
#
# The ECO stage's detailed route on the sixth pass stopped in its third iteration with DRT-1231 ("Pin
# start_bucket\[2\]/D does not have access point"): a net that the repair had not touched, on a register
# whose scan input the repair had buffered. With its wire removed, the router takes the net from its
# global route and gives the pin an access point again (runs/fqs_route.rst, ECO stage on the sixth pass).
import os
import sys

import odb

db = odb.dbDatabase.create()
db = odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
names = os.environ.get("NETS", "").split()
failed = False
for name in names:
    net = block.findNet(name)
    if net is None:
        print(f"unwire: no net {name}")
        failed = True
        continue
    wire = net.getWire()
    if wire is None:
        print(f"unwire: net {name} has no wire")
        failed = True
        continue
    odb.dbWire.destroy(wire)
    print(f"unwire: {name}, wire removed")
if failed:
    sys.exit(1)
print(f"unwire: {len(names)} nets without wires")
odb.write_db(db, os.environ["OUTPUT"])
