# Swaps every second LVT standard cell of a database for its SLVT twin, for openroad -python.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
swapped = 0
candidates = 0
for instance in database.getChip().getBlock().getInsts():
    master = instance.getMaster()
    if master.getType() != "CORE" or not master.getName().endswith("_L"):
        continue
    candidates += 1
    twin = database.findMaster(master.getName()[:-2] + "_SL")
    if twin is not None and candidates % 2 == 0 and instance.swapMaster(twin):
        swapped += 1
odb.write_db(database, sys.argv[2])
print(f"swapped {swapped} of {candidates} LVT cells to SLVT")
