# =============================================================================
# trunk_net.py : layers of the top's first lane-trunk net, early_clock_net_0,
# in a final database (wires) and a global-route database (guides). A probe
# of run record 22, section 6, not a check.
#   openroad -python -no_splash -exit trunk_net.py FINAL.odb GROUTE.odb
# =============================================================================
import collections
import sys

import odb

NET = "early_clock_net_0"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    net = db.getChip().getBlock().findNet(NET)
    if net is None:
        raise SystemExit(f"trunk_net: no net {NET} in {path}")
    return net


net = load(sys.argv[1])
for iterm in net.getITerms():
    x, y = iterm.getInst().getLocation()
    print(f"{iterm.getInst().getName()} at ({x / 1000:.2f}, {y / 1000:.2f}) um")
wires = collections.Counter()
decoder = odb.dbWireDecoder()
decoder.begin(net.getWire())
layer, last = None, None
while True:
    op = decoder.next()
    if op == odb.dbWireDecoder.END_DECODE:
        break
    if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
        layer, last = decoder.getLayer().getName(), None
    elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
        point = decoder.getPoint()[:2]
        if last is not None:
            wires[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000
        last = point
    elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
        via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
        top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
        layer, last = (bottom if layer == top else top), None
print("routed wire, um by layer:", {k: round(v) for k, v in sorted(wires.items())})
guides = collections.Counter()
for guide in load(sys.argv[2]).getGuides():
    box = guide.getBox()
    guides[guide.getLayer().getName()] += max(box.dx(), box.dy()) / 1000
print("global-route guides, um by layer:", {k: round(v) for k, v in sorted(guides.items())})
