#!/usr/bin/env python3
# ====================================================================
# via_pairs.py   Via1 cuts of different nets side by side at the minimum
#                spacing
# ====================================================================

# Run as: openroad -python -exit via_pairs.py DB REPORT [--fail] [--unroute OUT.odb]
#
# The kit's Magic technology reads a Via1 cut from GDS by growing it
# 5 nm and then closing gaps by 105 nm on each side (its input rules for
# the Via1 layer), so two cuts that face each other across a gap of
# 0.22 um or less, the kit's minimum Via1 spacing, become one contact in
# Magic's extraction. This script lists every such pair whose cuts
# belong to different nets in the routed database: signal wires and
# the power grid's vias. With --fail it exits 1 when a pair is found.
# With --unroute it writes OUT.odb, where one signal net of each pair
# (the second, or the one that is not a supply) has lost its wire, for
# the ECO's via round to route again; with no pair it writes nothing.

import sys
from collections import defaultdict

import odb

# Magic's merge: 5 nm + 105 nm on each side, in database units below
MERGE_GAP_UM = 0.22
# the bridge survives Magic's later 95 nm open only where the cuts face
# each other over at least 0.19 um
MIN_FACING_UM = 0.19
BUCKET_UM = 2.0


def via_cuts(net_name, via, x, y, layer_name):
    cuts = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            cuts.append((net_name, x + box.xMin(), y + box.yMin(),
                         x + box.xMax(), y + box.yMax()))
    return cuts


def wire_cuts(net_name, wire, layer_name):
    """Cuts of the vias along a routed wire; each via stands at the last point."""
    cuts = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                      odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.PATH):
            point = decoder.getPoint()
            if point is not None and len(point) >= 2:
                x, y = point[0], point[1]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            cuts.extend(via_cuts(net_name, decoder.getTechVia(), x, y, layer_name))
        elif opcode == odb.dbWireDecoder.VIA:
            cuts.extend(via_cuts(net_name, decoder.getVia(), x, y, layer_name))
    return cuts


def cut_boxes(block, layer_name):
    """(net name, x0, y0, x1, y1) of every cut on the layer, in DBU."""
    cuts = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            cuts.extend(wire_cuts(net.getName(), wire, layer_name))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                cuts.extend(via_cuts(net.getName(), via, x, y, layer_name))
    return cuts


def facing_pairs(cuts, dbu):
    gap_limit = round(MERGE_GAP_UM * dbu)
    facing_limit = round(MIN_FACING_UM * dbu)
    bucket = round(BUCKET_UM * dbu)
    grid = defaultdict(list)
    for index, (_, x0, y0, x1, y1) in enumerate(cuts):
        grid[(x0 // bucket, y0 // bucket)].append(index)
    pairs = set()
    for index, (net, x0, y0, x1, y1) in enumerate(cuts):
        bx, by = x0 // bucket, y0 // bucket
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in grid.get((bx + dx, by + dy), ()):
                    if other <= index:
                        continue
                    onet, ox0, oy0, ox1, oy1 = cuts[other]
                    if onet == net:
                        continue
                    gap_x = max(ox0 - x1, x0 - ox1)
                    gap_y = max(oy0 - y1, y0 - oy1)
                    overlap_x = min(x1, ox1) - max(x0, ox0)
                    overlap_y = min(y1, oy1) - max(y0, oy0)
                    side_by_side = ((0 <= gap_x <= gap_limit and overlap_y >= facing_limit) or
                                    (0 <= gap_y <= gap_limit and overlap_x >= facing_limit))
                    if side_by_side:
                        pairs.add((index, other, max(gap_x, gap_y)))
    return pairs


def unroute_one_of_each(block, cuts, pairs):
    """Destroys the wire of one signal net in each pair; returns the names."""
    names = []
    for first, second, _ in pairs:
        candidates = [block.findNet(cuts[second][0]), block.findNet(cuts[first][0])]
        signal = [net for net in candidates
                  if net is not None and not net.isSpecial()
                  and net.getSigType() not in ("POWER", "GROUND")]
        if not signal:
            sys.exit(f"via_pairs: no signal net in the pair {cuts[first][0]}, {cuts[second][0]}")
        net = signal[0]
        if net.getName() in names:
            continue
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
        names.append(net.getName())
    return names


def main():
    arguments = sys.argv[1:]
    fail = "--fail" in arguments
    unroute_path = None
    if "--unroute" in arguments:
        position = arguments.index("--unroute")
        if position + 1 >= len(arguments):
            sys.exit("usage: via_pairs.py DB REPORT [--fail] [--unroute OUT.odb]")
        unroute_path = arguments[position + 1]
        del arguments[position:position + 2]
    arguments = [a for a in arguments if a != "--fail"]
    if len(arguments) != 2:
        sys.exit("usage: via_pairs.py DB REPORT [--fail] [--unroute OUT.odb]")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cuts = cut_boxes(block, "Via1")
    if not cuts:
        sys.exit("via_pairs: no Via1 cut read from " + arguments[0])
    pairs = sorted(facing_pairs(cuts, dbu), key=lambda p: (cuts[p[0]][1], cuts[p[0]][2]))
    with open(arguments[1], "w") as report:
        report.write(f"Via1 cuts read: {len(cuts)}\n")
        report.write(f"pairs of different nets facing across {MERGE_GAP_UM} um or less: "
                     f"{len(pairs)}\n")
        for first, second, gap in pairs:
            a, b = cuts[first], cuts[second]
            report.write(f"{a[0]} ({a[1] / dbu:.3f}, {a[2] / dbu:.3f}) and "
                         f"{b[0]} ({b[1] / dbu:.3f}, {b[2] / dbu:.3f}), gap {gap / dbu:.3f} um\n")
        if unroute_path and pairs:
            names = unroute_one_of_each(block, cuts, pairs)
            report.write(f"unrouted for the via round: {' '.join(names)}\n")
    if unroute_path and pairs:
        odb.write_db(database, unroute_path)
    print(open(arguments[1]).read(), end="")
    if fail and pairs:
        sys.exit(1)


main()
