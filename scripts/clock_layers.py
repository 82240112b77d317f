"""Clock wire by layer: routed wire (from a routed database) or guides.

    openroad -python -no_splash -exit scripts/clock_layers.py DB [GUIDE]

Nets of the clock network fall in three groups: the tree stage's trunk and
H-tree (names clk_tree_*), leaves (a net with a register's or a memory's
clock pin among its loads) and the nets between (the rest). For each group
it prints the number of nets, the routed wire length by layer in um and the
via count; with a guide file, also the guide boxes by layer for the trunk
(count, and the sum of their widths and heights in um). It prints figures
only and judges nothing.
"""
import collections
import sys

import odb

SINK_PREFIXES = ("DFF", "SDF", "fakeram")


def group(net):
    if net.getName().startswith("clk_tree_"):
        return "trunk"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if iterm.getInst().getMaster().getName().startswith(SINK_PREFIXES):
            return "leaf"
    return "between"


def wire_lengths(net, lengths, vias):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None and layer:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
            last = (point[0], point[1])
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias[0] += 1
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            layer = top if layer == bottom else bottom


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_layers.py DB [GUIDE]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    counts = collections.Counter()
    lengths = collections.defaultdict(collections.Counter)
    vias = collections.defaultdict(lambda: [0])
    clock_nets = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" and not net.getName().startswith("clk_tree_"):
            continue
        clock_nets += 1
        kind = group(net)
        counts[kind] += 1
        wire_lengths(net, lengths[kind], vias[kind])
    if clock_nets == 0:
        sys.exit("clock_layers: no clock net in " + sys.argv[1])
    for kind in ("trunk", "between", "leaf"):
        layers = ", ".join("%s %.1f" % (name, value) for name, value in sorted(lengths[kind].items()))
        print("%-8s %5d nets  wire um: %s  vias %d" % (kind, counts[kind], layers or "none", vias[kind][0]))
    if len(sys.argv) > 2:
        boxes = collections.Counter()
        spans = collections.Counter()
        net = None
        with open(sys.argv[2]) as guide:
            for line in guide:
                fields = line.split()
                if len(fields) == 1 and fields[0] not in "()":
                    net = fields[0]
                elif len(fields) == 5 and net and net.startswith("clk_tree_"):
                    x0, y0, x1, y1 = (int(value) for value in fields[:4])
                    boxes[fields[4]] += 1
                    spans[fields[4]] += (x1 - x0 + y1 - y0) / 1000.0
        if not boxes:
            sys.exit("clock_layers: no trunk guide in " + sys.argv[2])
        print("trunk guides: " + ", ".join("%s %d boxes %.1f um" % (name, boxes[name], spans[name])
                                           for name in sorted(boxes)))


main()
