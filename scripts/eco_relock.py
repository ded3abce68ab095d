#!/usr/bin/env python3
# ====================================================================
# eco_relock.py   lock the released cells of an ECO database again
# ====================================================================

# Run as: openroad -python -exit eco_relock.py RELEASED.odb IN.odb OUT.odb REPORT
#
# The ECO's edit locks every released cell, and the closing rounds tell
# released cells from the ECO's own by that status; its last step places
# them again (eco1_release.tcl). A later round on that database needs
# them locked as before: a cell of IN.odb is locked here when RELEASED.odb
# holds a placed cell of the same name at the same origin (a released
# cell sized in place keeps its origin). Every other cell keeps its
# status. The script stops when no cell or every cell matches.

import sys

import odb


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def main():
    released_path, in_path, out_path, report_path = sys.argv[1:5]
    released = read(released_path).getChip().getBlock()
    origins = {}
    for inst in released.getInsts():
        if inst.getPlacementStatus() == "PLACED":
            origins[inst.getName()] = tuple(inst.getOrigin())

    database = read(in_path)
    block = database.getChip().getBlock()
    locked = 0
    own = 0
    for inst in block.getInsts():
        if inst.getPlacementStatus() != "PLACED":
            continue
        if origins.get(inst.getName()) == tuple(inst.getOrigin()):
            inst.setPlacementStatus("LOCKED")
            locked += 1
        else:
            own += 1
    with open(report_path, "w") as report:
        report.write(f"released cells locked: {locked}\n")
        report.write(f"cells of the ECO left placed: {own}\n")
    print(f"released cells locked: {locked}, cells of the ECO left placed: {own}")
    if locked == 0 or own == 0:
        sys.exit("eco_relock: no released cell or no ECO cell found")
    odb.write_db(database, out_path)


main()
