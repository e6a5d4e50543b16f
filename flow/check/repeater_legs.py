# Layers of the long repeater legs of the top's slice buses: for each net that a planned egress
# repeater drives, the length on each layer of its global-route guides or of its routed wire,
# against the distance between its pins. A report for planning the top, not a check:
# openroad -python -exit -no_init flow/check/repeater_legs.py DB guides|wires [LIST]
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
source = sys.argv[2]
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def guide_lengths(net):
    lengths = collections.Counter()
    for guide in net.getGuides():
        box = guide.getBox()
        # A guide is one gcell wide, and the route runs from the middle of its first gcell to
        # the middle of its last
        lengths[guide.getLayer().getName()] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
    return lengths


def wire_lengths(net):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                length = max(box.getDX(), box.getDY()) - min(box.getDX(), box.getDY())
                lengths[box.getTechLayer().getName()] += length / dbu
    return lengths


legs = []
for inst in block.getInsts():
    if not inst.getName().startswith("egress_repeater_"):
        continue
    net = inst.findITerm("Y").getNet()
    if net is None:
        continue
    points = []
    for iterm in net.getITerms():
        _, x, y = iterm.getAvgXY()
        points.append((x / dbu, y / dbu))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    distance = max(xs) - min(xs) + max(ys) - min(ys)
    lengths = guide_lengths(net) if source == "guides" else wire_lengths(net)
    legs.append((inst.getName(), net.getName(), distance, lengths))

# A long leg crosses a slot; one that runs 30 um on M4 or M5 or 40 um on M6 has left M7 there
long_legs = [leg for leg in legs if leg[2] > 60]
low = [leg for leg in long_legs
       if leg[3]["M4"] > 30 or leg[3]["M5"] > 30 or leg[3]["M6"] > 40]
detours = [leg for leg in long_legs if sum(leg[3].values()) - leg[2] > 25]
total = collections.Counter()
for leg in long_legs:
    total.update(leg[3])
print(f"legs {len(legs)}, longer than 60 um {len(long_legs)}")
print(f"long legs with over 30 um on M4 or M5 or over 40 um on M6: {len(low)}")
print(f"long legs over 25 um longer than their pins' distance: {len(detours)}")
print("long legs by layer (um): " + " ".join(f"{layer}={length:.0f}" for layer, length in sorted(total.items())))
if len(sys.argv) > 3:
    with open(sys.argv[3], "w") as listing:
        for name, net, distance, lengths in legs:
            layers = " ".join(f"{layer}={length:.1f}" for layer, length in sorted(lengths.items()))
            listing.write(f"{name} {net} {distance:.1f} {layers}\n")
