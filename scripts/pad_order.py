#!/usr/bin/env python3
# ====================================================================
# pad_order.py   pad order of the final database as CSV
# ====================================================================

# Run as: openroad -python -exit pad_order.py FINAL.odb OUT.csv

import csv
import sys

import odb


def edge_of(box, die):
    distances = {
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or not master.getName().startswith("sg13g2_IOPad"):
            continue
        box = inst.getBBox()
        edge = edge_of(box, die)
        if edge in ("bottom", "top"):
            along = (box.xMin() + box.xMax()) / 2 / dbu
        else:
            along = (box.yMin() + box.yMax()) / 2 / dbu
        signal = ""
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getMTerm().getName() == "pad":
                signal = net.getName()
        rows.append((edge, along, inst.getName(), master.getName(), signal,
                     box.xMin() / dbu, box.yMin() / dbu, inst.getOrient()))

    if not rows:
        sys.exit("FAIL: no pads in the database")
    order = {"bottom": 0, "right": 1, "top": 2, "left": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["edge", "index", "center_um", "instance", "cell", "pad_net",
                         "x_um", "y_um", "orientation"])
        index = {}
        for edge, along, name, cell, signal, x, y, orient in rows:
            index[edge] = index.get(edge, 0) + 1
            writer.writerow([edge, index[edge], f"{along:.3f}", name, cell, signal,
                             f"{x:.3f}", f"{y:.3f}", orient])
    print(f"{len(rows)} pads written")


if __name__ == "__main__":
    main()
