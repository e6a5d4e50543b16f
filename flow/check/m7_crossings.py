# Nets whose M7 global-route guides cross a horizontal line of the top, counted in bins along
# x and split into the slice egress and the rest. A report for planning the top, not a check:
# openroad -python -exit -no_init flow/check/m7_crossings.py DB Y[,Y...] BIN_UM
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
lines = [float(value) for value in sys.argv[2].split(",")]
bin_um = float(sys.argv[3])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

counts = {line: collections.Counter() for line in lines}
egress = {line: collections.Counter() for line in lines}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    is_egress = name.startswith("egress_repeater_") or name.startswith("eg")
    seen = set()
    for guide in net.getGuides():
        if guide.getLayer().getName() != "M7":
            continue
        box = guide.getBox()
        for line in lines:
            if box.yMin() / dbu <= line <= box.yMax() / dbu:
                column = int((box.xMin() + box.xMax()) / 2 / dbu // bin_um)
                if (line, column) not in seen:
                    seen.add((line, column))
                    counts[line][column] += 1
                    egress[line][column] += is_egress
for line in lines:
    print(f"y = {line:.0f} um: nets crossing on M7 in bins of {bin_um:.0f} um")
    for column in sorted(counts[line]):
        print(f"  {column * bin_um:6.0f} to {(column + 1) * bin_um:6.0f}  {counts[line][column]:4d}"
              f"  egress {egress[line][column]:4d}  other {counts[line][column] - egress[line][column]:4d}")
